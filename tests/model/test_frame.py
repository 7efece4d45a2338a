import sys

from harness import report, run_tests

import pcp_model as pcp


def unpack(words, count):
    stream = 0
    for w, word in enumerate(words):
        assert 0 <= word < 4096
        stream |= word << (12 * w)
    values = []
    for i in range(count):
        value = stream >> (32 * i) & 0xFFFFFFFF
        o_i = pcp.wrap_signed(value & 0xFFFF, 16)
        o_q = pcp.wrap_signed(value >> 16, 16)
        values.append((o_i, o_q))
    assert stream >> (32 * count) == 0
    return values


def test_word_counts():
    assert pcp.frame_words(8) == 5462
    assert pcp.frame_words(4) == 2731
    assert pcp.frame_words(1) == 683
    combined = {e: [(0, 0)] * 256 for e in range(8)}
    assert len(pcp.pack_frame(combined, 0xFF)) == 5462
    assert len(pcp.pack_frame(combined, 0xF0)) == 2731


def test_known_value_bits():
    # 0xFFFE1234 repeated: three values fill eight words
    combined = {0: [(0x1234, -2)] * 256}
    words = pcp.pack_frame(combined, 0x01)
    assert words[:8] == [0x234, 0xFE1, 0x4FF, 0x123, 0xFFE, 0x34F, 0xE12, 0xFFF]
    assert words[8:16] == words[:8]
    assert len(words) == 683
    assert words[-1] == 0x0FF


def test_element_order():
    combined = {1: [(n, 1) for n in range(256)], 7: [(-n, 7) for n in range(256)]}
    words = pcp.pack_frame(combined, 0x82)
    assert len(words) == 1366
    expected = []
    for n in range(256):
        expected += [(n, 1), (-n, 7)]
    assert unpack(words, 512) == expected


def test_negative_limits_pack():
    combined = {3: [(-32768, 32767)] * 256}
    words = pcp.pack_frame(combined, 0x08)
    assert words[:3] == [0x000, 0xFF8, 0x07F]
    assert unpack(words, 256)[255] == (-32768, 32767)


def dc_pair(level_a, level_b, elem_en):
    refs = [0] * 256
    refs[31] = 0x01
    cfg = pcp.Config(refs=refs, shift=0, elem_en=elem_en, ref_b=0)
    frames = 8 * (35 + 256)
    xa = {e: [level_a] * frames for e in range(8)}
    xb = {e: [level_b] * frames for e in range(8)}
    return xa, xb, cfg


def test_pair_in_phase():
    xa, xb, cfg = dc_pair(1000, 1000, 0xFF)
    words, phase = pcp.pair_frame(xa, xb, cfg)
    assert len(words) == 5462
    assert phase in (65534, 65535, 0, 1, 2)
    for o_i, o_q in unpack(words, 2048):
        assert 15990 <= o_i <= 15992 and -2 <= o_q <= 2


def test_pair_rotation_cancels_sign():
    # B at the opposite sign is a half turn, and the rotation brings it back onto A
    xa, xb, cfg = dc_pair(1000, -1000, 0x0F)
    words, phase = pcp.pair_frame(xa, xb, cfg)
    assert len(words) == 2731
    assert abs(phase - 32768) <= 2
    for o_i, o_q in unpack(words, 1024):
        assert 15990 <= o_i <= 15993 and -2 <= o_q <= 2


def test_pair_matches_stages():
    xa, xb, cfg = dc_pair(700, -300, 0x5A)
    for e in range(8):
        xb[e] = [(k * 37 + e * 101) % 4096 - 2048 for k in range(len(xb[e]))]
    cfg.nco_freq = 0x1357_9BDF
    words, phase = pcp.pair_frame(xa, xb, cfg)
    lines_a = {e: pcp.gate_line(xa[e], cfg, "A") for e in (1, 3, 4, 6)}
    lines_b = {e: pcp.gate_line(xb[e], cfg, "B") for e in (1, 3, 4, 6)}
    estimate = pcp.phase_estimate(lines_a, lines_b, 0x5A)
    assert phase == estimate[0]
    combined = pcp.combine(lines_a, lines_b, estimate[1], estimate[2], 0x5A)
    assert words == pcp.pack_frame(combined, 0x5A)


def test_pair_zero_input():
    xa, xb, cfg = dc_pair(0, 0, 0xFF)
    words, phase = pcp.pair_frame(xa, xb, cfg)
    assert phase == 0
    assert words == [0] * 5462


if __name__ == "__main__":
    sys.exit(report(*run_tests(globals())))
