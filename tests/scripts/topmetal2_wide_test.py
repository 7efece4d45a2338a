#!/usr/bin/env python3
"""Runs signoff/rules/topmetal2_wide.drc (TM2.bR, TopMetal2 space beside a wide line) on cases that break the rule and
cases that keep it, and checks that it marks each place that breaks it and nothing else.

The cases are drawn here, each in its own 1 mm column of one layout on TopMetal2 drawing (134/0), and written to
WORK/cases.gds; the deck's report is WORK/cases.lyrdb. Exit 0 only when every case gets its expected marker count and
the report has the TM2.bR category; a missing or unreadable report, an unknown category, a marker outside every case
or a deck that exits non-zero fails.
"""
import argparse
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

DECK = os.path.join(os.path.dirname(__file__), "..", "..", "signoff", "rules", "topmetal2_wide.drc")
RULE = "TM2.bR"
COLUMN = 1000.0  # um between cases

# name, expected markers, lines as (x0, y0, x1, y1) in um within the case's column
CASES = [
    ("wide_pair_4um_over_200um", 1, [(0, 0, 200, 12), (0, 16, 200, 28)]),
    ("wide_pair_5um_over_200um", 0, [(0, 0, 200, 12), (0, 17, 200, 29)]),
    ("wide_pair_4um_over_40um", 0, [(0, 0, 40, 12), (0, 16, 40, 28)]),
    ("wide_beside_narrow_4um_over_200um", 1, [(0, 0, 200, 12), (0, 16, 200, 20)]),
    ("narrow_pair_3um_over_200um", 0, [(0, 0, 200, 4), (0, 7, 200, 11)]),
    ("upright_wide_pair_2um_over_100um", 1, [(0, 0, 8, 100), (10, 0, 18, 100)]),
    ("five_um_lines_3um_over_200um", 0, [(0, 0, 200, 5), (0, 8, 200, 13)]),
]


def draw(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cases")
    layer = layout.layer(134, 0)
    for index, (_, _, lines) in enumerate(CASES):
        for x0, y0, x1, y1 in lines:
            top.shapes(layer).insert(db.DBox(x0 + index * COLUMN, y0, x1 + index * COLUMN, y1))
    layout.write(path)


def markers(path):
    database = rdb.ReportDatabase("")
    database.load(path)
    categories = {c.name(): c for c in database.each_category()}
    if RULE not in categories:
        sys.exit(f"FAIL the report {path} has no category {RULE}: {sorted(categories)}")
    unknown = sorted(set(categories) - {RULE})
    if unknown:
        sys.exit(f"FAIL the report {path} has unknown categories {unknown}")
    centres = []
    for item in database.each_item_per_category(categories[RULE].rdb_id()):
        boxes = []
        for value in item.each_value():
            if value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_box():
                boxes.append(value.box())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            else:
                sys.exit(f"FAIL a {RULE} marker holds a value that is not a shape: {value}")
        if not boxes:
            sys.exit(f"FAIL a {RULE} marker holds no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        centres.append(box.center())
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder for the cases and the report")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    gds = os.path.join(args.work, "cases.gds")
    report = os.path.join(args.work, "cases.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    draw(gds)
    run = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", "top_cell=cases",
                          "-rd", f"report={report}"], capture_output=True, text=True, timeout=300)
    if run.returncode != 0:
        sys.exit(f"FAIL the deck exited {run.returncode}:\n{run.stdout}{run.stderr}")
    if not os.path.isfile(report):
        sys.exit(f"FAIL the deck wrote no report {report}")
    counts = [0] * len(CASES)
    for centre in markers(report):
        index = int(centre.x // COLUMN)
        if not 0 <= index < len(CASES) or centre.x - index * COLUMN > COLUMN / 2:
            sys.exit(f"FAIL a {RULE} marker at ({centre.x:.2f}, {centre.y:.2f}) lies in no case")
        counts[index] += 1
    failed = 0
    for (name, expected, _), count in zip(CASES, counts):
        right = count == expected
        failed += not right
        print(f"{'PASS' if right else 'FAIL'} {name}: {count} {RULE} markers, expected {expected}")
    print(f"CHECK topmetal2_wide {'PASS' if failed == 0 else 'FAIL'} {len(CASES) - failed} of {len(CASES)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
