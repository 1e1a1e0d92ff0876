#!/usr/bin/env python3
# ===========================================================================
# gen_apply.py : apply lane testbench vectors from the reference model
# ===========================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import xpic_model as model

TERM_MIN = -8192
TERM_MAX = 8191
SYM_MIN = -2048
SYM_MAX = 2047


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def extreme_cases():
    cases = []
    edges = [TERM_MIN, TERM_MAX, 0, 1, -1]
    full = [SYM_MIN, SYM_MAX]

    # every term at a bound against full-scale symbols
    for w_value in edges:
        for s_value in full:
            cases.append(([w_value] * 8, (s_value,) * 4))

    # largest sums of both signs on every output part
    for w_value in (TERM_MIN, TERM_MAX):
        for lane in [(SYM_MIN, SYM_MAX, SYM_MIN, SYM_MAX), (SYM_MAX, SYM_MIN, SYM_MAX, SYM_MIN),
                     (SYM_MIN, SYM_MIN, SYM_MIN, SYM_MIN), (SYM_MAX, SYM_MAX, SYM_MAX, SYM_MAX)]:
            cases.append(([w_value, -w_value - 1] * 4, lane))
            cases.append(([w_value] * 8, lane))

    # identity and swap
    for lane in [(SYM_MIN, SYM_MAX, 5, -7), (1, -1, 1023, -1024)]:
        cases.append((list(model.IDENTITY), lane))
        cases.append(([0, 0, 2048, 0, 2048, 0, 0, 0], lane))

    # rounding ties of both quotient parities and signs
    ties = [(1, 1024), (3, 1024), (5, -1024), (-1, 1024), (-3, -1024), (2047, 1024),
            (-2047, 1024), (8191, -1024), (-8191, 1024), (2, 512), (6, -512), (-6, 512),
            (4, 256), (12, -256)]
    for w_value, s_value in ties:
        for part in range(8):
            w = [0] * 8
            w[part] = w_value
            for position in range(4):
                lane = [0, 0, 0, 0]
                lane[position] = s_value
                cases.append((list(w), tuple(lane)))
    return cases


def tie_case(rng):
    # random terms, symbols adjusted until one output part lands on a half
    while True:
        w = [rng.randint(TERM_MIN, TERM_MAX) for _ in range(8)]
        lane = [rng.randint(SYM_MIN, SYM_MAX) for _ in range(4)]
        re = w[0] * lane[0] - w[1] * lane[1] + w[2] * lane[2] - w[3] * lane[3]
        if w[0] % 2 == 1:
            for adjust in range(2048):
                value = re + w[0] * adjust
                if value % 2048 == 1024 and SYM_MIN <= lane[0] + adjust <= SYM_MAX:
                    lane[0] += adjust
                    return w, tuple(lane)


def random_case(rng):
    scale = rng.choice([TERM_MAX, 4096, 2048, 256])
    w = [rng.randint(-scale - 1, scale) for _ in range(8)]
    lane = tuple(rng.randint(SYM_MIN, SYM_MAX) for _ in range(4))
    return w, lane


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="apply_vectors.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = extreme_cases()
    cases += [tie_case(rng) for _ in range(500)]
    cases += [random_case(rng) for _ in range(args.count)]

    with open(args.out, "w") as out:
        for w, lane in cases:
            result = model.apply_lane(w, lane)
            sosf = rng.random() < 0.1
            out.write(f"case {pack(w, 14):x} {pack(lane, 12):x} {pack(result, 12):x} {int(sosf)}\n")
        out.write("end\n")

    print(f"{len(cases)} cases -> {args.out}")


if __name__ == "__main__":
    main()
