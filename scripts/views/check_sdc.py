#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "signoff"))
import common
from common import CannotRun

NAME = "views_sdc"
ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow/views/read_sdc.tcl"
MODES = ("func", "shift", "mbist")
CLOCKS = 4
UNMATCHED = re.compile(r"^\[WARNING STA-\d+\] .*(?:not found|no valid objects).*$", re.M)


def constraints(path):
    return [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


def check(options):
    views = Path(options.views).resolve()
    database = Path(options.database).resolve()
    libraries = options.liberty.split()
    common.need_files(database, SCRIPT, *libraries)
    problems = []
    for mode in options.modes:
        view = views / f"lomond_pcp_{mode}.sdc"
        common.need_files(view)
        work = common.work_folder(f"views_sdc/{mode}", Path(options.work) / mode if options.work else None)
        round_trip = work / "round_trip.sdc"
        round_trip.unlink(missing_ok=True)
        environment = {"LIBS": " ".join(libraries), "DATABASE": str(database), "SDC": str(view),
                       "ROUND_TRIP": str(round_trip)}
        log = work / "read_sdc.log"
        text = common.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", SCRIPT], log,
                          options.timeout, env=dict(os.environ, **environment))
        if "VIEWS_SDC done" not in text or "VIEWS_SDC read" not in text:
            raise CannotRun(f"{mode}: the session stopped early (log {log})")
        reading = text[text.index("VIEWS_SDC reading"):text.index("VIEWS_SDC read\n")]
        unmatched = UNMATCHED.findall(reading)
        messages = re.findall(r"^.*(?:\[WARNING|\[ERROR|Error:).*$", reading, re.M)
        clocks = int(re.search(r"^VIEWS_SDC clocks (\d+)$", text, re.M)[1])
        common.need_files(round_trip)
        written = constraints(view)
        again = constraints(round_trip)
        same = written == again
        print(f"{mode}: {view.name} on {database.name}, {len(written)} lines, {clocks} clocks, "
              f"{len(unmatched)} unmatched objects, {len(messages)} warnings or errors, "
              f"written back {'unchanged' if same else 'with changes'}")
        for line in unmatched[:3]:
            problems.append(f"{mode}: {line}")
        if len(unmatched) > 3:
            problems.append(f"{mode}: {len(unmatched) - 3} more unmatched objects")
        for line in [line for line in messages if line not in unmatched][:3]:
            problems.append(f"{mode}: {line}")
        if clocks != CLOCKS:
            problems.append(f"{mode}: {clocks} clocks, expected {CLOCKS}")
        if not same:
            changed = next(index for index, pair in enumerate(zip(written + [""], again + [""])) if pair[0] != pair[1])
            problems.append(f"{mode}: the constraints read back are written differently from line {changed + 1} on")
    for problem in problems[:12]:
        print(f"problem: {problem}")
    return common.verdict(NAME, not problems, str(len(problems)), "==0")


def main():
    parser = argparse.ArgumentParser(description="reads the SDC views back on the final database")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("database", help="the final OpenROAD database")
    parser.add_argument("--liberty", required=True, help="Liberty files, separated by spaces")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, "==0", lambda: check(options))


if __name__ == "__main__":
    main()
