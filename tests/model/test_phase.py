import sys

from harness import report, run_tests

import pcp_model as pcp


def phase_error(phase, expected):
    return (phase - expected + 32768) % 65536 - 32768


def test_atan_table():
    assert pcp.ATAN == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def test_zero_cross_product():
    assert pcp.cordic(0, 0) == (0, 16384, 0)


def test_scale_boundaries():
    assert pcp.cordic_scale(4194303, -4194304) == (0, 4194303, -4194304)
    assert pcp.cordic_scale(4194304, 0) == (1, 2097152, 0)
    assert pcp.cordic_scale(-4194305, 0) == (1, -2097153, 0)
    assert pcp.cordic_scale(3, -(1 << 40)) == (18, 0, -4194304)


def test_scale_upward_boundaries():
    assert pcp.cordic_scale(1 << 21, 0) == (0, 1 << 21, 0)
    assert pcp.cordic_scale((1 << 21) - 1, 0) == (-1, (1 << 22) - 2, 0)
    assert pcp.cordic_scale(-(1 << 21), 0) == (-1, -(1 << 22), 0)
    assert pcp.cordic_scale(-(1 << 21) - 1, 0) == (0, -(1 << 21) - 1, 0)
    assert pcp.cordic_scale(1 << 22, 0) == (1, 1 << 21, 0)
    # both parts inside 22 bits, so the pair moves up together
    assert pcp.cordic_scale((1 << 21) - 1, -(1 << 21)) == (-1, (1 << 22) - 2, -(1 << 22))
    assert pcp.cordic_scale(0, (1 << 20) + 1) == (-1, 0, (1 << 21) + 2)
    assert pcp.cordic_scale(1, 0) == (-21, 1 << 21, 0)
    assert pcp.cordic_scale(0, -1) == (-22, 0, -(1 << 22))
    assert pcp.cordic_scale(16, -3) == (-17, 1 << 21, -3 << 17)


def test_small_vector_hand_trace():
    # 16 scales by s = -17 to x = 2^21; d = +1, -1, -1, -1, +1, -1, +1, +1, -1, -1, -1, -1, +1, +1
    z = 8192 - 4836 - 2555 - 1297 + 651 - 326 + 163 + 81 - 41 - 20 - 10 - 5 + 3 + 1
    assert z == 1
    # u, v = 16321, -775 after i = 3, then -775 >>> 4 = -49 and -266 >>> 6 = -5
    assert pcp.cordic(16, 0) == (1, 16383, 4)


def test_weak_cross_product_keeps_phase():
    # 3 + 4j is 0.9273 rad, 9671.3 units
    phase, rc, rs = pcp.cordic(3, 4)
    assert abs(phase_error(phase, 9671)) <= 2, phase
    assert abs(rc - 9830) <= 6 and abs(rs - 13107) <= 6, (rc, rs)
    phase, rc, rs = pcp.cordic(-1, 1)
    assert abs(phase_error(phase, 24576)) <= 2, phase
    assert abs(rc + 11585) <= 6 and abs(rs - 11585) <= 6, (rc, rs)


def test_zero_has_no_scale():
    try:
        pcp.cordic_scale(0, 0)
    except ValueError:
        return
    raise AssertionError("zero cross product scaled")


def test_quadrants():
    cases = [
        ((1 << 40, 0), 0, 16384, 0),
        ((0, 1 << 30), 16384, 0, 16384),
        ((-(1 << 30), 0), 32768, -16384, 0),
        ((0, -(1 << 30)), 49152, 0, -16384),
        ((1 << 30, 1 << 30), 8192, 11585, 11585),
        ((-(1 << 30), -(1 << 30)), 40960, -11585, -11585),
    ]
    for cross, phase, rc, rs in cases:
        got_phase, got_rc, got_rs = pcp.cordic(*cross)
        assert abs(phase_error(got_phase, phase)) <= 2, (cross, got_phase)
        assert abs(got_rc - rc) <= 6 and abs(got_rs - rs) <= 6, (cross, got_rc, got_rs)


def test_flip_starts_at_half_turn():
    assert pcp.cordic(-(1 << 30), 0) == (32769, -16383, -4)
    assert pcp.cordic(-4194304, 0) == (32769, -16383, -4)


def test_cross_product_sums():
    lines_a = {0: [(3, 4)] * 256, 1: [(1, 0)] * 256, 2: [(100, 100)] * 256}
    lines_b = {0: [(2, -1)] * 256, 1: [(0, 1)] * 256, 2: [(7, 7)] * 256}
    # (3 + 4j)(2 + 1j) = 2 + 11j and (1)(-1j) = -1j per sample
    assert pcp.cross_product(lines_a, lines_b, 0b011) == (512, 2560)
    assert pcp.cross_product(lines_a, lines_b, 0b001) == (512, 2816)


def test_combine_saturates_not_wraps():
    a = (32767, 0)
    b = (32767, -32767)
    assert pcp.combine_sample(a, b, 11585, 11585) == (32767, 0)
    assert pcp.combine_sample((-32768, 0), (-32768, 32767), 11585, 11585) == (-32768, -1)


def test_combine_after_45_degree_estimate():
    lines_a = {0: [(32767, 0)] * 256}
    lines_b = {0: [(32767, -32767)] * 256}
    phase, rc, rs, c_i, c_q = pcp.phase_estimate(lines_a, lines_b, 0x01)
    assert c_i == c_q == 256 * 32767 * 32767
    assert abs(phase_error(phase, 8192)) <= 2
    assert (rc, rs) == (11586, 11585)
    # BrI = 32767 x 23171 >>> 14 = 46340, BrQ = -32767 >>> 14 = -2
    assert pcp.combine(lines_a, lines_b, rc, rs, 0x01)[0] == [(32767, -1)] * 256


def test_combine_floor_shifts():
    assert pcp.combine_sample((-3, 0), (0, 0), 16384, 0) == (-2, 0)
    assert pcp.combine_sample((0, 0), (-1, 0), 16383, 0) == (-1, 0)
    assert pcp.combine_sample((1, 1), (1, 0), 16384, 0) == (1, 0)


def test_combine_only_enabled():
    lines = {e: [(e, 0)] * 256 for e in range(8)}
    out = pcp.combine(lines, lines, 16384, 0, 0b10100000)
    assert sorted(out) == [5, 7]
    assert out[7][0] == (7, 0)


if __name__ == "__main__":
    sys.exit(report(*run_tests(globals())))
