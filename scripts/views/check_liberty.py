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

NAME = "views_liberty"
ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow/views/port_timing.tcl"
CORNERS = {"slow": ("slow_1p08V_125C", 1.08, 125.0), "typ": ("typ_1p20V_25C", 1.2, 25.0),
           "fast": ("fast_1p32V_m40C", 1.32, -40.0)}
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
TOLERANCE_NS = 0.005
INPUT = re.compile(r"^PORT_TIMING input (\S+) (\w+) (rise|fall) (rise|fall) (setup|hold) (-?[\d.]+)$", re.M)
OUTPUT = re.compile(r"^PORT_TIMING output (\S+) (\w+) (max|min) (-?[\d.]+)$", re.M)


def wrapper(model, target):
    text = model.read_text()
    pins = [(name, direction) for name, direction in
            re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : (\w+);', text) if name not in SUPPLIES]
    if not pins:
        raise CannotRun(f"{model} has no pins")
    buses = {}
    scalars = []
    for name, direction in pins:
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if bit:
            width = buses.setdefault(bit[1], [direction, 0])
            width[1] = max(width[1], int(bit[2]))
        else:
            scalars.append((name, direction))
    names = [name for name, _ in scalars] + list(buses)
    lines = [f"module lomond_pcp_model ({', '.join(names)});"]
    lines += [f"  {direction} {name};" for name, direction in scalars]
    lines += [f"  {direction} [{msb}:0] {name};" for name, (direction, msb) in buses.items()]
    lines += [f"  lomond_pcp u_chip ({', '.join(f'.{name}({name})' for name in names)});", "endmodule", ""]
    target.write_text("\n".join(lines))
    return target


def measure(libraries, netlist, top, spef, log, timeout):
    environment = {"LIBS": " ".join(str(path) for path in libraries), "NETLIST": str(netlist), "TOP": top,
                   "SPEF": str(spef) if spef else ""}
    text = common.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], log, timeout,
                      env=dict(os.environ, **environment))
    if "PORT_TIMING done" not in text:
        raise CannotRun(f"the session stopped early (log {log})")
    messages = re.findall(r"^.*(?:Warning|Error|\[WARNING|\[ERROR).*$", text, re.M)
    if messages:
        raise CannotRun(f"{len(messages)} warnings or errors in {log}, the first: {messages[0]}")
    values = {}
    for port, clock, launch, capture, kind, value in INPUT.findall(text):
        values[(port, clock, f"{launch} to {capture}", kind)] = float(value)
    for port, clock, kind, value in OUTPUT.findall(text):
        values[(port, clock, "clock to output", kind)] = float(value)
    unconstrained = re.findall(r"^PORT_TIMING unconstrained (\S+) (\w+)$", text, re.M)
    return values, unconstrained


def check(options):
    views = Path(options.views).resolve()
    netlist = views / "lomond_pcp.v"
    common.need_files(netlist, SCRIPT)
    if not options.liberty:
        raise CannotRun("no corner given")
    problems = []
    worst_overall = 0.0
    late_arrivals = {}
    for corner, libraries in options.liberty:
        if corner not in CORNERS:
            raise CannotRun(f"unknown corner {corner}")
        name, voltage, temperature = CORNERS[corner]
        model = views / f"lomond_pcp_{name}.lib"
        spef = views / f"lomond_pcp_{name}.spef"
        common.need_files(model, spef, *libraries.split())
        work = common.work_folder(f"views_liberty/{corner}", Path(options.work) / corner if options.work else None)

        # operating point
        text = model.read_text()
        nominal = dict(re.findall(r"^\s*nom_(voltage|temperature)\s*:\s*(-?[\d.]+);", text, re.M))
        if float(nominal.get("voltage", "nan")) != voltage or float(nominal.get("temperature", "nan")) != temperature:
            problems.append(f"{corner}: {model.name} is at {nominal}, not {voltage} V and {temperature} C")

        # the model alone, at the ports, and the flat netlist with its parasitics under the same constraints. the
        # model is written without derating, so the flat design is timed without it too
        top = wrapper(model, work / "model_wrapper.v")
        modelled, model_open = measure([model], top, "lomond_pcp_model", None, work / "model.log",
                                       options.timeout)
        flat, flat_open = measure(libraries.split(), netlist, "lomond_pcp", spef, work / "flat.log",
                                  options.timeout)
        for port, delay in sorted(set(model_open) | set(flat_open)):
            problems.append(f"{corner}: {port} has no {delay} path in the "
                            f"{'model' if (port, delay) in model_open else 'flat netlist'}")
        for key in sorted(set(flat) - set(modelled)):
            problems.append(f"{corner}: {' '.join(key)} is timed flat but has no arc in the model")
        for key in sorted(set(modelled) - set(flat)):
            problems.append(f"{corner}: {' '.join(key)} has an arc in the model but no path in the flat netlist")

        judged = {}
        early = []
        for key in sorted(set(flat) & set(modelled)):
            difference = modelled[key] - flat[key]
            if key[3] == "min":
                early.append((difference, key))
                continue
            judged.setdefault(key[3], []).append((abs(difference), difference, key))
            if abs(difference) > TOLERANCE_NS:
                problems.append(f"{corner}: {' '.join(key)} model {modelled[key]:.4f} ns, flat {flat[key]:.4f} ns")
        print(f"{corner}: {model.name} against {netlist.name} with {spef.name}, {len(flat)} port checks")
        for kind, label in (("setup", "input setup slack"), ("hold", "input hold slack"),
                            ("max", "late clock to output")):
            entries = sorted(judged.get(kind, []), reverse=True)
            if not entries:
                problems.append(f"{corner}: no {label} to compare")
                continue
            size, difference, key = entries[0]
            worst_overall = max(worst_overall, size)
            print(f"  {label:22s} {len(entries):3d} compared, largest difference {difference * 1000:+.1f} ps "
                  f"({key[0]}, {key[2]})")
        if early:
            low, high = min(early)[0], max(early)[0]
            print(f"  {'early clock to output':22s} {len(early):3d} not judged: the model is {low * 1000:+.1f} to "
                  f"{high * 1000:+.1f} ps later than flat, since an arc holds one delay, the late one")
        late_arrivals[corner] = {key: value for key, value in modelled.items() if key[3] == "max"}

    # the fast view must not carry the slow corner's delays
    if "slow" in late_arrivals and "fast" in late_arrivals:
        shared = set(late_arrivals["slow"]) & set(late_arrivals["fast"])
        slower = [key for key in shared if late_arrivals["fast"][key] >= late_arrivals["slow"][key]]
        print(f"fast against slow view: {len(shared) - len(slower)} of {len(shared)} clock-to-output arcs faster")
        if not shared or slower:
            problems.append(f"{len(slower)} clock-to-output arcs of the fast view are not faster than the slow view's")

    for problem in problems[:16]:
        print(f"problem: {problem}")
    if len(problems) > 16:
        print(f"problem: {len(problems) - 16} more")
    return common.verdict(NAME, not problems, f"{worst_overall * 1000:.1f}ps", f"<={TOLERANCE_NS * 1000:g}ps")


def main():
    parser = argparse.ArgumentParser(description="times the Liberty views at the ports against the flat netlist")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--liberty", nargs=2, action="append", metavar=("CORNER", "FILES"),
                        help="a corner (slow, typ or fast) and its Liberty files, separated by spaces")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, f"<={TOLERANCE_NS * 1000:g}ps", lambda: check(options))


if __name__ == "__main__":
    main()
