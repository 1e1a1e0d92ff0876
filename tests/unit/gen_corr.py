#!/usr/bin/env python3
# ===========================================================================
# gen_corr.py : correlation engine testbench vectors from the model
# ===========================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import xpic_model as model

LANES = model.LANES

# Cycles from the beat at the engine inputs to done
LATENCY = 2

# Beats of full-scale pilot needed to pass 2^27 are about 16,400
LONG_FIELD = 17000


def pack(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def random_symbol(rng, style):
    if style == "extreme":
        return rng.choice([-2048, 2047, -2047, 0, 1, -1])
    if style == "small":
        return rng.randint(-64, 64)
    return rng.randint(-2048, 2047)


def pilot_beat(cfg, beat, amplitude):
    size = 1 << cfg.code_log2
    lanes = []
    for n in range(LANES):
        t = beat * LANES + n
        cx = model.chip(cfg.code_x, t, size)
        cy = model.chip(cfg.code_y, t, size)
        lanes.append((amplitude[0] * cx, amplitude[1] * cx, amplitude[2] * cy, amplitude[3] * cy))
    return lanes


def random_code(rng):
    code_log2 = rng.randint(1, 8)
    code_x, code_y = rng.sample(range(1 << code_log2), 2)
    return model.Config(code_log2=code_log2, code_x=code_x, code_y=code_y)


class Stream:

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.cycles = []
        self.fields = 0
        self.saturated = 0

    def junk(self):
        rng = self.rng
        return {"valid": 0, "first": rng.randint(0, 1), "last": rng.randint(0, 1),
                "lanes": [tuple(rng.randint(-2048, 2047) for _ in range(4)) for _ in range(LANES)],
                "chip_x": rng.randrange(16), "chip_y": rng.randrange(16)}

    def idle(self, count):
        for _ in range(count):
            self.cycles.append(self.junk())

    def field(self, cfg, beats, gap_rate=0.0):
        size = 1 << cfg.code_log2
        if any(not -2048 <= part < 2048 for beat in beats for lane in beat for part in lane):
            raise ValueError("symbol outside Q1.11")
        for b, lanes in enumerate(beats):
            while self.rng.random() < gap_rate:
                self.cycles.append(self.junk())
            chip_x = chip_y = 0
            for n in range(LANES):
                t = b * LANES + n
                chip_x |= int(model.chip(cfg.code_x, t, size) < 0) << n
                chip_y |= int(model.chip(cfg.code_y, t, size) < 0) << n
            self.cycles.append({"valid": 1, "first": int(b == 0), "last": int(b == len(beats) - 1),
                                "lanes": lanes, "chip_x": chip_x, "chip_y": chip_y})
        acc = model.correlate(beats, cfg)
        self.cycles[-1]["acc"] = acc
        self.fields += 1
        limit = (1 << 27) - 1
        self.saturated += int(any(part in (limit, -limit - 1) for part in acc))

    def random_field(self):
        rng = self.rng
        cfg = random_code(rng)
        size = 1 << cfg.code_log2
        length = rng.choice([1, 2, rng.randint(1, 128), 128, max(1, size // LANES)])
        style = rng.choice(["random", "extreme", "small", "pilot"])
        if style == "pilot":
            amplitude = [rng.randint(-2047, 2047) for _ in range(4)]
            beats = [pilot_beat(cfg, b, amplitude) for b in range(length)]
        else:
            beats = [[tuple(random_symbol(rng, style) for _ in range(4)) for _ in range(LANES)]
                     for _ in range(length)]
        self.field(cfg, beats, gap_rate=rng.choice([0.0, 0.0, 0.2, 0.5]))

    def write(self, path):
        # A field's value holds from done until the next first beat loads
        loads = {i + LATENCY for i, c in enumerate(self.cycles) if c["valid"] and c["first"]}
        finals = {i + LATENCY: c["acc"] for i, c in enumerate(self.cycles) if "acc" in c}
        held = None
        with open(path, "w") as out:
            for i, c in enumerate(self.cycles):
                if i in loads:
                    held = None
                if i in finals:
                    held = finals[i]
                words = [pack([lane[k] for lane in c["lanes"]], 12) for k in range(4)]
                acc = pack(held, 28) if held is not None else 0
                out.write(f"{c['valid']:x} {c['first']:x} {c['last']:x} "
                          f"{words[0]:012x} {words[1]:012x} {words[2]:012x} {words[3]:012x} "
                          f"{c['chip_x']:x} {c['chip_y']:x} {int(i in finals):x} "
                          f"{int(held is not None):x} {acc:056x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fields", type=int, default=400)
    args = parser.parse_args()

    stream = Stream(args.seed)
    stream.idle(3)
    for _ in range(args.fields):
        stream.random_field()
        stream.idle(stream.rng.choice([0, 0, 1, 3, 12]))

    # Saturation on both rails, then back off the positive rail
    cfg = model.Config(code_log2=3, code_x=5, code_y=2)
    beats = [pilot_beat(cfg, b, (2047, -2047, 2047, -2047)) for b in range(LONG_FIELD)]
    stream.field(cfg, beats)
    stream.idle(2)
    beats += [pilot_beat(cfg, b, (-2047, 2047, -2047, 2047))
              for b in range(LONG_FIELD, LONG_FIELD + 3000)]
    stream.field(cfg, beats, gap_rate=0.05)
    stream.idle(4)

    # The engines see only the chip signs, so one code on both polarizations
    # drives all eight parts onto one rail, and the field's tail backs them off
    same = model.Config(code_log2=3, code_x=5, code_y=5)
    for sign in (1, -1):
        amplitude = (sign * 2047,) * 4
        beats = [pilot_beat(same, b, amplitude) for b in range(LONG_FIELD)]
        beats += [pilot_beat(same, b, tuple(-part for part in amplitude))
                  for b in range(LONG_FIELD, LONG_FIELD + 3000)]
        stream.field(same, beats, gap_rate=0.05)
        stream.idle(4)

    stream.write(args.out)
    print(f"gen_corr: cycles={len(stream.cycles)} fields={stream.fields} "
          f"saturated={stream.saturated}")


if __name__ == "__main__":
    main()
