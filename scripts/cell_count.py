#!/usr/bin/env python3
import re
import sys
from pathlib import Path

counts = {}
for line in Path(sys.argv[1]).read_text().splitlines():
    found = re.match(r"\s+(\d+)\s+(?:\S+\s+)?(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", line)
    if found:
        counts[found[2]] = counts.get(found[2], 0) + int(found[1])
if not counts:
    sys.exit(f"no cell counts in {sys.argv[1]}")

pads = sum(count for cell, count in counts.items() if cell.startswith("sg13g2_IOPad"))
macros = sum(count for cell, count in counts.items() if cell.startswith("RM_IHPSG13"))
buffers = sum(count for cell, count in counts.items() if re.fullmatch(r"sg13g2_buf_\d+", cell))
flops = sum(count for cell, count in counts.items() if re.match(r"sg13g2_s?df", cell))
gates = sum(count for cell, count in counts.items() if re.match(r"sg13g2_s?lgcp", cell))
total = sum(counts.values())
print(f"instances {total}")
print(f"pads {pads}")
print(f"macros {macros}")
print(f"buffers {buffers}")
print(f"cells without buffers, pads and macros {total - pads - macros - buffers}")
print(f"flip-flops {flops}")
print(f"clock gates {gates}")
