"""Bit-exact reference model of the Lomond-PCP datapath and output frame."""

import math
from dataclasses import dataclass, field

FRAMES_PER_SAMPLE = 8
GATE_SAMPLES = 256
CIC_BITS = 25
ATAN = [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5) for i in range(14)]
CORDIC_SEED = 9949
ROTATION_ONE = 16384


def sat16(value):
    return max(-32768, min(32767, value))


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed_nibble(value):
    return wrap_signed(value & 0xF, 4)


@dataclass
class Config:
    """Register values sampled at an accepted code A strobe.

    refs holds the 256 reference store words. gate_delay and shift are the
    stored values, after the clamping that a register write applies.
    """

    elem_en: int = 0xFF
    gate_delay: int = 35
    nco_freq: int = 0
    ref_a: int = 0
    ref_b: int = 1
    shift: int = 0
    lanes: int = 8
    refs: list = field(default_factory=lambda: [0] * 256)

    def __post_init__(self):
        if self.lanes not in (4, 8):
            raise ValueError("lanes must be 4 or 8")
        if not 35 <= self.gate_delay <= 356:
            raise ValueError("gate_delay must lie in 35 to 356")
        if not 0 <= self.shift <= 10:
            raise ValueError("shift must lie in 0 to 10")
        if len(self.refs) != 256:
            raise ValueError("refs must hold 256 words")

    @property
    def taps(self):
        return 4 * self.lanes

    def enabled(self):
        return [e for e in range(8) if self.elem_en >> e & 1]


def stored_gate_delay(data):
    return max(35, min(356, data & 0x1FF))


def stored_filter(data):
    ref_a = data & 0x7
    ref_b = data >> 4 & 0x7
    shift = min(10, data >> 8 & 0xF)
    return ref_a | ref_b << 4 | shift << 8


# demodulator

def nco_tables():
    cos_table = []
    sin_table = []
    for p in range(1024):
        angle = 2 * math.pi * p / 1024
        cos_table.append(math.floor(2047 * math.cos(angle) + 0.5))
        sin_table.append(math.floor(2047 * math.sin(angle) + 0.5))
    return cos_table, sin_table


_COS, _SIN = nco_tables()


def nco(k, nco_freq):
    p = (k * nco_freq) % (1 << 32) >> 22
    return _COS[p], _SIN[p]


def demodulate(x, nco_freq):
    """x[k] for frames k = 0, 1, ... from the marked frame."""
    m_i = []
    m_q = []
    for k, sample in enumerate(x):
        c, s = nco(k, nco_freq)
        m_i.append((sample * c) >> 7)
        m_q.append((sample * -s) >> 7)
    return m_i, m_q


# decimator

def cic_combs(m):
    """Signed 25-bit c3[j] for every complete group of eight frames."""
    mask = (1 << CIC_BITS) - 1
    i1 = i2 = i3 = 0
    d_old = c1_old = c2_old = 0
    out = []
    for k in range(len(m) // FRAMES_PER_SAMPLE * FRAMES_PER_SAMPLE):
        i1 = (i1 + m[k]) & mask
        i2 = (i2 + i1) & mask
        i3 = (i3 + i2) & mask
        if k % FRAMES_PER_SAMPLE != FRAMES_PER_SAMPLE - 1:
            continue
        d = i3
        c1 = (d - d_old) & mask
        c2 = (c1 - c1_old) & mask
        c3 = (c2 - c2_old) & mask
        d_old, c1_old, c2_old = d, c1, c2
        out.append(wrap_signed(c3, CIC_BITS))
    return out


def cic(m):
    return [sat16((c3 + 256) >> 9) for c3 in cic_combs(m)]


def decimate(m_i, m_q):
    return list(zip(cic(m_i), cic(m_q)))


# matched filter

def reference_taps(refs, sel, taps):
    words = refs[32 * sel:32 * sel + taps]
    return [(signed_nibble(w), signed_nibble(w >> 4)) for w in words]


def round_shift(acc, shift):
    rounding = 1 << (shift - 1) if shift > 0 else 0
    return sat16((acc + rounding) >> shift)


def compressed_sample(y, j, taps, shift):
    t_count = len(taps)
    acc_i = 0
    acc_q = 0
    for t, (h_i, h_q) in enumerate(taps):
        y_i, y_q = y[j - t_count + 1 + t]
        acc_i += y_i * h_i - y_q * h_q
        acc_q += y_i * h_q + y_q * h_i
    return round_shift(acc_i, shift), round_shift(acc_q, shift)


def compress(y, cfg, ref_sel):
    """Returns a list indexed by j. Entries j < T-1 are None."""
    taps = reference_taps(cfg.refs, ref_sel, cfg.taps)
    out = [None] * min(len(y), cfg.taps - 1)
    for j in range(cfg.taps - 1, len(y)):
        out.append(compressed_sample(y, j, taps, cfg.shift))
    return out


def gate_line(x_frames, cfg, code):
    """code is 'A' or 'B'. Needs frames 0 to 8 x (gate_delay + 256) - 1."""
    needed = FRAMES_PER_SAMPLE * (cfg.gate_delay + GATE_SAMPLES)
    if len(x_frames) < needed:
        raise ValueError(f"gate needs {needed} frames, got {len(x_frames)}")
    ref_sel = {"A": cfg.ref_a, "B": cfg.ref_b}[code]
    m_i, m_q = demodulate(x_frames[:needed], cfg.nco_freq)
    y = decimate(m_i, m_q)
    taps = reference_taps(cfg.refs, ref_sel, cfg.taps)
    return [compressed_sample(y, cfg.gate_delay + n, taps, cfg.shift) for n in range(GATE_SAMPLES)]


# phase estimate

def cross_product(lines_a, lines_b, elem_en):
    c_i = 0
    c_q = 0
    for e in range(8):
        if not elem_en >> e & 1:
            continue
        for (a_i, a_q), (b_i, b_q) in zip(lines_a[e], lines_b[e], strict=True):
            c_i += a_i * b_i + a_q * b_q
            c_q += a_q * b_i - a_i * b_q
    return c_i, c_q


def shift_right(value, s):
    return value >> s if s >= 0 else value << -s


def cordic_scale(c_i, c_q):
    """Returns (s, CI >>> s, CQ >>> s) for the one s, negative for a weak
    cross product, that puts both parts in 23 signed bits and at least one
    outside 22 signed bits.
    """
    if c_i == 0 and c_q == 0:
        raise ValueError("a zero cross product has no scale")
    outer = 1 << 22
    inner = 1 << 21

    def normalized(s):
        parts = (shift_right(c_i, s), shift_right(c_q, s))
        return all(-outer <= p < outer for p in parts) and any(not -inner <= p < inner for p in parts)

    top = max(abs(c_i), abs(c_q)).bit_length()
    (s,) = [s for s in range(-22, top + 1) if normalized(s)]
    return s, shift_right(c_i, s), shift_right(c_q, s)


def cordic(c_i, c_q):
    """Returns (phase, rc, rs)."""
    if c_i == 0 and c_q == 0:
        return 0, ROTATION_ONE, 0

    _, x, y = cordic_scale(c_i, c_q)

    if x < 0:
        x, y, z, flip = -x, -y, 32768, 1
    else:
        z, flip = 0, 0

    directions = []
    for i in range(14):
        if y >= 0:
            directions.append(1)
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            directions.append(-1)
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    phase = z % 65536

    u, v = CORDIC_SEED, 0
    for i, d in enumerate(directions):
        if d == 1:
            u, v = u - (v >> i), v + (u >> i)
        else:
            u, v = u + (v >> i), v - (u >> i)
    if flip:
        u, v = -u, -v
    return phase, u, v


def phase_estimate(lines_a, lines_b, elem_en):
    """Returns (phase, rc, rs, CI, CQ)."""
    c_i, c_q = cross_product(lines_a, lines_b, elem_en)
    phase, rc, rs = cordic(c_i, c_q)
    return phase, rc, rs, c_i, c_q


# combined sample

def combine_sample(a, b, rc, rs):
    a_i, a_q = a
    b_i, b_q = b
    br_i = (b_i * rc - b_q * rs) >> 14
    br_q = (b_i * rs + b_q * rc) >> 14
    return sat16((a_i + br_i) >> 1), sat16((a_q + br_q) >> 1)


def combine(lines_a, lines_b, rc, rs, elem_en):
    out = {}
    for e in range(8):
        if elem_en >> e & 1:
            out[e] = [combine_sample(a, b, rc, rs) for a, b in zip(lines_a[e], lines_b[e], strict=True)]
    return out


# output frame

def sample_value(o_i, o_q):
    return (o_q & 0xFFFF) << 16 | (o_i & 0xFFFF)


def frame_words(element_count):
    return -(-GATE_SAMPLES * element_count * 32 // 12)


def pack_frame(combined, elem_en):
    enabled = [e for e in range(8) if elem_en >> e & 1]
    words = []
    buffer = 0
    bits = 0
    for n in range(GATE_SAMPLES):
        for e in enabled:
            buffer |= sample_value(*combined[e][n]) << bits
            bits += 32
            while bits >= 12:
                words.append(buffer & 0xFFF)
                buffer >>= 12
                bits -= 12
    if bits:
        words.append(buffer & 0xFFF)
    return words


def pair_frame(xa, xb, cfg):
    """xa[e][k] is element e's sample in frame k of the A firing, xb likewise for B."""
    lines_a = {}
    lines_b = {}
    for e in cfg.enabled():
        lines_a[e] = gate_line(xa[e], cfg, "A")
        lines_b[e] = gate_line(xb[e], cfg, "B")
    phase, rc, rs, _, _ = phase_estimate(lines_a, lines_b, cfg.elem_en)
    combined = combine(lines_a, lines_b, rc, rs, cfg.elem_en)
    return pack_frame(combined, cfg.elem_en), phase
