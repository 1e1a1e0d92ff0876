#!/usr/bin/env python3
# ===========================================================================
# gen_interp.py : interpolator testbench vectors from the reference model
# ===========================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import xpic_model as model

# Earliest release after the descriptor and estimate edges
SEG_SETUP = 5
EST_SETUP = 4

# Backlog limits kept by the schedule, below the queue depths of 8 and 4
SEGMENT_LIMIT = 6
SOSF_LIMIT = 3
STORE_DEPTH = 8

FIRST_EDGE = 10
LONG_WAIT = 300


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def random_estimate(rng):
    extremes = [-8192, 8191, 0, 2048, -2048, 1, -1]
    if rng.random() < 0.15:
        return [rng.choice(extremes) for _ in range(8)]
    if rng.random() < 0.5:
        return [rng.randint(-3000, 3000) for _ in range(8)]
    return [rng.randint(-8192, 8191) for _ in range(8)]


def random_recip(rng):
    choice = rng.random()
    if choice < 0.5:
        return round((1 << 24) / rng.choice(range(128, 2049, 4)))
    if choice < 0.6:
        return rng.choice([0, 1, (1 << 24) - 1, 1 << 23, 1 << 12, (1 << 12) - 1])
    return rng.randint(0, (1 << 24) - 1)


def plan_segments(rng, count):
    # (beats, ramped, new estimate, estimate timing)
    plan = [(20, False, False, "normal")]
    for i in range(count):
        if i in (40, 200, 420):
            plan.append((rng.randint(8, 30), True, True, "long"))
            plan.append((rng.randint(1, 4), False, False, "normal"))
            continue
        if i in (80, 300, 480):
            for _ in range(12):
                plan.append((rng.randint(1, 3), rng.random() < 0.5, rng.random() < 0.5, "first"))
            continue
        ramped = rng.random() < 0.65
        new = ramped or rng.random() < 0.2
        timing = rng.choices(["normal", "first", "late"], [0.6, 0.25, 0.15])[0]
        if ramped:
            beats = rng.choice([rng.randint(1, 6), rng.randint(8, 40), rng.randint(32, 128)])
        else:
            beats = rng.choice([1, 2, rng.randint(3, 20)])
        plan.append((beats, ramped, new, timing))
    return plan


def generate(rng, count):
    history = [list(model.IDENTITY)]
    est_edge = [0]
    events = []
    expects = []
    segments = []
    release = []
    push_edge = []
    sosf_release = []

    beat_time = FIRST_EDGE
    desc_time = FIRST_EDGE
    last_est = FIRST_EDGE
    index = 0

    for beats, ramped, new, timing in plan_segments(rng, count):

        # throttle input so that descriptors never pile up past the queue
        while sum(1 for s in segments if s["last_release"] >= beat_time) >= SEGMENT_LIMIT:
            beat_time += 1

        # beats of the segment
        first = index
        for _ in range(beats):
            if rng.random() < 0.03:
                beat_time += rng.randint(5, 60)
            push_edge.append(beat_time)
            beat_time += 1
            index += 1
        last = index - 1

        desc = max(push_edge[last] + rng.randint(0, 8), desc_time + 1)
        desc_time = desc

        # estimate of the segment, in seq order and clear of store reuse
        if new:
            seq = len(history)
            history.append(random_estimate(rng))
            if timing == "first":
                edge = desc - rng.randint(1, 30)
            elif timing == "late":
                edge = desc + rng.randint(20, 80)
            elif timing == "long":
                edge = desc + LONG_WAIT
            else:
                edge = desc + rng.randint(0, 40)
            edge = max(edge, last_est + 1, FIRST_EDGE)
            for s in segments:
                if s["near"] <= seq - STORE_DEPTH:
                    edge = max(edge, s["first_release"] + 1)
            est_edge.append(edge)
            last_est = edge
            events.append((edge, "est", seq, pack(history[seq], 14)))
        far = len(history) - 1
        near = far - 1 if ramped else far
        recip = random_recip(rng) if ramped else 0

        events.append((desc, "seg", last % 4096, int(ramped), far % 256, recip, far))

        # predicted release, one beat a cycle once the segment is set up
        ready = max(desc + SEG_SETUP, est_edge[far] + EST_SETUP)
        for b in range(first, last + 1):
            previous = release[b - 1] if b > 0 else 0
            release.append(max(previous + 1, push_edge[b] + 1, ready))
        segments.append({"near": near, "first_release": release[first],
                         "last_release": release[last]})

        # expected terms
        if ramped:
            s = model.step(history[near], history[far], recip)
        else:
            s = [0] * 8
        rho = [part << 24 for part in history[near]]
        for b in range(first, last + 1):
            data = rng.getrandbits(model.LANES * 48)
            pending = sum(1 for r in sosf_release if r >= push_edge[b])
            sosf = rng.random() < 0.04 and pending < SOSF_LIMIT
            if sosf:
                sosf_release.append(release[b])
                events.append((push_edge[b], "sosf", b % 4096))
            events.append((push_edge[b], "beat", b, data))
            terms = []
            for n in range(model.LANES):
                terms += model.lane_terms(rho, s, n)
            expects.append((b, int(sosf), data, pack(terms, 14)))
            rho = [model.sat(42, r + model.LANES * si) for r, si in zip(rho, s)]

    # overflow of both queues once the stream is out
    end = max(max(release), max(e[0] for e in events)) + 20
    overruns = []
    for k in range(5):
        events.append((end + k, "sosf_extra", (index + 100 + k) % 4096))
    overruns.append(end + 4)
    for k in range(9):
        events.append((end + 10 + k, "seg_extra", k, 0, (len(history) + 2) % 256, 0))
    overruns.append(end + 18)

    return events, expects, overruns, len(history) - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="interp_vectors.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--segments", type=int, default=560)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    events, expects, overruns, estimates = generate(rng, args.segments)

    with open(args.out, "w") as out:
        for event in sorted(events, key=lambda e: e[0]):
            tag = event[1]
            fields = list(event[2:])
            if tag in ("est", "beat"):
                fields[-1] = f"{fields[-1]:x}"
            out.write(f"{tag} {event[0]} " + " ".join(str(f) for f in fields) + "\n")
        for b, sosf, data, coef in expects:
            out.write(f"expect {b} {sosf} {data:x} {coef:x}\n")
        for edge in overruns:
            out.write(f"overrun {edge}\n")
        out.write("end 0\n")

    print(f"{len(expects)} beats, {estimates} estimates, {len(events)} events -> {args.out}")


if __name__ == "__main__":
    main()
