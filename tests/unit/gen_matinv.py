#!/usr/bin/env python3
# ===========================================================================
# gen_matinv.py : matrix inversion vectors from the reference model
# ===========================================================================

import cmath
import math
import random
import sys
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

from xpic_model import IDENTITY, invert_detail  # noqa: E402

TARGET = HERE / "matinv_vectors.hex"
SEED = 1847
ACC_MAX = (1 << 27) - 1
H_MAX = (1 << 19) - 1

RESET_BEFORE = 1
RESET_DURING = 2

# Start spacings in cycles, inside one inversion and a pilot period or more
CLOSE = [1, 2, 5, 16, 17, 18]
FAR = [32, 33, 40]

random.seed(SEED)
coverage = Counter()


# ---------------------------------------------------------------------------
# Field sources
# ---------------------------------------------------------------------------

def clamp_acc(value):
    return max(-ACC_MAX - 1, min(ACC_MAX, value))


# acc equal to H at a gain of exactly one
def unity_gain(h):
    return [clamp_acc(part) for part in h], 1, 0


# cross-polarized channel as the correlators see it over one field
def channel(level):
    field = random.choice([32, 64, 128, 256, 512])
    amplitude = random.randint(256, 2047)
    gain = 2 ** 17 / (field * amplitude)
    shift = 15 - math.floor(math.log2(gain))
    mant = min(65535, round(gain * 2 ** shift))
    leak = random.uniform(0.0, 0.95)
    terms = []
    for row in range(2):
        for column in range(2):
            size = level * (1.0 if row == column else leak * random.uniform(0.2, 1.0))
            terms.append(size * cmath.exp(1j * random.uniform(-math.pi, math.pi)))
    noise = math.sqrt(field) * amplitude * 0.02
    acc = []
    for term in terms:
        for part in (term.real, term.imag):
            acc.append(clamp_acc(round(part * field * amplitude + random.gauss(0.0, noise))))
    return acc, mant, shift


# accumulators sized so that H lands anywhere from zero to saturation
def raw(shift):
    mant = random.choice([1, random.randint(1, 65535), random.randint(32768, 65535), 65535])
    target = random.randint(0, 21)
    acc = []
    for _ in range(8):
        size = random.randint(0, target) if random.random() < 0.3 else target
        magnitude = (1 << (size + shift)) // mant
        acc.append(clamp_acc(random.randint(-magnitude - 1, magnitude)))
    return acc, mant, shift


# products exactly half way, so round half up is seen on both signs
def tie(shift):
    if shift == 0:
        return raw(0)
    power = random.randint(max(0, shift - 27), min(15, shift - 1))
    odd_top = min(65535 >> power, 1 << random.randint(0, 16))
    mant = random.randrange(1, odd_top + 1, 2) << power
    unit = 1 << (shift - 1 - power)
    limit = max(1, min(ACC_MAX // unit, 1 << random.randint(0, 20)))
    acc = [(random.randint(-limit, limit - 1) | 1) * unit for _ in range(8)]
    return acc, mant, shift


def complex_parts(values):
    return [part for value in values for part in (value.real, value.imag)]


# second row a multiple of the first
def singular(scale):
    a = complex(random.randint(-scale, scale), random.randint(-scale, scale))
    b = complex(random.randint(-scale, scale), random.randint(-scale, scale))
    k = complex(random.randint(-3, 3), random.randint(-3, 3))
    h = [int(part) for part in complex_parts([a, b, k * a, k * b])]
    return [max(-H_MAX - 1, min(H_MAX, part)) for part in h]


def near_singular(scale):
    h = singular(scale)
    index = random.randrange(8)
    h[index] = max(-H_MAX - 1, min(H_MAX, h[index] + random.choice([-1, 1])))
    return h


def random_h(bits):
    top = (1 << bits) - 1
    return [random.randint(-top - 1, top) for _ in range(8)]


CORNER_H = [
    [0] * 8,
    [-1] * 8,
    [-H_MAX - 1] * 8,
    [H_MAX] * 8,
    [1 << 17, 0, 0, 0, 0, 0, 1 << 17, 0],
    [1, 0, 0, 0, 0, 0, 1, 0],
    [1, 0, 0, 0, 0, 0, -1, 0],
    [0, 0, 1, 0, 1, 0, 0, 0],
    # adjugate entry and Dn both -32768 - 32768j: T saturates
    [1, 0, 0, 0, 0, 0, -32768, -32768],
    [-32768, -32768, 0, 0, 0, 0, 1, 0],
    [16, 0, 0, 0, 0, 0, -H_MAX - 1, -H_MAX - 1],
    # negation of -32768 in the off-diagonal adjugate terms
    [20000, 3000, -32768, -32768, 5, -7, 18000, -2000],
    [20000, 3000, 5, -7, -32768, -32768, 18000, -2000],
    [-H_MAX - 1, 0, -H_MAX - 1, -H_MAX - 1, -H_MAX - 1, -H_MAX - 1, 0, -H_MAX - 1],
    [H_MAX, -H_MAX - 1, 1, 0, 0, -1, -H_MAX - 1, H_MAX],
    [0, 0, -32768, 0, 0, -32768, 0, 0],
]


# ---------------------------------------------------------------------------
# Floors
# ---------------------------------------------------------------------------

def clamp_exp(value):
    return max(-128, min(127, value))


def pick_floor(detail, style):
    exponent, q = detail["X"], detail["q"]
    if style == "off":
        return 0, random.randint(-128, 127)
    if style == "equal":
        return max(1, q), clamp_exp(exponent)
    if style == "mant_above":
        return min(65535, q + random.randint(1, 3)), clamp_exp(exponent)
    if style == "mant_below":
        return max(1, q - random.randint(1, 3)), clamp_exp(exponent)
    if style == "exp_above":
        return random.randint(1, 65535), clamp_exp(exponent + random.randint(1, 4))
    if style == "exp_below":
        return random.randint(1, 65535), clamp_exp(exponent - random.randint(1, 4))
    if style == "small_mant":
        return random.randint(1, 32767), clamp_exp(exponent)
    if style == "high":
        return random.randint(1, 65535), 127
    return random.randint(1, 65535), random.randint(-128, 127)


FLOOR_STYLES = ["off", "off", "off", "equal", "mant_above", "mant_below",
                "exp_above", "exp_below", "small_mant", "random", "random"]


# ---------------------------------------------------------------------------
# Sequence
# ---------------------------------------------------------------------------

vectors = []
previous = list(IDENTITY)


def note(detail, gain_shift):
    coverage[f"gain_shift_{gain_shift}"] += 1
    coverage[f"table_{(detail['q'] >> 8) & 0x7F}"] += 1
    coverage["below" if detail["below"] else "above"] += 1
    if detail["Q"] == 0:
        coverage["zero_determinant"] += 1
    coverage["z_positive" if detail["z"] > 0 else "z_not_positive"] += 1
    if detail["z"] < -13:
        coverage["z_below_minus_13"] += 1
    if any(part >= 1 << 31 for part in detail["T"]):
        coverage["tn_saturated"] += 1
    if any(part == -32768 for part in (detail["M"][2:6])):
        coverage["adjugate_negation_saturated"] += 1
    if any(abs(part) >= H_MAX for part in detail["h"]):
        coverage["h_saturated"] += 1
    if any(part in (8191, -8192) for part in detail["w_new"]):
        coverage["w_saturated"] += 1
    elif not detail["below"]:
        coverage["w_unsaturated"] += 1
    if detail["below"] and detail["Q"] != 0:
        coverage["below_by_floor"] += 1
    coverage[f"u_{detail['u']}"] += 1


def add(acc, gain_mant, gain_shift, style, flags=0, follow=0):
    global previous
    if flags & RESET_BEFORE:
        previous = list(IDENTITY)
    probe = invert_detail(acc, gain_mant, gain_shift, 0, 0, previous)
    floor_mant, floor_exp = pick_floor(probe, style)
    detail = invert_detail(acc, gain_mant, gain_shift, floor_mant, floor_exp, previous)
    control = flags | follow << 4
    if flags & RESET_DURING:
        coverage["reset_during"] += 1
        previous = list(IDENTITY)
        vectors.append((control, acc, gain_mant, gain_shift, floor_mant, floor_exp,
                        [0] * 8, list(IDENTITY), 0))
        return detail
    note(detail, gain_shift)
    if detail["below"]:
        coverage["held" if previous != IDENTITY else "held_identity"] += 1
    previous = detail["w_eff"]
    vectors.append((control, acc, gain_mant, gain_shift, floor_mant, floor_exp,
                    detail["h"], detail["w_eff"], int(detail["below"])))
    return detail


add([0] * 8, 1, 0, "off", RESET_BEFORE)
add(*channel(0.5), "high")

for h in CORNER_H:
    for style in ("off", "random"):
        add(*unity_gain(h), style)

for exponent in range(-3, 1):
    for _ in range(60):
        add(*channel(10 ** random.uniform(exponent, exponent + 1)), random.choice(FLOOR_STYLES))

for _ in range(60):
    add(*channel(random.uniform(2.0, 4.2)), random.choice(FLOOR_STYLES))

for _ in range(400):
    add(*channel(random.uniform(0.3, 3.0)), random.choice(["off", "off", "exp_below", "mant_below"]))

for shift in range(32):
    for _ in range(12):
        add(*raw(shift), random.choice(FLOOR_STYLES))
    for _ in range(3):
        add(*tie(shift), random.choice(FLOOR_STYLES))

for scale in (1, 30, 2000, 100000, H_MAX // 4):
    for _ in range(12):
        add(*unity_gain(singular(scale)), random.choice(["off", "random"]))
        add(*unity_gain(near_singular(scale)), random.choice(FLOOR_STYLES))

for bits in range(1, 21):
    for _ in range(8):
        add(*unity_gain(random_h(bits)), random.choice(FLOOR_STYLES))

# below-floor fields hold the inverse before them, also the identity after reset
for _ in range(12):
    add(*channel(10 ** random.uniform(-2, 0.5)), "off")
    for _ in range(random.randint(1, 4)):
        add(*channel(10 ** random.uniform(-3, 0.5)), "high")
    add(*unity_gain([0] * 8), "off")
add(*channel(0.3), "high", RESET_BEFORE)
add(*channel(0.3), "off")

for _ in range(12):
    add(*channel(10 ** random.uniform(-2, 0.5)), "off", RESET_DURING)
    add(*channel(10 ** random.uniform(-2, 0.5)), random.choice(["high", "off"]))
    add(*channel(10 ** random.uniform(-2, 0.5)), random.choice(FLOOR_STYLES), RESET_BEFORE)

for _ in range(300):
    kind = random.random()
    if kind < 0.5:
        source = channel(10 ** random.uniform(-3, 0.6))
    elif kind < 0.8:
        source = raw(random.randint(0, 31))
    else:
        source = unity_gain(random_h(random.randint(1, 20)))
    add(*source, random.choice(FLOOR_STYLES))


# ---------------------------------------------------------------------------
# Back-to-back fields
# ---------------------------------------------------------------------------

def above():
    return (*channel(random.uniform(0.3, 3.0)), random.choice(["off", "exp_below"]))


def below():
    if random.random() < 0.25:
        return (*unity_gain([0] * 8), "off")
    return (*channel(10 ** random.uniform(-3, 0.5)), "high")


def close_pair(spacing, first, second):
    before = list(previous)
    leading = add(*first())
    trailing = add(*second(), follow=spacing)
    coverage[f"follow_{spacing}"] += 1
    if trailing["below"] and not leading["below"] and leading["w_new"] != before:
        coverage["follow_held_new"] += 1
    if trailing["below"] and leading["below"]:
        coverage["follow_held_both"] += 1


for spacing in CLOSE:
    for first in (above, below):
        for second in (above, below):
            for _ in range(3):
                close_pair(spacing, first, second)

# a close pair a pilot period after a field, then fields a period apart
for spacing in CLOSE:
    for far in FAR:
        add(*random.choice([above, below])())
        add(*random.choice([above, below])(), follow=far)
        close_pair(spacing, random.choice([above, below]), random.choice([above, below]))
        add(*random.choice([above, below])(), follow=far)
        add(*random.choice([above, below])(), follow=random.choice(FAR))

# reset while the second field of a pair waits, then a held field shows the identity
for spacing in (1, 2, 5):
    for _ in range(3):
        add(*above())
        add(*above(), RESET_DURING, follow=spacing)
        coverage["follow_reset_during"] += 1
        add(*below())


# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

required = ([f"gain_shift_{k}" for k in range(32)] + [f"table_{k}" for k in range(128)]
            + [f"u_{k}" for k in range(20)]
            + ["below", "above", "zero_determinant", "z_positive", "z_not_positive",
               "z_below_minus_13", "tn_saturated", "adjugate_negation_saturated",
               "h_saturated", "w_saturated", "below_by_floor", "held", "held_identity",
               "reset_during", "w_unsaturated", "follow_held_new", "follow_held_both",
               "follow_reset_during"] + [f"follow_{spacing}" for spacing in CLOSE])
missing = [name for name in required if coverage[name] == 0]
if missing:
    sys.exit(f"gen_matinv: no vector covers {', '.join(missing)}")


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

# One line of nine hexadecimal words per vector: flags, acc, GAIN_MANT, GAIN_SHIFT,
# FLOOR_MANT, FLOOR_EXP, then the expected H, effective inverse and floor flag. Flag bit 0
# resets the unit before the field, and flag bit 1 resets it while the field is in flight,
# so that no result is expected, nor one of an earlier field still in flight. Bits 4 and up,
# when not zero, start the field that many cycles after the one before it. The vector
# count comes first and last, so a cut file fails.
def pack(values, width):
    word = 0
    for e, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * e)
    return word


lines = ["// Generated by tests/unit/gen_matinv.py from the reference model. Do not edit.",
         f"{len(vectors):x}"]
for control, acc, gain_mant, gain_shift, floor_mant, floor_exp, h, w_eff, floor_flag in vectors:
    lines.append(" ".join([
        f"{control:x}",
        f"{pack(acc, 28):056x}",
        f"{gain_mant:04x}",
        f"{gain_shift:02x}",
        f"{floor_mant:04x}",
        f"{floor_exp & 0xFF:02x}",
        f"{pack(h, 20):040x}",
        f"{pack(w_eff, 14):028x}",
        f"{floor_flag:x}",
    ]))
lines.append(f"{len(vectors):x}")
TARGET.write_text("\n".join(lines) + "\n")

summary = ", ".join(f"{name} {coverage[name]}" for name in sorted(coverage) if not name[-1].isdigit())
print(f"gen_matinv: {len(vectors)} vectors, {summary}")
