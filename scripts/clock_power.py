#!/usr/bin/env python3
"""Full-load power by origin of the clock, from the instance and clock-tree tables of scripts/signoff/power_ratios.py.

Every line of both tables must parse, or the script stops with exit 2.
"""
import argparse
import re
import sys
from pathlib import Path

HOLD = re.compile(r"^(hold|scan_hold_|out_.*hold_|delay_buffer_|hold_split_)")


def origin(name, cell, tree_buffers):
    if name.startswith("clkdelay"):
        return "balance cells"
    if name in tree_buffers or re.match(r"^(clkbuf|clkload|clocksplit)", name):
        return "tree buffers"
    if re.match(r"^sg13g2_s?lgcp", cell):
        return "clock gates"
    if HOLD.match(name):
        return "flow and ECO hold cells"
    if re.match(r"^sg13g2_s?dfrbp", cell):
        return "registers (whole flops)"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="power_ratios.py's work folder of one database")
    parser.add_argument("--test", default="full_load")
    args = parser.parse_args()
    folder = Path(args.folder)
    try:
        tree_lines = (folder / f"{args.test}.clock_tree.tsv").read_text().splitlines()
        instance_lines = (folder / f"{args.test}.instances.tsv").read_text().splitlines()
    except OSError as error:
        print(f"FAIL {error}")
        return 2
    tree_buffers = set()
    for line in tree_lines:
        fields = line.split("\t")
        if len(fields) != 4:
            print(f"FAIL unparsed clock-tree line: {line}")
            return 2
        if fields[0] == "buffer":
            tree_buffers.add(fields[1])
    totals = {}
    total = 0.0
    for line in instance_lines:
        fields = line.split("\t")
        if len(fields) != 3:
            print(f"FAIL unparsed instance line: {line}")
            return 2
        name, cell, watts = fields[0], fields[1], float(fields[2])
        total += watts
        kind = origin(name, cell, tree_buffers)
        if kind:
            count, power = totals.get(kind, (0, 0.0))
            totals[kind] = (count + 1, power + watts)
    if not instance_lines:
        print("FAIL no instances")
        return 2
    for kind in ("tree buffers", "clock gates", "balance cells", "flow and ECO hold cells", "registers (whole flops)"):
        count, power = totals.get(kind, (0, 0.0))
        print(f"{kind:<26} {count:>6} cells {power * 1e3:8.2f} mW")
    print(f"{'all instances':<26} {len(instance_lines):>6} cells {total * 1e3:8.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
