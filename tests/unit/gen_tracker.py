#!/usr/bin/env python3
# ===========================================================================
# gen_tracker.py : tracker testbench vectors from the reference model
# ===========================================================================

import argparse
import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import xpic_model as model

LANES = model.LANES

# Cycles between a commit and the next in_sosf, well above the 4-cycle count
COMMIT_LEAD = 10

CFG_FIELDS = (
    ("enable", 1), ("first", 11), ("period", 12), ("field", 10), ("code_log2", 4),
    ("code_x", 8), ("code_y", 8), ("gain_mant", 16), ("gain_shift", 5),
    ("step_recip", 24), ("floor_mant", 16), ("floor_exp", 8),
)


def pack_fields(values):
    word = 0
    for value, width in values:
        word = (word << width) | (value & ((1 << width) - 1))
    return word


def pack_cfg(cfg):
    return pack_fields((getattr(cfg, name), width) for name, width in CFG_FIELDS)


def pack_seg(seg):
    return pack_fields(((seg["end_beat"], 12), (int(seg["ramped"]), 1),
                        (seg["est_seq"], 8), (seg["step_recip"], 24)))


def pack_params(cfg):
    return pack_fields(((cfg.gain_mant, 16), (cfg.gain_shift, 5),
                        (cfg.floor_mant, 16), (cfg.floor_exp, 8)))


# ---------------------------------------------------------------------------
# Cycle driver around the model
# ---------------------------------------------------------------------------

class Run:

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.model = model.Xpic()
        self.lines = []
        self.valid_rate = 1.0
        self.drain_delay = 24
        self.drain_age = None
        self.drain_empty = True
        self.sosf_hold = 0
        self.take = None
        self.params_due = None
        self.stats = {"cycles": 0, "accepted": 0, "segments": 0, "ramped": 0, "sosf": 0,
                      "gaps": 0, "discards": 0, "busy_sosf": 0}

    # Stimulus primitives

    def reset(self, cycles=3):
        for _ in range(cycles):
            self.cycle(rst=1)
        self.drain_age = None
        self.drain_empty = True
        self.sosf_hold = 0
        self.take = None
        self.params_due = None

    def commit(self, cfg, flag=1):
        if self.take is not None:
            raise RuntimeError("two commits in one cycle")
        self.take = (flag, cfg)

    def idle(self, cycles, freset=0):
        for _ in range(cycles):
            self.cycle(freset=freset)

    def beats(self, count, sosf_at=()):
        for position in range(count):
            while self.rng.random() > self.valid_rate:
                self.cycle()
            self.cycle(valid=1, sosf=int(position in sosf_at))

    def frames(self, count, beats_per_frame):
        for _ in range(count):
            self.beats(beats_per_frame, sosf_at=(0,))

    def cycle(self, valid=0, sosf=0, freset=0, rst=0):
        m = self.model
        take, flag, cfg = 0, 0, model.Config()
        if self.take is not None and not rst:
            take = 1
            flag, cfg = self.take
            self.take = None

        if rst:
            m.reset()
            self.lines.append(self.format(rst, 0, 0, 0, 0, cfg, 0, 0, {}))
            return

        if sosf and self.sosf_hold > 0:
            raise RuntimeError("in_sosf too soon after a commit")
        self.sosf_hold = max(0, self.sosf_hold - 1)

        # Levels as left by earlier cycles
        expect = {"active": int(m.active.enable),
                  "pending": int(m.waiting is not None or m.mode == "drain")}

        # Once a grid ends, its beats leave some cycles later and the buffer
        # stays empty until a grid runs again. The tracker reads the buffer
        # only while no grid runs.
        if m.mode == "run":
            self.drain_age = None
            self.drain_empty = False
        elif self.drain_age is not None:
            self.drain_age += 1
            self.drain_empty = self.drain_empty or self.drain_age > self.drain_delay
        empty = int(self.drain_empty)

        # Field parameters are checked two cycles after the first beat
        if self.params_due is not None:
            cfg_due, delay = self.params_due
            if delay == 0:
                expect["check"] = 1
                expect["params"] = pack_params(cfg_due)
                self.params_due = None
            else:
                self.params_due = (cfg_due, delay - 1)

        discard = 0
        if freset:
            discard = int(m.waiting is not None)
            m.fabric_reset()

        if valid:
            self.observe(sosf, empty, expect)

        if take:
            m.commit(cfg if flag else None, 0)
            self.sosf_hold = COMMIT_LEAD
            if freset:
                discard |= int(m.waiting is not None)
                m.fabric_reset()
        expect["discard"] = discard
        self.stats["discards"] += discard

        self.lines.append(self.format(0, valid, sosf, take, flag, cfg, freset, empty, expect))

    def observe(self, sosf, empty, expect):
        m = self.model

        # The model does not track the buffer, so it is told whether the
        # buffer still holds an ended grid's beats
        busy = sosf and m.mode != "run" and not empty
        self.stats["busy_sosf"] += int(busy)

        count = m.count
        pushed = len(m.segments)
        before = (m.mode, m.waiting is not None, m.anchor)
        m.beat(sosf, [tuple(self.rng.randint(-600, 600) for _ in range(4))
                      for _ in range(LANES)], busy=busy)
        if before[0] == "run" and m.mode != "run":
            self.drain_age = 0
            self.drain_empty = False
        self.classify(before, sosf)
        accepted = m.count > count
        segments = m.segments[pushed:]
        if len(segments) > 1:
            raise RuntimeError("model pushed two segments for one beat")
        if segments:
            expect["push"] = 1
            expect["seg"] = pack_seg(segments[0])
            self.stats["segments"] += 1
            self.stats["ramped"] += int(segments[0]["ramped"])

        if not accepted:
            expect["gap"] = int(bool(m.active.enable))
            self.stats["gaps"] += expect["gap"]
            return

        self.stats["accepted"] += 1
        expect["accept"] = 1
        expect["index"] = count % 4096
        expect["sosf"] = sosf
        self.stats["sosf"] += sosf

        # Field position from the model's grid and anchor
        grid = m.grid
        offset = count - m.anchor - grid.first // LANES
        if offset < 0:
            return
        phase = offset % (grid.period // LANES)
        length = grid.field // LANES
        if phase >= length:
            return
        expect["pilot"] = 1
        expect["first"] = int(phase == 0)
        expect["last"] = int(phase == length - 1)
        size = 1 << grid.code_log2
        for name, code in (("chip_x", grid.code_x), ("chip_y", grid.code_y)):
            bits = 0
            for n in range(LANES):
                if model.chip(code, phase * LANES + n, size) < 0:
                    bits |= 1 << n
            expect[name] = bits
        if phase == 0:
            self.params_due = (replace(m.active), 1)

    def classify(self, before, sosf):
        m = self.model
        mode, waiting, anchor = before
        if not sosf:
            return
        if waiting and m.waiting is None:
            if mode == "run" and m.mode == "run" and m.anchor == anchor:
                kind = "switch_params"
            else:
                kind = f"switch_{mode}_{m.mode}"
        elif mode == "run" and m.anchor != anchor:
            kind = "restart"
        elif mode == "drain" and m.mode == "run":
            kind = "drain_end"
        else:
            return
        self.stats[kind] = self.stats.get(kind, 0) + 1

    def format(self, rst, valid, sosf, take, flag, cfg, freset, empty, e):
        self.stats["cycles"] += 1
        g = e.get
        return (f"{rst:x} {valid:x} {sosf:x} {take:x} {flag:x} {pack_cfg(cfg):031x} "
                f"{freset:x} {empty:x} "
                f"{g('accept', 0):x} {g('pilot', 0):x} {g('first', 0):x} {g('last', 0):x} "
                f"{g('chip_x', 0):x} {g('chip_y', 0):x} {g('index', 0):03x} "
                f"{g('push', 0):x} {g('seg', 0):012x} {g('sosf', 0):x} "
                f"{g('gap', 0):x} {g('discard', 0):x} {g('active', 0):x} {g('pending', 0):x} "
                f"{g('check', 0):x} {g('params', 0):012x}")


# ---------------------------------------------------------------------------
# Configurations
# ---------------------------------------------------------------------------

def config(first, period, field, code_log2, code_x, code_y, **extra):
    cfg = model.Config(enable=1, first=first, period=period, field=field,
                       code_log2=code_log2, code_x=code_x, code_y=code_y,
                       gain_mant=0x8000, gain_shift=17, step_recip=round((1 << 24) / period),
                       floor_mant=0, floor_exp=0)
    cfg = replace(cfg, **extra)
    if not cfg.supported():
        raise ValueError(f"unsupported configuration {cfg}")
    return cfg


def random_config(rng):
    while True:
        code_log2 = rng.randint(1, 8)
        size = 1 << code_log2
        period = rng.choice([rng.randrange(128, 800, 4), rng.randrange(128, 2049, 4)])
        unit = max(size, LANES)
        lengths = list(range(unit, min(512, period // 2) + 1, unit))
        if not lengths:
            continue
        field = rng.choice(lengths)
        first = rng.choice([0, 4, period - 4, rng.randrange(0, period, 4)])
        code_x, code_y = rng.sample(range(size), 2)
        return config(first, period, field, code_log2, code_x, code_y,
                      gain_mant=rng.randrange(1 << 16), gain_shift=rng.randrange(32),
                      step_recip=rng.randrange(1 << 24), floor_mant=rng.randrange(1 << 16),
                      floor_exp=rng.randrange(-128, 128))


def new_params(rng, cfg):
    return replace(cfg, gain_mant=rng.randrange(1 << 16), gain_shift=rng.randrange(32),
                   step_recip=rng.randrange(1 << 24), floor_mant=rng.randrange(1 << 16),
                   floor_exp=rng.randrange(-128, 128))


# ---------------------------------------------------------------------------
# Directed scenarios
# ---------------------------------------------------------------------------

def first_enable(run):
    cfg = config(32, 256, 64, 3, 3, 5)
    run.beats(20, sosf_at=(7,))
    run.commit(cfg)
    run.idle(12)
    run.frames(6, 3 * 256 // LANES)


def zero_offset_half_field(run):
    cfg = config(0, 128, 64, 1, 0, 1)
    run.commit(cfg)
    run.idle(12)
    run.valid_rate = 0.7
    run.frames(6, 2 * 128 // LANES)
    run.valid_rate = 1.0


def long_code(run):
    cfg = config(1020, 1024, 512, 8, 0x5A, 0xC3)
    run.commit(cfg)
    run.idle(12)
    run.frames(4, 2 * 1024 // LANES)


def short_fields(run):
    run.commit(config(124, 128, 4, 2, 1, 3))
    run.idle(12)
    run.frames(3, 3 * 128 // LANES)
    run.beats(40)
    run.commit(config(0, 128, 4, 1, 1, 0))
    run.beats(20)
    run.frames(3, 128 // LANES)


def disagree(run):
    cfg = config(16, 256, 32, 2, 1, 2)
    run.commit(cfg)
    run.idle(12)
    run.frames(2, 128)
    # inside field 0 (beats 4 to 11 after the anchor)
    run.beats(6)
    run.beats(70, sosf_at=(0,))
    # inside field 1, then before the first field of the new grid
    run.beats(30, sosf_at=(0, 2))
    # between fields
    run.beats(40, sosf_at=(35,))
    run.frames(2, 128)


def restart_at_field_start(run):
    cfg = config(64, 256, 32, 2, 1, 2)
    run.commit(cfg)
    run.idle(12)
    # a commit to F = 0 that takes effect before the first field of a grid
    run.beats(1, sosf_at=(0,))
    run.commit(config(0, 256, 32, 2, 1, 2))
    run.beats(11)
    run.frames(2, 64)
    # from inside a field to a grid whose anchor is a whole field
    run.commit(cfg)
    run.beats(20)
    run.frames(2, 64)
    run.beats(72)
    run.commit(config(0, 512, 4, 2, 1, 2))
    run.beats(12)
    run.beats(1, sosf_at=(0,))
    run.frames(2, 128)


def params_only(run):
    cfg = config(0, 256, 32, 3, 2, 7)
    run.commit(cfg)
    run.idle(12)
    run.frames(2, 64)
    run.beats(30)
    run.commit(new_params(run.rng, cfg))
    run.beats(34)
    run.frames(2, 64)
    offset = config(40, 256, 32, 3, 2, 7)
    run.commit(offset)
    run.beats(30)
    run.frames(2, 64)
    run.beats(10)
    run.commit(new_params(run.rng, offset))
    run.beats(54)
    run.frames(2, 64)
    # equal grid but a disagreeing in_sosf restarts the grid
    run.beats(20)
    run.commit(new_params(run.rng, offset))
    run.beats(24)
    run.beats(30, sosf_at=(0,))
    run.frames(2, 64)


def lengthen(run):
    run.commit(config(32, 256, 64, 3, 3, 5))
    run.idle(12)
    run.frames(2, 192)
    run.beats(100)
    run.commit(config(32, 512, 64, 3, 3, 5))
    run.beats(92)
    run.frames(3, 256)


def shorten(run):
    run.commit(config(8, 512, 128, 4, 3, 12))
    run.idle(12)
    run.frames(2, 256)
    run.beats(60)
    run.commit(config(8, 256, 64, 4, 3, 12))
    run.beats(196)
    # buffer empties well before the next in_sosf
    run.drain_delay = 30
    run.frames(3, 128)
    run.beats(60)
    run.commit(config(0, 128, 32, 4, 3, 12))
    run.beats(68)
    # the first in_sosf comes before the buffer is empty and is dropped
    run.drain_delay = 100
    run.frames(6, 64)
    run.drain_delay = 24


def drain_commits(run):
    run.commit(config(8, 512, 128, 4, 3, 12))
    run.idle(12)
    run.frames(2, 256)
    run.beats(60)
    run.commit(config(8, 256, 64, 4, 3, 12))
    run.drain_delay = 400
    run.beats(196)
    run.beats(20, sosf_at=(0,))
    # a longer configuration at an in_sosf during the drain keeps it going
    run.beats(20)
    run.commit(config(0, 384, 64, 4, 3, 12))
    run.beats(50, sosf_at=(30,))
    run.frames(2, 96)
    run.beats(40)
    # a shorter one during the drain keeps it going
    run.commit(config(0, 128, 64, 4, 3, 12))
    run.beats(56)
    run.beats(20, sosf_at=(0,))
    run.commit(config(0, 128, 32, 4, 3, 12))
    run.beats(50, sosf_at=(30,))
    run.drain_delay = 24
    run.frames(4, 32)


def disable(run):
    cfg = config(16, 256, 64, 2, 0, 3)
    run.commit(cfg)
    run.idle(12)
    run.frames(2, 128)
    run.beats(70)
    run.commit(replace(cfg, enable=0))
    run.beats(58)
    run.frames(2, 128)
    run.commit(cfg)
    run.beats(40)
    run.frames(2, 128)
    # disable during a drain
    run.commit(config(16, 128, 64, 2, 0, 3))
    run.beats(128)
    run.drain_delay = 500
    run.beats(10, sosf_at=(0,))
    run.commit(replace(cfg, enable=0))
    run.beats(50, sosf_at=(40,))
    run.drain_delay = 24
    run.frames(2, 64)


def enable_behind_backlog(run):
    cfg = config(16, 256, 64, 2, 0, 3)
    run.commit(cfg)
    run.idle(12)
    run.frames(2, 128)
    run.beats(70)
    run.commit(replace(cfg, enable=0))
    run.beats(58)
    # the old beats leave for 300 cycles after the disable
    run.drain_delay = 300
    run.beats(20, sosf_at=(0,))
    # an enable meanwhile drains, and so does an equal grid inside that drain
    shorter = config(0, 128, 32, 2, 0, 3)
    run.commit(shorter)
    run.beats(60, sosf_at=(30,))
    run.commit(new_params(run.rng, shorter))
    run.beats(64, sosf_at=(20,))
    # the grid starts at the first in_sosf once the buffer is empty
    run.frames(4, 64)
    run.drain_delay = 24


def discard(run):
    cfg = config(16, 256, 64, 2, 0, 3)
    run.commit(cfg)
    run.idle(12)
    run.frames(2, 128)
    run.beats(30)
    run.commit(new_params(run.rng, config(16, 512, 64, 2, 0, 3)))
    run.beats(20)
    run.idle(4, freset=1)
    run.beats(78)
    run.frames(2, 128)
    # a fabric reset with nothing waiting, and a commit during one
    run.idle(3, freset=1)
    run.beats(20)
    run.commit(config(16, 512, 64, 2, 0, 3))
    run.idle(1, freset=1)
    run.idle(2, freset=1)
    run.beats(96)
    # status clear only
    run.commit(config(0, 128, 64, 2, 0, 3), flag=0)
    run.beats(12)
    run.frames(2, 128)


def random_traffic(run, frames):
    rng = run.rng
    run.commit(random_config(rng))
    run.idle(12)
    for _ in range(frames):
        run.valid_rate = rng.choice([1.0, 1.0, 0.8, 0.5])
        run.drain_delay = rng.choice([10, 30, 80, 300])
        cfg = run.model.active if run.model.active.enable else run.model.waiting
        period = (cfg.period if cfg is not None else 256) // LANES
        length = period * rng.randint(1, 3)
        event = rng.random()
        if event < 0.15:
            position = rng.randrange(1, length)
            run.beats(length, sosf_at=(0, position))
            continue
        if event < 0.45 and length > 2 * COMMIT_LEAD:
            kind = rng.random()
            active = run.model.active
            if kind < 0.3 and active.enable:
                new = new_params(rng, active)
            elif kind < 0.4:
                new = replace(random_config(rng), enable=0)
            else:
                new = random_config(rng)
            at = rng.randrange(1, length - COMMIT_LEAD - 1)
            run.beats(at, sosf_at=(0,))
            run.commit(new, flag=int(rng.random() > 0.1))
            if rng.random() < 0.1:
                run.idle(3, freset=1)
            run.beats(length - at)
            continue
        run.beats(length, sosf_at=(0,))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-runs", type=int, default=4)
    args = parser.parse_args()

    run = Run(args.seed)
    directed = (first_enable, zero_offset_half_field, long_code, short_fields, disagree,
                restart_at_field_start,
                params_only, lengthen, shorten, drain_commits, disable, enable_behind_backlog,
                discard)
    for scenario in directed:
        run.reset()
        run.valid_rate = 1.0
        scenario(run)
    for _ in range(args.random_runs):
        run.reset()
        random_traffic(run, 60)
    run.reset()

    with open(args.out, "w") as out:
        out.write("\n".join(run.lines) + "\n")
    print("gen_tracker: " + " ".join(f"{key}={value}" for key, value in run.stats.items()))


if __name__ == "__main__":
    main()
