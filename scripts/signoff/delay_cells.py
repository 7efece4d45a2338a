#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
import common
from common import CannotRun

NAME = "delay_cells"

# buffers and delay cells of one database
SCRIPT = r"""
read_db $::env(DATABASE)
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  incr count
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
    puts "DELAY_CELLS cell [$inst getName] $master"
  }
}
puts "DELAY_CELLS instances $count"
puts "DELAY_CELLS done"
"""

# Names as the flow writes them. insert_buffer appends its own serial number to the name that it is given, so every
# pattern ends in digits (adc_framecapture_delay_018507 is stage 0 of adc_frame's chain). flow/cts_repair.tcl names
# each converter chain cell after its port with the brackets replaced (adc_data_3_capture_delay_N). flow/eco_scan.tcl
# counts the scan-input cells under scan_in_B_hold_N, and flow/eco.tcl inserts them as scan_hold_N. flow/eco_outputs.tcl
# names each output-bus cell after its port (out_data_3_hold_N, out_framehold_N). OpenROAD's hold repair, in the flow
# and in the ECO alike, names its cells holdN, and the ECO's copies of a hold cell for another group of loads are
# hold_split_R_N, with delay_buffer_R_N after a delay cell over its load limit (round R). flow/clock_balance.tcl pads
# short clock branches with clkdelay_N, flow/eco_clocks.tcl adds clocksplit_R_N_G and clockfar_R_N, and the clock
# tree its clkbuf_* and clkloadN buffers.
ORIGINS = (
    ("capture", "converter capture chains", re.compile(r"capture_delay_\d+$")),
    ("scan", "scan inputs", re.compile(r"^(scan_hold_\d+|scan_in_\d+_hold_\d+)$")),
    ("output", "output bus", re.compile(r"^out_(data_\d+_|frame|valid)hold_\d+$")),
    ("hold", "hold repair", re.compile(r"^(hold\d+|hold_split_\d+_\d+|delay_buffer_\d+_\d+)$")),
    ("balance", "clock branch delays", re.compile(r"^clkdelay_\d+$")),
    ("clock", "clock tree buffers", re.compile(r"^(clkbuf_.*|clkload\d+|clocksplit_\d+_\d+_\d+|clockfar_\d+_\d+)$")),
)
HOLD_ROWS = (("hold flow", "flow hold repair"), ("hold eco", "ECO hold repair"),
             ("hold eco1", "ECO hold repair, round 1"), ("hold eco2", "ECO hold repair, round 2"),
             ("hold", "hold repair, flow and ECO together"))
LINE = re.compile(r"^DELAY_CELLS (?:cell (\S+) (\S+)|instances (\d+)|done)$")


def parse(text, where):
    """Read one session's tagged lines, or raise CannotRun."""
    errors = re.findall(r"^(?:\[ERROR.*|Error:.*)$", text, re.M)
    if errors:
        raise CannotRun(f"{where}: {errors[0]}")
    cells = {}
    instances = None
    done = False
    for line in text.splitlines():
        if not line.startswith("DELAY_CELLS"):
            continue
        match = LINE.match(line)
        if not match:
            raise CannotRun(f"{where}: unparsed line: {line}")
        if done:
            raise CannotRun(f"{where}: a line after the end of the session: {line}")
        if match[1]:
            cells[match[1].replace("\\", "")] = match[2]
        elif match[3]:
            instances = int(match[3])
        else:
            done = True
    if not done:
        raise CannotRun(f"{where}: the session stopped early (no end line)")
    if not instances:
        raise CannotRun(f"{where}: no instances read")
    return cells


def origin_of(name):
    for key, _, pattern in ORIGINS:
        if pattern.search(name):
            return key
    return "other"


def stem(name):
    return re.sub(r"\d+", "N", name)


def classify(final, before=None, first_round=None):
    rows = defaultdict(Counter)
    other = Counter()
    for name, master in final.items():
        key = origin_of(name)
        if key == "hold" and before is not None:
            if name in before:
                key = "hold flow"
            elif first_round is None:
                key = "hold eco"
            else:
                key = "hold eco1" if name in first_round else "hold eco2"
        if key == "other":
            if not master.startswith("sg13g2_dlygate"):
                other[(stem(name), master)] += 1
                continue
            other[("delay cell", master)] += 1
        rows[key][master] += 1
    return rows, other


def masters_text(counts):
    return ", ".join(f"{master.removeprefix('sg13g2_')} {count}" for master, count in counts.most_common())


def judge(final, before, first_round, limit, sources):
    rows, other = classify(final, before, first_round)
    print(f"{'origin':44s} {'cells':>6s}  masters")
    labels = [(key, label) for key, label, _ in ORIGINS if key in ("capture", "scan", "output")]
    labels += [(key, label) for key, label in HOLD_ROWS if rows.get(key) or (key == "hold flow" and before is not None)]
    if before is None and not rows.get("hold"):
        labels.append(("hold", "hold repair"))
    labels += [(key, label) for key, label, _ in ORIGINS if key == "balance"]
    for key, label in labels:
        counts = rows.get(key, Counter())
        print(f"{label:44s} {sum(counts.values()):6d}  {masters_text(counts)}")
    clock = rows.get("clock", Counter())
    print(f"{'clock tree buffers (not delay cells)':44s} {sum(clock.values()):6d}  {masters_text(clock)}")
    delay_other = {key: count for key, count in other.items() if key[0] == "delay cell"}
    buffers_other = {key: count for key, count in other.items() if key[0] != "delay cell"}
    for label, group in (("other delay cells", delay_other), ("other buffers", buffers_other)):
        masters = Counter()
        for (_, master), count in group.items():
            masters[master] += count
        print(f"{label:44s} {sum(masters.values()):6d}  {masters_text(masters)}")
    for (name, master), count in sorted(buffers_other.items(), key=lambda item: -item[1]):
        print(f"  {name:42s} {count:6d}  {master.removeprefix('sg13g2_')}")
    print()
    for source in sources:
        print(source)

    hold = sum(sum(counts.values()) for key, counts in rows.items() if key.startswith("hold"))
    print(f"hold cells of the flow and the ECO together: {hold} (limit {limit})")
    return common.verdict(NAME, hold <= limit, str(hold), f"<={limit}")


def dump(path, tag, work, timeout):
    path = Path(path).resolve()
    script = work / "delay_cells.tcl"
    script.write_text(SCRIPT)
    log = work / f"{tag}.log"
    common.openroad(script, log, timeout, env={"DATABASE": str(path)})
    return log


def check(options):
    common.THREADS = 1
    databases = {"final": options.database, "before": options.before, "first_round": options.first_round}
    if options.first_round and not options.before:
        raise CannotRun("--first-round needs --before")
    if options.replay:
        folder = Path(options.replay)
        logs = {tag: folder / f"{tag}.log" for tag in databases if tag == "final" or (folder / f"{tag}.log").is_file()}
        common.need_files(*logs.values())
        sources = [f"read back from {folder}"]
    else:
        given = [Path(path).resolve() for path in databases.values() if path]
        common.need_files(*given)
        for path in given:
            if path.suffix != ".odb":
                raise CannotRun(f"{path} is not an OpenROAD database")
        source = Path(options.database).resolve()
        work = common.work_folder(f"{NAME}/{options.label or source.stem}", options.work)
        logs = {tag: dump(path, tag, work, options.timeout) for tag, path in databases.items() if path}
        sources = [f"{tag.replace('_', ' ')}: {Path(path).resolve()}" for tag, path in databases.items() if path]
        if not options.before:
            sources.append("no database from before the ECO given, so its hold cells are not told apart from the flow's")
    cells = {tag: parse(log.read_text(errors="replace"), f"{tag} ({log})") for tag, log in logs.items()}
    return judge(cells["final"], cells.get("before"), cells.get("first_round"), options.limit, sources)


def main():
    parser = argparse.ArgumentParser(description="delay and hold cells of a database by origin")
    parser.add_argument("database", nargs="?", help="OpenROAD .odb")
    parser.add_argument("--before", help="database that the ECO started from, to tell the flow's hold cells apart")
    parser.add_argument("--first-round", help="database after the ECO's first round")
    parser.add_argument("--limit", type=int, default=600, help="most hold cells of the flow and the ECO together")
    parser.add_argument("--label", help="name of the work folder (default: the database's name)")
    parser.add_argument("--work", help="work folder")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--replay", metavar="DIR", help="read final.log (and before.log, first_round.log) in DIR "
                        "instead of running openroad")
    options = parser.parse_args()
    if not options.database and not options.replay:
        parser.error("a database is needed")
    common.main(NAME, f"<={options.limit}", lambda: check(options))


if __name__ == "__main__":
    main()
