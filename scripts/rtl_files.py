#!/usr/bin/env python3
import json
import sys
from pathlib import Path

design = Path("design.json")
if design.is_file():
    files = json.loads(design.read_text())["files"]
else:
    files = sorted(str(path) for path in Path("rtl").glob("*.sv"))
if not files:
    sys.exit("no RTL: neither design.json nor rtl/*.sv")
print(" ".join(files))
