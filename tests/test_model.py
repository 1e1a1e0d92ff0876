# ===========================================================================
# test_model.py : unit tests of the reference model
# ===========================================================================

import math
import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from xpic_channel import expected_H, make_stream, receive  # noqa: E402
from xpic_model import (IDENTITY, LANES, Config, Xpic, apply_lane, invert,  # noqa: E402
                        invert_detail, lane_terms, recip, step)

AMPLITUDE = 1024
COUPLED = [[1, 0.1], [0.1, 1]]


def inverse(H):
    det = H[0][0] * H[1][1] - H[0][1] * H[1][0]
    return [[H[1][1] / det, -H[0][1] / det], [-H[1][0] / det, H[0][0] / det]]


def as_parts(matrix, unit):
    values = [complex(matrix[i][j]) * unit for i in range(2) for j in range(2)]
    return [part for value in values for part in (value.real, value.imag)]


def channel_acc(H):
    return [round(part) for part in as_parts(H, 1 << 17)]


def worst_error(w, H):
    return max(abs(a - b) for a, b in zip(w, as_parts(inverse(H), 2048)))


def run(stream, cfg):
    block = Xpic()
    block.commit(cfg)
    for sosf, lanes in stream:
        block.beat(sosf, lanes)
    return block


def flush(block):
    block.commit(Config())
    block.beat(True, [(0, 0, 0, 0)] * LANES)


def pilot_config(field, period=1024, first=128, code_log2=4, code_y=1):
    gain = Fraction(1 << 17, field * AMPLITUDE)
    shift = 0
    while gain < 0x8000:
        gain *= 2
        shift += 1
    return Config(enable=1, first=first, period=period, field=field, code_log2=code_log2,
                  code_x=0, code_y=code_y, gain_mant=round(gain), gain_shift=shift,
                  step_recip=round((1 << 24) / period))


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------

class Registers(unittest.TestCase):

    def test_reset_values(self):
        self.assertEqual(Config().to_registers(),
                         {0x008: 0, 0x00C: 0, 0x010: 0x800, 0x014: 0x20, 0x018: 0x00010005,
                          0x01C: 0x00118000, 0x020: 0x2000, 0x024: 0})

    def test_round_trip(self):
        cfg = Config(enable=1, first=64, period=512, field=64, code_log2=4, code_x=3,
                     code_y=5, gain_mant=0xABCD, gain_shift=13, step_recip=32768,
                     floor_mant=0x8000, floor_exp=-3)
        words = cfg.to_registers()
        self.assertEqual(words[0x024], 0x00FD8000)
        self.assertEqual(Config.from_registers(words), cfg)


# ---------------------------------------------------------------------------
# Inversion
# ---------------------------------------------------------------------------

class Inversion(unittest.TestCase):

    def test_identity(self):
        h, w, below = invert(channel_acc([[1, 0], [0, 1]]), 1, 0, 0, 0, IDENTITY)
        self.assertFalse(below)
        self.assertEqual(w, IDENTITY)

        # identity channel through the stream
        cfg = pilot_config(64, period=512)
        stream = make_stream(cfg, [[1, 0], [0, 1]], 544, AMPLITUDE, seed=1)
        block = run(stream, cfg)
        self.assertEqual(len(block.fields), 4)
        self.assertEqual(len(block.out), 416)
        for field in block.fields:
            self.assertEqual(field["w_eff"], IDENTITY)
        for (lanes, _), (_, sent) in zip(block.out, stream):
            self.assertEqual(lanes, sent)

    def test_known_channel(self):
        H = [[1, 0.05 + 0.1j], [0.1, 0.9]]
        _, w, below = invert(channel_acc(H), 1, 0, 0, 0, IDENTITY)
        error = worst_error(w, H)
        print(f"\nknown channel: worst W error {error:.2f} LSB")
        self.assertFalse(below)
        self.assertLessEqual(error, 2)

    def test_recip_bound(self):
        # Both truncations and the Newton residual pull r1 down, by less than
        # r0 / 2^14 + 1 + 1 LSB, so the error lies in (-6, 0].
        worst = 0
        for q in range(32768, 65536):
            error = recip(q) - Fraction(1 << 31, q)
            self.assertTrue(-6 < error <= 0, q)
            worst = min(worst, error)
        print(f"\nrecip: worst error {float(worst):.2f} LSB")

    @unittest.expectedFailure
    def test_recip_two_lsb(self):
        for q in range(32768, 65536):
            self.assertLessEqual(abs(recip(q) - Fraction(1 << 31, q)), 2, q)


# ---------------------------------------------------------------------------
# Pilot estimate (DR-1)
# ---------------------------------------------------------------------------

class PilotEstimate(unittest.TestCase):

    def check_fields(self, cfg, H, fields):
        block = run(make_stream(cfg, H, (cfg.first + fields * cfg.period) // LANES,
                                AMPLITUDE, seed=2), cfg)
        self.assertEqual(len(block.fields), fields)
        for field in block.fields:
            self.assertEqual(field["h"], expected_H(cfg, H, AMPLITUDE))
            self.assertLessEqual(worst_error(field["w_eff"], H), 2)
        return block.fields[-1]["w_eff"]

    def cross_polar_db(self, w, H):
        # Uniform symbols are used because the leak is below one LSB, and the
        # few points of a QPSK constellation would round it away.
        rng = random.Random(3)
        worst = -math.inf
        for polarization in (0, 1):
            power = [0, 0]
            for _ in range(2000):
                symbol = complex(rng.uniform(-AMPLITUDE, AMPLITUDE),
                                 rng.uniform(-AMPLITUDE, AMPLITUDE))
                sent = (symbol, 0) if polarization == 0 else (0, symbol)
                out = apply_lane(w, receive(H, *sent))
                power[0] += out[0] ** 2 + out[1] ** 2
                power[1] += out[2] ** 2 + out[3] ** 2
            worst = max(worst, 10 * math.log10(power[1 - polarization] / power[polarization]))
        return worst

    def test_long_fields(self):
        # The bound adds the leak of a 2 LSB error in every W part, the rounding
        # of the received symbols carried through W, and the output rounding.
        rms = AMPLITUDE * math.sqrt(2 / 3)
        row = abs(inverse(COUPLED)[1][0]) + abs(inverse(COUPLED)[1][1])
        column = abs(COUPLED[0][1]) + abs(COUPLED[1][1])
        leak = 2 * math.sqrt(2) * column / 2048 * rms + (row + 1) * math.sqrt(0.5)
        bound = 20 * math.log10(leak / rms)
        for field in (64, 512):
            w = self.check_fields(pilot_config(field), COUPLED, 3)
            residual = self.cross_polar_db(w, COUPLED)
            print(f"\nL = {field}: cross-polar residual {residual:.1f} dB, bound {bound:.1f} dB")
            self.assertLess(residual, bound)
            self.assertLess(residual, -30)

    def test_field_not_power_of_two(self):
        cfg = pilot_config(48, period=512, code_log2=4, code_y=8)
        self.assertTrue(cfg.supported())
        self.assertFalse(pilot_config(48, period=512, code_log2=5, code_y=16).supported())
        self.check_fields(cfg, COUPLED, 3)


# ---------------------------------------------------------------------------
# Determinant floor
# ---------------------------------------------------------------------------

class Floor(unittest.TestCase):

    def below(self, level, floor_mant, floor_exp):
        acc = channel_acc([[level, 0], [0, level]])
        previous = [1, 2, 3, 4, 5, 6, 7, 8]
        _, w, below = invert(acc, 1, 0, floor_mant, floor_exp, previous)
        self.assertEqual(w == previous, below)
        return below

    def test_floor_tenth(self):
        floor_mant, floor_exp = round(1.6 * 0x8000), -4
        self.assertTrue(self.below(0.49, floor_mant, floor_exp))
        self.assertTrue(self.below(0.51, floor_mant, floor_exp))
        self.assertTrue(self.below(0.01, floor_mant, floor_exp))
        self.assertFalse(self.below(1.0, floor_mant, floor_exp))

    def test_floor_power_of_two(self):
        for factor, expected, exponent in ((0.999, True, -4), (1.001, False, -3)):
            level = (factor / 8) ** 0.25
            acc = channel_acc([[level, 0], [0, level]])
            self.assertEqual(invert_detail(acc, 1, 0, 0x8000, -3, IDENTITY)["X"], exponent)
            self.assertEqual(self.below(level, 0x8000, -3), expected)

    def test_zero_determinant(self):
        self.assertTrue(self.below(0.0, 0, 0))
        self.assertFalse(self.below(0.01, 0, 0))


# ---------------------------------------------------------------------------
# Snapshot table
# ---------------------------------------------------------------------------

class SnapshotTable(unittest.TestCase):

    def test_entries_by_field_count(self):
        cfg = pilot_config(32, period=256, first=0)
        beats = cfg.period // LANES
        stream = make_stream(cfg, COUPLED, 5 * beats, AMPLITUDE, seed=10)

        # Field 2 carries no signal, and FLOOR is cleared after field 3
        for b in range(2 * beats, 2 * beats + cfg.field // LANES):
            stream[b] = (stream[b][0], [(0, 0, 0, 0)] * LANES)
        block = Xpic()
        block.commit(cfg)
        for b, (sosf, lanes) in enumerate(stream):
            if b == 3 * beats + beats // 2:
                block.commit(None, clear_mask=1)
            block.beat(sosf, lanes)

        table = block.snapshot_table()
        self.assertEqual(len(block.fields), 5)
        self.assertEqual(table[0], ([0] * 8, IDENTITY, False))
        self.assertEqual([floor for _, _, floor in table], [False, False, False, True, True, False])
        self.assertEqual(table[3][1], table[2][1])
        self.assertEqual(table[3][0], [0] * 8)
        for n, field in enumerate(block.fields, 1):
            self.assertEqual(table[n][:2], (field["h"], field["w_eff"]))


# ---------------------------------------------------------------------------
# Ramp and apply
# ---------------------------------------------------------------------------

class RampApply(unittest.TestCase):

    def test_ramp_reaches_far_end(self):
        near = [2048, -100, 300, 0, -5, 7, 1900, 40]
        far = [1800, 50, -200, 9, 0, -7, 2100, -40]
        s = step(near, far, (1 << 24) // 512)
        rho = [part << 24 for part in near]
        self.assertEqual(lane_terms(rho, s, 0), near)
        for _ in range(512 // LANES):
            rho = [r + 4 * si for r, si in zip(rho, s)]
        self.assertEqual(lane_terms(rho, s, 0), far)

    def test_apply_rounding(self):
        self.assertEqual(apply_lane(IDENTITY, (5, -7, 2047, -2048)), (5, -7, 2047, -2048))
        half = [1024, 0, 0, 0, 0, 0, 1024, 0]
        self.assertEqual(apply_lane(half, (3, 5, -3, -5)), (2, 2, -2, -2))
        double = [4096, 0, 0, 0, 0, 0, 4096, 0]
        self.assertEqual(apply_lane(double, (1500, -1500, 0, 1)), (2047, -2048, 0, 2))


# ---------------------------------------------------------------------------
# Grid and configuration switch
# ---------------------------------------------------------------------------

class Grid(unittest.TestCase):

    def setUp(self):
        self.cfg = pilot_config(64, period=512, first=64)
        self.beats = self.cfg.period // LANES

    def test_agreeing_sosf(self):
        superframe = 2 * self.cfg.period
        block = run(make_stream(self.cfg, COUPLED, 5 * superframe // LANES // 2, AMPLITUDE,
                                seed=4, superframe=superframe), self.cfg)
        flush(block)
        self.assertEqual(block.sosf_beats, [0, 256, 512])
        self.assertFalse(block.segments[0]["ramped"])
        self.assertTrue(all(segment["ramped"] for segment in block.segments[1:-1]))
        self.assertEqual(len(block.out), block.count)
        self.assertEqual([b for b, (_, sosf) in enumerate(block.out) if sosf], block.sosf_beats)

    def test_disagreeing_sosf(self):
        cut = 250
        first = make_stream(self.cfg, COUPLED, cut, AMPLITUDE, seed=5)
        second = make_stream(self.cfg, [[0.9, 0.2j], [0.05, 1.1]], cut, AMPLITUDE, seed=6)
        third = make_stream(self.cfg, [[1, 0], [0, 1]], 200, AMPLITUDE, seed=7)
        stream = first[:100] + second[100:] + third
        block = run(stream, self.cfg)

        # held from the start of field 1 to the cut
        held = [segment for segment in block.segments if segment["end_beat"] == cut - 1]
        self.assertEqual(held, [{"end_beat": cut - 1, "ramped": False, "est_seq": 2,
                                 "step_recip": 0}])
        self.assertNotEqual(block.fields[0]["w_eff"], block.fields[1]["w_eff"])
        start = 16 + self.beats
        for b in range(start, cut):
            expected = [apply_lane(block.fields[1]["w_eff"], lane) for lane in stream[b][1]]
            self.assertEqual(block.out[b][0], expected)

    def test_drain(self):
        superframe = 2 * self.cfg.period
        stream = make_stream(self.cfg, COUPLED, 3 * superframe // LANES, AMPLITUDE, seed=8,
                             superframe=superframe)
        shorter = pilot_config(32, period=256, first=64)
        block = Xpic()
        block.commit(self.cfg)
        for b, (sosf, lanes) in enumerate(stream):
            if b == superframe // LANES // 2:
                block.commit(shorter)
            block.beat(sosf, lanes)

        # dropped from the second to the third super-frame start
        drained = superframe // LANES
        self.assertEqual(block.dropped, drained)
        self.assertTrue(block.status["GAP"])
        self.assertEqual(block.sosf_beats, [0, drained])
        self.assertEqual(block.count, len(stream) - drained)
        self.assertIn({"end_beat": drained - 1, "ramped": False, "est_seq": 2, "step_recip": 0},
                      block.segments)
        self.assertEqual(block.segments[-1]["step_recip"], shorter.step_recip)


# ---------------------------------------------------------------------------
# Held head and drains
# ---------------------------------------------------------------------------

class HeldHead(unittest.TestCase):

    def setUp(self):
        self.cfg = pilot_config(64, period=512, first=256)

    def test_released_at_once(self):
        stream = make_stream(self.cfg, COUPLED, 80, AMPLITUDE, seed=9)
        block = Xpic()
        block.commit(self.cfg)
        for b, (sosf, lanes) in enumerate(stream[:64]):
            block.beat(sosf, lanes)
            self.assertEqual(len(block.out), b + 1)
            self.assertEqual(block.out[b][0], lanes)

        # one held descriptor, pushed when the first field starts
        self.assertEqual(block.segments, [])
        block.beat(*stream[64])
        self.assertEqual(block.segments, [{"end_beat": 63, "ramped": False, "est_seq": 0,
                                           "step_recip": 0}])
        self.assertEqual(len(block.out), 64)

    def test_restart_head(self):
        block = run(make_stream(self.cfg, COUPLED, 100, AMPLITUDE, seed=10), self.cfg)
        self.assertEqual((len(block.fields), len(block.out)), (1, 64))
        restart = make_stream(self.cfg, [[0.9, 0.2j], [0.05, 1.1]], 30, AMPLITUDE, seed=11)
        for b, (sosf, lanes) in enumerate(restart):
            block.beat(sosf, lanes)
            self.assertEqual(len(block.out), 101 + b)

        # the cut segment and the new head both take the first field's inverse
        w = block.fields[0]["w_eff"]
        self.assertNotEqual(w, IDENTITY)
        for b, (_, lanes) in enumerate(restart):
            self.assertEqual(block.out[100 + b][0], [apply_lane(w, lane) for lane in lanes])
        self.assertEqual(block.segments[-1], {"end_beat": 99, "ramped": False, "est_seq": 1,
                                              "step_recip": 0})


class Drain(unittest.TestCase):

    def setUp(self):
        self.cfg = pilot_config(64, period=512, first=64)
        self.stream = make_stream(self.cfg, COUPLED, 1024, AMPLITUDE, seed=12)
        self.block = Xpic()
        self.block.commit(self.cfg)
        self.send(0, 300)

    def send(self, first, last, busy=False, sosf=True):
        for b in range(first, last):
            self.block.beat(sosf and b == first, self.stream[b][1], busy)

    def levels(self):
        status = self.block.status
        return status["ACTIVE"], status["PENDING"], status["GAP"]

    def test_pending_through_drain(self):
        self.block.commit(pilot_config(32, period=256, first=64))
        self.assertEqual(self.levels(), (True, True, False))

        # the in_sosf that starts the drain sets GAP, and PENDING holds until the grid starts
        count = self.block.count
        self.send(300, 400)
        self.assertEqual(self.levels(), (True, True, True))
        self.send(400, 500, busy=True)
        self.assertEqual(self.levels(), (True, True, True))
        self.assertEqual(self.block.count, count)
        self.send(500, 600)
        self.assertEqual(self.levels(), (True, False, True))
        self.assertEqual(self.block.count, count + 100)

    def test_disabled_in_drain(self):
        self.block.commit(pilot_config(32, period=256, first=64))
        self.send(300, 400)
        self.block.commit(Config())
        self.send(400, 500, busy=True)
        self.assertEqual(self.levels(), (False, False, True))
        self.assertEqual(self.block.mode, "off")

    def test_enable_behind_old_beats(self):
        self.block.commit(Config())
        self.send(300, 400)
        self.assertEqual(self.levels(), (False, False, False))

        # enabled while the ended grid's beats still leave: the switching beat is dropped too
        self.block.commit(pilot_config(32, period=256, first=64))
        count = self.block.count
        self.send(400, 401, busy=True)
        self.assertEqual(self.levels(), (True, True, True))
        self.send(401, 500, sosf=False)
        self.send(500, 600, busy=True)
        self.assertEqual(self.block.count, count)
        self.send(600, 700)
        self.assertEqual(self.levels(), (True, False, True))
        self.assertEqual(self.block.count, count + 100)

    def test_longer_grid_inside_drain(self):
        # P + L is not shorter than the draining one, an equal grid included, and the drain
        # still goes on while the buffer holds old beats
        shorter = pilot_config(32, period=256, first=64)
        self.block.commit(shorter)
        self.send(300, 400)
        for cfg in (self.cfg, shorter):
            self.block.commit(cfg)
            self.send(400, 500, busy=True)
            self.assertEqual((self.block.mode, self.block.active), ("drain", cfg))
        self.send(500, 600)
        self.assertEqual((self.block.mode, self.block.grid.period), ("run", 256))

    def test_shorter_grid_after_drain(self):
        # Once the buffer has emptied, any enabled configuration starts its grid
        shorter = pilot_config(32, period=256, first=64)
        self.block.commit(shorter)
        self.send(300, 400)
        self.block.commit(pilot_config(16, period=128, first=0, code_log2=3))
        self.send(400, 500)
        self.assertEqual((self.block.mode, self.block.grid.period), ("run", 128))


if __name__ == "__main__":
    unittest.main()
