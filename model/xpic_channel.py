# ===========================================================================
# xpic_channel.py : test streams through a 2x2 complex channel
# ===========================================================================

import math
import random

from xpic_model import LANES, chip, correlate, rhu, sat


def receive(H, sx, sy, rng=None, noise=0):
    x = H[0][0] * sx + H[0][1] * sy
    y = H[1][0] * sx + H[1][1] * sy
    parts = [complex(x).real, complex(x).imag, complex(y).real, complex(y).imag]
    if noise:
        parts = [part + rng.gauss(0, noise) for part in parts]
    return tuple(sat(12, round(part)) for part in parts)


def pilot(cfg, t, amplitude):
    size = 1 << cfg.code_log2
    return chip(cfg.code_x, t, size) * amplitude, chip(cfg.code_y, t, size) * amplitude


def make_stream(cfg, H, beats, amplitude, seed, superframe=None, noise=0):
    rng = random.Random(seed)
    level = amplitude / math.sqrt(2)
    stream = []
    for b in range(beats):

        # symbols since the super-frame start
        position = b * LANES if superframe is None else (b * LANES) % superframe

        # pilot fields on the grid, QPSK data elsewhere
        lanes = []
        for n in range(LANES):
            offset = position + n - cfg.first
            t = offset % cfg.period
            if offset >= 0 and t < cfg.field:
                sx, sy = pilot(cfg, t, amplitude)
            else:
                sx = complex(rng.choice((-level, level)), rng.choice((-level, level)))
                sy = complex(rng.choice((-level, level)), rng.choice((-level, level)))
            lanes.append(receive(H, sx, sy, rng, noise))
        stream.append((position == 0, lanes))
    return stream


def expected_H(cfg, H, amplitude=None):
    # Without an amplitude this is the ideal channel in Q2.17, otherwise the
    # exact estimate of one noise-free field at that amplitude.
    if amplitude is None:
        ideal = [complex(H[i][j]) * (1 << 17) for i in range(2) for j in range(2)]
        return [sat(20, round(part)) for value in ideal for part in (value.real, value.imag)]
    field = [[receive(H, *pilot(cfg, b * LANES + n, amplitude)) for n in range(LANES)]
             for b in range(cfg.field // LANES)]
    return [sat(20, rhu(a * cfg.gain_mant, cfg.gain_shift)) for a in correlate(field, cfg)]
