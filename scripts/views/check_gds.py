#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "signoff"))
import common
from common import CannotRun

NAME = "views_gds"
ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow/views/read_gds.tcl"
TOP = "lomond_pcp"
# seal ring and the kit's metal fill
ADDED = ("sealring", "Met1_M_FILL_CELL", "TM2_FILL_CELL")


def def_masters(def_file):
    masters = Counter()
    inside = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                component = re.match(r"\s*- (\S+) (\S+)", line)
                if component:
                    masters[component[2]] += 1
    if not masters:
        raise CannotRun(f"no components in {def_file}")
    return masters


def check(options):
    gds = Path(options.gds).resolve()
    common.need_files(gds, options.def_file, SCRIPT)
    work = common.work_folder("views_gds", options.work)
    rc = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/magic/ihp-sg13g2.magicrc"
    common.need_files(rc)
    text = common.run(["magic", "-dnull", "-noconsole", "-rcfile", rc, SCRIPT], work / "magic.log", options.timeout,
                      env=dict(os.environ, GDS=str(gds), TOP=TOP))
    if "VIEWS_GDS done" not in text:
        raise CannotRun(f"magic stopped early (log {work / 'magic.log'})")
    tops = re.search(r"^VIEWS_GDS top (.*)$", text, re.M)[1].split()
    children = set(re.search(r"^VIEWS_GDS children (.*)$", text, re.M)[1].split())
    cells = int(re.search(r"^VIEWS_GDS cells (\d+)$", text, re.M)[1])
    masters = def_masters(options.def_file)
    problems = []
    print(f"{gds.name} read by magic: top cells {' '.join(tops)}, {len(children)} cells under {TOP}, {cells} in all")
    print(f"{Path(options.def_file).name}: {sum(masters.values())} components of {len(masters)} masters")
    if TOP not in tops:
        problems.append(f"no top cell {TOP}")
    missing = sorted(set(masters) - children)
    if missing:
        problems.append(f"{len(missing)} masters of the DEF are not placed in the layout: {' '.join(missing[:8])}")
    for name in ADDED:
        if name not in children:
            problems.append(f"no {name} in {TOP}")
    for problem in problems:
        print(f"problem: {problem}")
    return common.verdict(NAME, not problems, str(len(problems)), "==0")


def main():
    parser = argparse.ArgumentParser(description="reads the layout view in magic and compares its cells with the DEF")
    parser.add_argument("gds", help="the layout view")
    parser.add_argument("def_file", metavar="def", help="the final DEF")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, "==0", lambda: check(options))


if __name__ == "__main__":
    main()
