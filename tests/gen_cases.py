#!/usr/bin/env python3
"""Writes the testbench's configurations and expected frames to tests/cases/."""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import pcp_model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
COMMAND = "python3 tests/gen_cases.py"

# converter signal
# The bench fires so that every marked frame of a pair that yields a frame is a
# multiple of PERIOD, so that one expected frame serves every pair of a case.
PERIOD = 2500
CARRIER = [1024, 316, -828, -828, 316]
ECHOES = [(420, 1900), (760, -1200), (1180, 1700), (1650, 900), (2050, -1400)]
ECHO_WIDTH = 32
STEER = 5
FULL_SCALE = [-2048, -2048, 2047, 2047]

MODE_ECHO = 0
MODE_FULL_SCALE = 1


def noise(channel, phase):
    h = (phase * 1103515245 + channel * 2654435761 + 12345) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 2246822519) & 0xFFFFFFFF
    h ^= h >> 13
    return (h >> 20) % 97 - 48


def sample(mode, channel, frame):
    """Converter sample of a channel in an absolute frame, as the bench drives it."""
    if mode == MODE_FULL_SCALE:
        return FULL_SCALE[frame % 4]
    phase = frame % PERIOD
    value = noise(channel, phase)
    gain = 16 - channel
    for center, amplitude in ECHOES:
        distance = abs(phase - center - STEER * channel)
        if distance >= ECHO_WIDTH:
            continue
        envelope = (abs(amplitude) * gain >> 4) * (ECHO_WIDTH - distance) >> 5
        echo = envelope * CARRIER[phase % 5] >> 10
        value += echo if amplitude > 0 else -echo
    return max(-2048, min(2047, value))


# references

def golay_pair(length):
    a, b = [1], [1]
    while len(a) < length:
        a, b = a + b, a + [-x for x in b]
    return a, b


def tap_word(h_i, h_q, upper):
    return (upper & 0xFF) << 8 | (h_q & 0xF) << 4 | (h_i & 0xF)


def echo_refs():
    """Reference store for the echo cases: a Golay pair in references 0 and 1."""
    code_a, code_b = golay_pair(32)
    words = []
    for ref in range(8):
        for t in range(32):
            if ref == 0:
                h_i, h_q = 5 * code_a[t], (t * 3 % 7) - 3
            elif ref == 1:
                h_i, h_q = 5 * code_b[t], 3 - (t * 5 % 7)
            else:
                h_i, h_q = (ref * 7 + t * 5) % 16 - 8, (ref * 3 + t * 11) % 16 - 8
            words.append(tap_word(h_i, h_q, (ref * 32 + t) ^ 0xA5))
    return words


def overflow_refs():
    """Every tap of a reference is the same: -8 - 8j, -8, 1, 7 and then 7 + 7j."""
    constant_taps = {0: (-8, -8), 1: (-8, 0), 2: (1, 0), 3: (7, 0)}
    words = []
    for ref in range(8):
        h_i, h_q = constant_taps.get(ref, (7, 7))
        for t in range(32):
            words.append(tap_word(h_i, h_q, t))
    return words


REFS = {0: echo_refs(), 1: overflow_refs()}
REFS_FILES = {0: "refs_echo.hex", 1: "refs_overflow.hex"}

# cases

CASES = {
    "pair_full": dict(elem_en=0xFF, gate_delay=35, nco_freq=0x33433333, ref_a=0, ref_b=1, shift=3,
                      mode=MODE_ECHO, b_offset=PERIOD, refs=0),
    "pair_half": dict(elem_en=0x0F, gate_delay=35, nco_freq=0x33433333, ref_a=0, ref_b=1, shift=3,
                      mode=MODE_ECHO, b_offset=PERIOD, refs=0),
    "pair_long": dict(elem_en=0xFF, gate_delay=356, nco_freq=0x33433333, ref_a=0, ref_b=1, shift=3,
                      mode=MODE_ECHO, b_offset=2 * PERIOD, refs=0),
    "pair_overflow": dict(elem_en=0xFF, gate_delay=35, nco_freq=0x40000000, ref_a=0, ref_b=1, shift=6,
                          mode=MODE_FULL_SCALE, b_offset=PERIOD, refs=1),
    "pair_weak": dict(elem_en=0x01, gate_delay=35, nco_freq=0x33433333, ref_a=0, ref_b=1, shift=9,
                      mode=MODE_ECHO, b_offset=PERIOD, refs=0),
    "pair_clip_7": dict(elem_en=0x7F, gate_delay=35, nco_freq=0x40000000, ref_a=1, ref_b=2, shift=5,
                        mode=MODE_FULL_SCALE, b_offset=PERIOD, refs=1),
    "pair_clip_8": dict(elem_en=0xFF, gate_delay=35, nco_freq=0x40000000, ref_a=3, ref_b=2, shift=5,
                        mode=MODE_FULL_SCALE, b_offset=PERIOD, refs=1),
}

# the line A limit that each clipping case must reach, as the signs of I and Q
CLIP_SIGNS = {"pair_clip_7": (1, -1), "pair_clip_8": (-1, 1)}


def model_config(case, lanes):
    return pcp_model.Config(elem_en=case["elem_en"], gate_delay=case["gate_delay"], nco_freq=case["nco_freq"],
                            ref_a=case["ref_a"], ref_b=case["ref_b"], shift=case["shift"], lanes=lanes,
                            refs=REFS[case["refs"]])


def firing_frames(case, marked, cfg):
    count = 8 * (cfg.gate_delay + 256)
    return {e: [sample(case["mode"], e, marked + k) for k in range(count)] for e in range(8)}


def expected(case, lanes):
    cfg = model_config(case, lanes)
    xa = firing_frames(case, 0, cfg)
    xb = firing_frames(case, case["b_offset"], cfg)
    words, phase = pcp_model.pair_frame(xa, xb, cfg)
    assert len(words) == pcp_model.frame_words(len(cfg.enabled()))
    return cfg, xa, xb, words, phase


def check_overflow(case, lanes):
    """The full-scale case must saturate both in the filter and in the combined sample."""
    cfg = model_config(case, lanes)
    xa = firing_frames(case, 0, cfg)
    xb = firing_frames(case, case["b_offset"], cfg)
    line_a = pcp_model.gate_line(xa[0], cfg, "A")
    line_b = pcp_model.gate_line(xb[0], cfg, "B")
    assert all(a == (32767, 0) for a in line_a), "line A does not saturate"
    lines_a = {e: line_a for e in cfg.enabled()}
    lines_b = {e: line_b for e in cfg.enabled()}
    _, rc, rs, _, _ = pcp_model.phase_estimate(lines_a, lines_b, cfg.elem_en)
    b_i, b_q = line_b[0]
    rotated = (b_i * rc - b_q * rs) >> 14
    assert (line_a[0][0] + rotated) >> 1 > 32767, "combined sample does not saturate"


def check_clip(name, case, lanes):
    """Line A sits on one corner of the limits and line B stays inside them. The combined samples stay inside as
    well, so that a wrong limit value in any element reaches the frame."""
    cfg = model_config(case, lanes)
    xa = firing_frames(case, 0, cfg)
    xb = firing_frames(case, case["b_offset"], cfg)
    sign_i, sign_q = CLIP_SIGNS[name]
    corner = (32767 if sign_i > 0 else -32768, 32767 if sign_q > 0 else -32768)
    lines_a = {e: pcp_model.gate_line(xa[e], cfg, "A") for e in cfg.enabled()}
    lines_b = {e: pcp_model.gate_line(xb[e], cfg, "B") for e in cfg.enabled()}
    assert all(a == corner for line in lines_a.values() for a in line), f"{name}: line A is not limited"
    assert all(abs(v) < 32767 for line in lines_b.values() for b in line for v in b), f"{name}: line B is limited"
    _, rc, rs, _, _ = pcp_model.phase_estimate(lines_a, lines_b, cfg.elem_en)
    combined = pcp_model.combine(lines_a, lines_b, rc, rs, cfg.elem_en)
    assert all(-32768 < v < 32767 for line in combined.values() for o in line for v in o), \
        f"{name}: combined sample is limited"


def check_weak(case, lanes):
    """The cross product is small, and its last term carries out of the low 22 bits of the estimator's sums."""
    cfg = model_config(case, lanes)
    xa = firing_frames(case, 0, cfg)
    xb = firing_frames(case, case["b_offset"], cfg)
    (element,) = cfg.enabled()
    line_a = pcp_model.gate_line(xa[element], cfg, "A")
    line_b = pcp_model.gate_line(xb[element], cfg, "B")
    terms = [(a_i * b_i + a_q * b_q, a_q * b_i - a_i * b_q) for (a_i, a_q), (b_i, b_q) in zip(line_a, line_b)]
    assert all(abs(sum(t[part] for t in terms)) < 1 << 24 for part in (0, 1)), "cross product too large"
    low = 1 << 22
    carries = [sum(t[part] for t in terms[:-1]) % low + terms[-1][part] % low >= low for part in (0, 1)]
    assert any(carries), "the last term does not carry"


def header(what):
    return f"// {what}, written by {COMMAND}\n"


def hex_lines(values, digits):
    return "".join(f"{v & (1 << 4 * digits) - 1:0{digits}x}\n" for v in values)


def render():
    files = {}
    for index, name in REFS_FILES.items():
        files[name] = header("reference store words") + hex_lines(REFS[index], 4)
    for name, case in CASES.items():
        filter_word = case["ref_a"] | case["ref_b"] << 4 | case["shift"] << 8
        fields = [case["elem_en"], case["gate_delay"], case["nco_freq"], filter_word, case["mode"],
                  case["b_offset"], case["refs"]]
        files[f"{name}.cfg"] = (header("elem_en, gate_delay, nco_freq, filter, mode, b_offset, refs")
                                + hex_lines(fields, 8))
        for lanes in (8, 4):
            if name == "pair_weak":
                check_weak(case, lanes)
            if name in CLIP_SIGNS:
                check_clip(name, case, lanes)
            elif case["mode"] == MODE_FULL_SCALE:
                check_overflow(case, lanes)
            _, _, _, words, phase = expected(case, lanes)
            files[f"{name}_l{lanes}.hex"] = (header(f"word count, phase, then the frame words at LANES = {lanes}")
                                             + hex_lines([len(words), phase], 4) + hex_lines(words, 3))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="fail if a file differs from what would be written")
    args = parser.parse_args()
    files = render()
    stale = []
    for name, text in files.items():
        path = CASES_DIR / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            CASES_DIR.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if args.check:
        known = set(files)
        # subfolders hold other checks' own cases
        extra = [p.name for p in CASES_DIR.iterdir() if p.is_file() and p.name not in known]
        for name in stale:
            print(f"stale: tests/cases/{name}")
        for name in extra:
            print(f"not generated: tests/cases/{name}")
        if stale or extra:
            return 1
        print(f"{len(files)} files up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
