#!/usr/bin/env python3
"""Writes converter frames and the expected gate line of element pair 0 from the reference model.

Usage: pair_band_vectors.py LANES SEED OUTPUT
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.pcp_model import Config, GATE_SAMPLES, FRAMES_PER_SAMPLE, gate_line  # noqa: E402


def main():
    lanes = int(sys.argv[1])
    seed = int(sys.argv[2])
    output = Path(sys.argv[3])
    rng = random.Random(seed)
    cfg = Config(
        gate_delay=rng.randint(35, 40),
        nco_freq=rng.getrandbits(32),
        ref_a=rng.randint(0, 7),
        ref_b=rng.randint(0, 7),
        shift=rng.randint(0, 10),
        lanes=lanes,
        refs=[rng.getrandbits(16) for _ in range(256)],
    )
    code = rng.choice("AB")
    frames = FRAMES_PER_SAMPLE * (cfg.gate_delay + GATE_SAMPLES)
    # a slow chirp of large amplitude on element 0, noise on element 1
    x0 = [max(-2048, min(2047, int(1900 * ((k * k // 37) % 97 - 48) / 48))) for k in range(frames)]
    x1 = [rng.randint(-2048, 2047) for _ in range(frames)]
    line0 = gate_line(x0, cfg, code)
    line1 = gate_line(x1, cfg, code)
    ref_select = cfg.ref_a if code == "A" else cfg.ref_b
    with output.open("w") as f:
        f.write(f"{cfg.nco_freq:08x} {cfg.gate_delay} {ref_select} {cfg.shift} {int(code == 'B')} {frames}\n")
        for word in cfg.refs:
            f.write(f"{word:04x}\n")
        for a, b in zip(x0, x1):
            f.write(f"{a & 0xFFF:03x} {b & 0xFFF:03x}\n")
        for (i0, q0), (i1, q1) in zip(line0, line1):
            f.write(f"{q1 & 0xFFFF:04x}{i1 & 0xFFFF:04x}{q0 & 0xFFFF:04x}{i0 & 0xFFFF:04x}\n")


if __name__ == "__main__":
    main()
