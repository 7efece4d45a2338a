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

NAME = "views_spef"
ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow/views/read_spef.tcl"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# port nets meet their pads by abutment of the bond pad, and the clock tree's dummy loads drive nothing, so
# neither has wires to extract
ACCEPTED = {"port", "pad", "unconnected"}


def check(options):
    views = Path(options.views).resolve()
    netlist = views / "lomond_pcp.v"
    common.need_files(netlist, SCRIPT)
    problems = []
    if not options.liberty:
        raise CannotRun("no corner given")
    for corner, libraries in options.liberty:
        if corner not in CORNERS:
            raise CannotRun(f"unknown corner {corner}")
        spef = views / f"lomond_pcp_{CORNERS[corner]}.spef"
        common.need_files(spef)
        work = common.work_folder(f"views_spef/{corner}", Path(options.work) / corner if options.work else None)
        common.need_files(*libraries.split())
        environment = {"LIBS": libraries, "NETLIST": str(netlist),
                       "SPEF": str(spef)}
        text = common.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], work / "read_spef.log", options.timeout,
                          env=dict(os.environ, **environment))
        if "SPEF_READ done" not in text:
            raise CannotRun(f"{corner}: the session stopped early (log {work / 'read_spef.log'})")
        messages = re.findall(r"^.*(?:Warning|Error|\[WARNING|\[ERROR).*$", text, re.M)
        nets = re.search(r"^SPEF_READ nets (\d+)$", text, re.M)
        drivers = re.search(r"^Found (\d+) unannotated drivers\.$", text, re.M)
        partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", text, re.M)
        if not nets or not drivers or not partial:
            raise CannotRun(f"{corner}: no annotation report in {work / 'read_spef.log'}")
        kinds = Counter(kind for kind, _ in re.findall(r"^SPEF_READ unannotated (\w+) (.*)$", text, re.M))
        if sum(kinds.values()) != int(drivers[1]):
            raise CannotRun(f"{corner}: {drivers[1]} unannotated drivers, {sum(kinds.values())} sorted")
        print(f"{corner}: {spef.name} on {netlist.name}, {nets[1]} nets; unannotated drivers {drivers[1]} ("
              + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
              + f"), partly annotated {partial[1]}, {len(messages)} warnings")
        for message in messages[:3]:
            problems.append(f"{corner}: {message}")
        if int(partial[1]):
            problems.append(f"{corner}: {partial[1]} drivers partly annotated")
        for kind in set(kinds) - ACCEPTED:
            first = re.search(rf"^SPEF_READ unannotated {kind} (.*)$", text, re.M)[1]
            problems.append(f"{corner}: {kinds[kind]} drivers of kind {kind} without parasitics, first {first}")
    for problem in problems[:12]:
        print(f"problem: {problem}")
    return common.verdict(NAME, not problems, str(len(problems)), "==0")


def main():
    parser = argparse.ArgumentParser(description="reads the SPEF views in OpenSTA on the netlist view")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILES"),
                        help="a corner (slow, typ or fast) and its Liberty files, separated by spaces")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, "==0", lambda: check(options))


if __name__ == "__main__":
    main()
