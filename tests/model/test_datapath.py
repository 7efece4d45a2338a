import sys

from harness import report, run_tests

import pcp_model as pcp


def ref_words(taps, sel=0, fill=0):
    refs = [fill] * 256
    for t, (h_i, h_q) in taps.items():
        refs[32 * sel + t] = (h_q & 0xF) << 4 | (h_i & 0xF)
    return refs


# nco and demodulator

def test_nco_table_points():
    cos_table, sin_table = pcp.nco_tables()
    assert (cos_table[0], sin_table[0]) == (2047, 0)
    assert (cos_table[1], sin_table[1]) == (2047, 13)
    assert (cos_table[128], sin_table[128]) == (1447, 1447)
    assert (cos_table[256], sin_table[256]) == (0, 2047)
    assert (cos_table[512], sin_table[512]) == (-2047, 0)
    assert (cos_table[768], sin_table[768]) == (0, -2047)
    # nearest entry to a rounding tie, 2.4e-4 below it
    assert cos_table[292] == -449


def test_nco_phase_index():
    assert pcp.nco(0, 0xC0000000) == (2047, 0)
    assert pcp.nco(1, 0xC0000000) == (0, -2047)
    assert pcp.nco(2, 0xC0000000) == (-2047, 0)
    assert pcp.nco(3, 0x00400000) == pcp.nco(1, 0x00C00000)
    assert pcp.nco(1, 0x003FFFFF) == (2047, 0)


def test_demodulate_floor_shift():
    m_i, m_q = pcp.demodulate([-2048, 100, -100], 0)
    assert m_i == [-32752, 1599, -1600]
    assert m_q == [0, 0, 0]
    m_i, m_q = pcp.demodulate([7, 100, -100, 100], 0x40000000)
    assert m_i == [(7 * 2047) >> 7, 0, 1599, 0]
    assert m_q == [0, -1600, 0, 1599]


# decimator

def test_cic_step_response():
    assert pcp.cic_combs([1] * 40) == [120, 456, 512, 512, 512]
    assert pcp.cic([1] * 40) == [0, 1, 1, 1, 1]
    assert pcp.cic([1000] * 32) == [234, 891, 1000, 1000]


def test_cic_dc_gain_negative():
    assert pcp.cic_combs([-1000] * 32)[2:] == [-512000, -512000]
    assert pcp.cic([-1000] * 32)[2:] == [-1000, -1000]


def test_cic_long_run_wraps_cleanly():
    # the integrators wrap many times over 2400 frames at the largest input
    y = pcp.cic([32752] * 2400)
    assert y[2:] == [32752] * 298
    y = pcp.cic([-32752] * 2400)
    assert y[2:] == [-32752] * 298


def test_cic_drops_partial_group():
    assert len(pcp.cic([1] * 23)) == 2


def test_decimate_pairs():
    assert pcp.decimate([1000] * 24, [-1000] * 24) == [(234, -234), (891, -891), (1000, -1000)]


# matched filter

def test_full_scale_product_does_not_wrap():
    y = [(-32768, -32768)] * 40
    refs = [0x0088] * 256
    cfg = pcp.Config(refs=refs, shift=10)
    assert pcp.compress(y, cfg, 0)[31] == (0, 16384)
    cfg = pcp.Config(refs=refs, shift=9)
    assert pcp.compress(y, cfg, 0)[31] == (0, 32767)
    cfg = pcp.Config(refs=refs, shift=0)
    assert pcp.compress(y, cfg, 0)[39] == (0, 32767)
    cfg = pcp.Config(refs=refs, shift=10, lanes=4)
    assert pcp.compress(y, cfg, 0)[15] == (0, 8192)
    cfg = pcp.Config(refs=refs, shift=8, lanes=4)
    assert pcp.compress(y, cfg, 0)[15] == (0, 32767)


def test_negative_saturation():
    y = [(-32768, 0)] * 32
    cfg = pcp.Config(refs=ref_words({t: (7, 0) for t in range(32)}), shift=2)
    assert pcp.compress(y, cfg, 0)[31] == (-32768, 0)


def test_complex_tap_and_nibbles():
    y = [(0, 0)] * 31 + [(5, 7)]
    refs = ref_words({31: (2, -3)})
    refs[31] |= 0xAB00
    cfg = pcp.Config(refs=refs, shift=0)
    assert pcp.compress(y, cfg, 0)[31] == (31, -1)


def test_tap_order():
    y = [(0, 0)] * 100
    y[40] = (1, 0)
    cfg = pcp.Config(refs=ref_words({5: (3, 0)}), shift=0)
    out = pcp.compress(y, cfg, 0)
    assert out[:31] == [None] * 31
    assert out[66] == (3, 0)
    assert [j for j in range(31, 100) if out[j] != (0, 0)] == [66]


def test_shift_rounding():
    cfg = pcp.Config(refs=ref_words({31: (1, 0)}), shift=1)
    samples = [(3, -3), (-1, -2), (1, 2)]
    out = [pcp.compress([(0, 0)] * 31 + [s], cfg, 0)[31] for s in samples]
    assert out == [(2, -1), (0, -1), (1, 1)]
    cfg = pcp.Config(refs=ref_words({31: (1, 0)}), shift=2)
    out = [pcp.compress([(0, 0)] * 31 + [s], cfg, 0)[31] for s in [(-2, -3), (6, 5)]]
    assert out == [(0, -1), (2, 1)]


def test_reference_select():
    refs = ref_words({31: (1, 0)}, sel=3)
    refs = [a | b for a, b in zip(refs, ref_words({31: (0, 1)}, sel=6))]
    cfg = pcp.Config(refs=refs, shift=0)
    y = [(0, 0)] * 31 + [(100, 0)]
    assert pcp.compress(y, cfg, 3)[31] == (100, 0)
    assert pcp.compress(y, cfg, 6)[31] == (0, 100)
    assert pcp.compress(y, cfg, 0)[31] == (0, 0)


def test_four_lanes_use_taps_0_to_15():
    refs = ref_words({t: (1, 0) for t in range(32)})
    cfg = pcp.Config(refs=refs, shift=0, lanes=4)
    y = [(10, 0)] * 40
    out = pcp.compress(y, cfg, 0)
    assert out[:15] == [None] * 15
    assert out[15] == (160, 0)
    cfg = pcp.Config(refs=refs, shift=0, lanes=8)
    assert pcp.compress(y, cfg, 0)[31] == (320, 0)


# gate

def test_gate_offset():
    # dc from decimated sample gate_delay + 10 on; tap 31 passes y[j] through
    cfg = pcp.Config(refs=ref_words({31: (1, 0)}), shift=0, gate_delay=40)
    start = 8 * (40 + 10)
    x = [0] * start + [1000] * (8 * 296 - start)
    line = pcp.gate_line(x, cfg, "A")
    assert len(line) == 256
    assert line[:10] == [(0, 0)] * 10
    assert line[10:14] == [(3748, 0), (14243, 0), (15992, 0), (15992, 0)]


def test_gate_codes_pick_references():
    refs = ref_words({0: (1, 0)}, sel=2)
    refs = [a | b for a, b in zip(refs, ref_words({0: (0, 1)}, sel=5))]
    cfg = pcp.Config(refs=refs, shift=0, ref_a=2, ref_b=5)
    x = [1000] * (8 * 291)
    assert pcp.gate_line(x, cfg, "A") == [(15992, 0)] * 256
    assert pcp.gate_line(x, cfg, "B") == [(0, 15992)] * 256


def test_gate_delay_range():
    pcp.Config(gate_delay=356)
    for value in (34, 357, 360):
        try:
            pcp.Config(gate_delay=value)
        except ValueError:
            continue
        raise AssertionError(f"gate_delay {value} accepted")


def test_gate_needs_frames():
    cfg = pcp.Config()
    try:
        pcp.gate_line([0] * (8 * 291 - 1), cfg, "A")
    except ValueError:
        return
    raise AssertionError("short input accepted")


def test_register_clamps():
    assert pcp.stored_gate_delay(0) == 35
    assert pcp.stored_gate_delay(34) == 35
    assert pcp.stored_gate_delay(356) == 356
    assert pcp.stored_gate_delay(357) == 356
    assert pcp.stored_gate_delay(0x1FF) == 356
    assert pcp.stored_gate_delay(0x200 | 100) == 100
    assert pcp.stored_filter(0x0F77) == 0x0A77
    assert pcp.stored_filter(0xF0388) == 0x0300


if __name__ == "__main__":
    sys.exit(report(*run_tests(globals())))
