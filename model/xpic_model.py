# ===========================================================================
# xpic_model.py : bit-exact reference model of the canceller
# ===========================================================================

from dataclasses import dataclass, replace

LANES = 4
IDENTITY = [2048, 0, 0, 0, 0, 0, 2048, 0]
STICKY = ("FLOOR", "GAP", "DISCARD", "OVERRUN")


# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def sat(n, x):
    top = (1 << (n - 1)) - 1
    return max(-top - 1, min(top, x))


def rhu(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def rne(x, k):
    if k == 0:
        return x
    quotient = x >> k
    rest = x - (quotient << k)
    half = 1 << (k - 1)
    if rest > half or (rest == half and quotient & 1):
        quotient += 1
    return quotient


def rsb(n, x):
    magnitude = x if x >= 0 else ~x
    return min(n - 1, max(0, n - 1 - magnitude.bit_length()))


def scale(x, shift):
    return x << shift if shift >= 0 else x >> -shift


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

@dataclass
class Config:
    enable: int = 0
    first: int = 0
    period: int = 2048
    field: int = 32
    code_log2: int = 5
    code_x: int = 0
    code_y: int = 1
    gain_mant: int = 0x8000
    gain_shift: int = 17
    step_recip: int = 0x2000
    floor_mant: int = 0
    floor_exp: int = 0

    @classmethod
    def from_registers(cls, registers):
        word = cls().to_registers()
        word.update(registers)
        floor_exp = (word[0x024] >> 16) & 0xFF
        return cls(
            enable=word[0x008] & 1,
            first=word[0x00C] & 0x7FF,
            period=word[0x010] & 0xFFF,
            field=word[0x014] & 0x3FF,
            code_log2=word[0x018] & 0xF,
            code_x=(word[0x018] >> 8) & 0xFF,
            code_y=(word[0x018] >> 16) & 0xFF,
            gain_mant=word[0x01C] & 0xFFFF,
            gain_shift=(word[0x01C] >> 16) & 0x1F,
            step_recip=word[0x020] & 0xFFFFFF,
            floor_mant=word[0x024] & 0xFFFF,
            floor_exp=floor_exp - 256 if floor_exp & 0x80 else floor_exp,
        )

    def to_registers(self):
        return {
            0x008: self.enable & 1,
            0x00C: self.first & 0x7FF,
            0x010: self.period & 0xFFF,
            0x014: self.field & 0x3FF,
            0x018: (self.code_log2 & 0xF) | (self.code_x & 0xFF) << 8 | (self.code_y & 0xFF) << 16,
            0x01C: (self.gain_mant & 0xFFFF) | (self.gain_shift & 0x1F) << 16,
            0x020: self.step_recip & 0xFFFFFF,
            0x024: (self.floor_mant & 0xFFFF) | (self.floor_exp & 0xFF) << 16,
        }

    def grid(self):
        return (self.first, self.period, self.field, self.code_log2, self.code_x, self.code_y)

    def supported(self):
        size = 1 << self.code_log2
        multiples = all(value % LANES == 0 for value in (self.first, self.period, self.field))
        return (multiples
                and 1 <= self.code_log2 <= 8
                and self.code_x < size and self.code_y < size and self.code_x != self.code_y
                and 128 <= self.period <= 2048
                and size <= self.field <= min(512, self.period // 2)
                and self.field % size == 0
                and 0 <= self.first < self.period)


# ---------------------------------------------------------------------------
# Pilot codes and correlation
# ---------------------------------------------------------------------------

def chip(code, t, size):
    return -1 if bin(code & (t % size)).count("1") & 1 else 1


def correlate(field_beats, cfg):
    size = 1 << cfg.code_log2
    acc = [0] * 8
    for b, beat in enumerate(field_beats):
        sums = [0] * 8
        for n, (x_i, x_q, y_i, y_q) in enumerate(beat):
            t = b * LANES + n
            cx = chip(cfg.code_x, t, size)
            cy = chip(cfg.code_y, t, size)
            terms = (cx * x_i, cx * x_q, cy * x_i, cy * x_q, cx * y_i, cx * y_q, cy * y_i, cy * y_q)
            sums = [total + term for total, term in zip(sums, terms)]
        acc = sums if b == 0 else [sat(28, a + s) for a, s in zip(acc, sums)]
    return acc


# ---------------------------------------------------------------------------
# Reciprocal
# ---------------------------------------------------------------------------

RECIP_TABLE = [min(65535, ((1 << 32) + divisor) // (2 * divisor))
               for divisor in (32768 + 256 * i + 128 for i in range(128))]


def recip(q):
    r0 = RECIP_TABLE[(q >> 8) & 0x7F]
    product = q * r0
    d = ((1 << 32) - product) >> 17
    return min(65535, (r0 * d) >> 14)


# ---------------------------------------------------------------------------
# Estimate gain and matrix inversion
# ---------------------------------------------------------------------------

def cmul(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


def invert_detail(acc, gain_mant, gain_shift, floor_mant, floor_exp, prev_w):
    h = [sat(20, rhu(part * gain_mant, gain_shift)) for part in acc]

    # normalize estimate
    u = min(19, min(rsb(20, part) for part in h))
    m = [scale(part, u - 4) for part in h]

    # determinant
    first = cmul(m[0], m[1], m[6], m[7])
    second = cmul(m[2], m[3], m[4], m[5])
    d = [first[0] - second[0], first[1] - second[1]]

    # normalize determinant
    v = min(32, rsb(33, d[0]), rsb(33, d[1]))
    dn = [scale(part, v - 17) for part in d]

    # magnitude and exponent
    magnitude = dn[0] * dn[0] + dn[1] * dn[1]
    w = 32 - magnitude.bit_length()
    q = (magnitude << w) >> 16
    exponent = 13 - w - 2 * v - 4 * u

    # floor
    below = magnitude == 0 or (floor_mant != 0 and (
        exponent < floor_exp or (exponent == floor_exp and q < floor_mant)))

    # reciprocal
    r0 = RECIP_TABLE[(q >> 8) & 0x7F]
    r1 = recip(q)

    # scaled adjugate
    adjugate = [m[6], m[7], sat(16, -m[2]), sat(16, -m[3]),
                sat(16, -m[4]), sat(16, -m[5]), m[0], m[1]]
    t = []
    for e in range(0, 8, 2):
        a_re, a_im = adjugate[e], adjugate[e + 1]
        t += [a_re * dn[0] + a_im * dn[1], a_im * dn[0] - a_re * dn[1]]

    # A part of T reaches +2^31 only when an adjugate entry and Dn are both
    # -32768 - 32768j, so Tn saturates there instead of changing sign.
    tn = [sat(16, part >> 16) for part in t]
    p = [part * r1 for part in tn]

    # scale
    z = 24 - u - v - w
    if z > 0:
        w_new = [sat(14, rhu(part, z)) for part in p]
    else:
        w_new = [sat(14, part << -z) for part in p]

    return {
        "h": h, "u": u, "M": m, "D": d, "v": v, "Dn": dn, "Q": magnitude, "w": w, "q": q,
        "X": exponent, "below": below, "r0": r0, "r1": r1, "T": t, "Tn": tn, "P": p,
        "z": z, "w_new": w_new, "w_eff": list(prev_w) if below else w_new,
    }


def invert(acc, gain_mant, gain_shift, floor_mant, floor_exp, prev_w):
    detail = invert_detail(acc, gain_mant, gain_shift, floor_mant, floor_exp, prev_w)
    return detail["h"], detail["w_eff"], detail["below"]


# ---------------------------------------------------------------------------
# Ramp and apply
# ---------------------------------------------------------------------------

def step(wa, wb, step_recip):
    return [(b - a) * step_recip for a, b in zip(wa, wb)]


def lane_terms(rho, s, lane):
    return [sat(14, rhu(sat(42, r + lane * si), 24)) for r, si in zip(rho, s)]


def apply_lane(w, lane):
    x_i, x_q, y_i, y_q = lane
    out = []
    for row in (0, 4):
        re = w[row] * x_i - w[row + 1] * x_q + w[row + 2] * y_i - w[row + 3] * y_q
        im = w[row] * x_q + w[row + 1] * x_i + w[row + 2] * y_q + w[row + 3] * y_i
        out += [sat(12, rne(re, 11)), sat(12, rne(im, 11))]
    return tuple(out)


# ---------------------------------------------------------------------------
# Stream model
# ---------------------------------------------------------------------------

class Xpic:

    def __init__(self):
        self.reset()

    def reset(self):
        self.active = Config()
        self.waiting = None
        self.mode = "off"
        self.count = 0
        self.history = [list(IDENTITY)]
        self.undecided = []
        self.pushed = 0
        self.out = []
        self.segments = []
        self.sosf_beats = []
        self.fields = []
        self.dropped = 0
        self.status = {name: False for name in STICKY + ("ACTIVE", "PENDING")}
        self.grid = None
        self.anchor = 0
        self.field_start = None
        self.previous_params = None
        self.field_beats = []

    # Commit and fabric reset

    def commit(self, cfg, clear_mask=0):
        for bit, name in enumerate(STICKY):
            if clear_mask >> bit & 1:
                self.status[name] = False
        if cfg is not None:
            self.waiting = replace(cfg)
        self._levels()

    def fabric_reset(self):
        if self.waiting is not None:
            self.waiting = None
            self.status["DISCARD"] = True
        self._levels()

    def _levels(self):
        self.status["ACTIVE"] = bool(self.active.enable)
        self.status["PENDING"] = self.waiting is not None or self.mode == "drain"

    # Snapshot values by field count

    # Entry n holds EST_H, the effective INV_W and the sticky FLOOR bit as
    # field n left them, and entry 0 those of rst_n. A FLOOR clear after
    # field n is not in the table.
    def snapshot_table(self):
        table = [([0] * 8, list(IDENTITY), False)]
        table += [(field["h"], field["w_eff"], field["floor"]) for field in self.fields]
        return table

    # Input beat

    # The model does not track the buffer. Outside a running grid, busy tells
    # it that the buffer still holds beats of an ended grid at this in_sosf.
    def beat(self, sosf, lanes, busy=False):
        if sosf:
            self._switch(busy)
        if self.mode != "run":
            self.dropped += 1
            if self.active.enable:
                self.status["GAP"] = True
            return
        self._accept(sosf, list(lanes))

    def _agrees(self):
        return (self.count - self.anchor) % (self.grid.period // LANES) == 0

    def _switch(self, busy):
        if self.waiting is None:
            if self.mode == "drain" and not busy:
                self._start()
            elif self.mode == "run" and not self._agrees():
                self._cut()
                self._start()
            return

        old, new = self.active, self.waiting
        self.active, self.waiting = new, None

        # Outside a running grid an enabled configuration starts one only with
        # the buffer empty, and drains first otherwise. In a running grid P + L
        # is compared with the active one.
        if not new.enable:
            self._cut()
            self.mode = "off"
        elif self.mode != "run":
            if busy:
                self.mode = "drain"
            else:
                self._start()
        elif new.grid() == old.grid() and self._agrees():
            pass
        elif new.period + new.field >= old.period + old.field:
            self._cut()
            self._start()
        else:
            self._cut()
            self.mode = "drain"
        self._levels()

    def _start(self):
        self.mode = "run"
        self._levels()
        self.grid = replace(self.active)
        self.anchor = self.count
        self.field_start = None
        self.previous_params = None
        self.field_beats = []

    def _cut(self):
        if self.pushed < self.count:
            self._push(self.count - 1, False, 0)

    def _accept(self, sosf, lanes):
        index = self.count
        self.count += 1
        if sosf:
            self.sosf_beats.append(index % 4096)

        # The head of a grid, up to its first field start, leaves at once.
        # No field completes inside it, so its inverse is already known.
        offset = index - self.anchor - self.grid.first // LANES
        if offset < 0:
            self._release([(index, sosf, lanes)], False, self.history[-1], None, 0)
            return
        self.undecided.append((index, sosf, lanes))
        m, phase = divmod(offset, self.grid.period // LANES)
        length = self.grid.field // LANES
        if phase >= length:
            return

        # field start
        if phase == 0:
            if m == 0 and self.pushed < index:
                self._push(index - 1, False, 0)
            self.field_start = (index, replace(self.active))
            self.field_beats = []
        self.field_beats.append(lanes)

        # field end
        if phase == length - 1:
            self._complete()

    def _complete(self):
        start, params = self.field_start
        acc = correlate(self.field_beats, self.grid)
        h, w_eff, below = invert(acc, params.gain_mant, params.gain_shift,
                                 params.floor_mant, params.floor_exp, self.history[-1])
        if below:
            self.status["FLOOR"] = True
        self.fields.append({"h": h, "w_eff": w_eff, "below": below,
                            "floor": self.status["FLOOR"]})
        self.history.append(w_eff)

        # ramped segment of the previous field
        if self.previous_params is not None:
            self._push(start - 1, True, self.previous_params.step_recip)
        self.previous_params = params

    def _push(self, end, ramped, step_recip):
        count = sum(1 for beat in self.undecided if beat[0] <= end)
        beats = self.undecided[:count]
        del self.undecided[:count]
        self.pushed = end + 1

        seq = len(self.history) - 1
        self.segments.append({"end_beat": end % 4096, "ramped": ramped,
                              "est_seq": seq % 256, "step_recip": step_recip})
        self._release(beats, ramped, self.history[seq], self.history[seq - 1], step_recip)

    def _release(self, beats, ramped, far, near, step_recip):
        if ramped:
            s = step(near, far, step_recip)
        else:
            near = far
            s = [0] * 8
        rho = [part << 24 for part in near]
        for _, sosf, lanes in beats:
            released = [apply_lane(lane_terms(rho, s, n), lane) for n, lane in enumerate(lanes)]
            self.out.append((released, sosf))
            rho = [sat(42, r + 4 * si) for r, si in zip(rho, s)]
