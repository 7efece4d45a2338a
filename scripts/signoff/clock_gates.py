#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
import common
from common import CannotRun
from netlist import Netlist

NAME = "clock_gates"
FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp_")
TREE = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_|sg13g2_IOPadIn$")
SUPPLIES = {"iovdd", "iovss", "vdd", "vss", "VDD", "VSS"}

def group_of(instance):
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"(\[\d+\])+$", "", name).rstrip("_")
    return name or instance


def unit_of(instance, depth=2):
    parts = instance.split(".")
    return ".".join(parts[:min(depth, len(parts) - 1)]) or "(top)"


def tied_high(net, drivers):
    return net == "1'b1" or drivers.get(net, ("", ""))[1].startswith("sg13g2_tiehi")


def trace(netlist, drivers, inputs, net, memo):
    chain = []
    seen = set()
    while True:
        if net in memo:
            gates, root = memo[net]
            break
        if net in seen:
            gates, root = 0, f"a loop at {net}"
            break
        seen.add(net)
        chain.append(net)
        if net in inputs:
            gates, root = 0, inputs[net]
            break
        if net.startswith("1'b"):
            gates, root = 0, f"constant {net[3:]}"
            break
        driver = drivers.get(net)
        if driver is None:
            gates, root = 0, f"undriven net {net}"
            break
        path, master = driver
        pins = netlist.cells[path][1]
        if GATE.match(master):
            # a gate whose enable is tied high passes every edge and counts as a buffer
            tied = [pin for pin in ("GATE", "SCE") if pin in pins and tied_high(pins[pin][1], drivers)]
            if not tied:
                chain.append(("gate", path))
            net = pins["CLK"][1] if "CLK" in pins else f"unconnected clock of {path}"
            continue
        if TREE.match(master):
            sources = [bit for pin, (direction, bit) in pins.items()
                       if direction in ("input", "inout") and pin not in SUPPLIES]
            if len(sources) != 1:
                gates, root = 0, f"{master} {path} with {len(sources)} inputs"
                break
            net = sources[0]
            continue
        gates, root = 0, f"{master} {path}"
        break
    for item in reversed(chain):
        if isinstance(item, tuple):
            gates += 1
        else:
            memo[item] = (gates, root)
    return memo[chain[0]] if chain else (gates, root)


def check(options):
    work = common.work_folder(NAME, options.work)
    source = Path(options.netlist).resolve()
    common.need_files(source)
    models = common.STDCELL_MODELS[1:] + common.IO_MODELS + common.SRAM_MODELS[1:]
    common.need_files(*models)
    netlist = Netlist([common.netlist_of(source, work)], options.top, models)
    netlist.resolve()

    drivers = {}
    for path, (master, pins) in netlist.cells.items():
        for pin, (direction, net) in pins.items():
            if direction == "output" and not net.startswith("1'b"):
                if net in drivers:
                    raise CannotRun(f"net {net} has two drivers, {drivers[net][0]} and {path}")
                drivers[net] = (path, master)
    inputs = {}
    for port, (direction, nets) in netlist.ports.items():
        if direction in ("input", "inout"):
            for index, net in enumerate(nets):
                inputs[net] = port if len(nets) == 1 else f"{port}[{len(nets) - 1 - index}]"

    flops = {path: pins for path, (master, pins) in netlist.cells.items() if FLOP.match(master)}
    if not flops:
        raise CannotRun(f"no flip-flops (sg13g2_df*, sg13g2_sdf*) in {source}")
    latches = sum(1 for master, _ in netlist.cells.values() if re.match(r"sg13g2_dl[hl]", master))
    gate_count = sum(1 for master, _ in netlist.cells.values() if GATE.match(master))

    memo = {}
    results = {}
    for path, pins in flops.items():
        if "CLK" not in pins:
            results[path] = (0, "unconnected clock pin")
            continue
        results[path] = trace(netlist, drivers, inputs, pins["CLK"][1], memo)
    gated = [path for path, (gates, _) in results.items() if gates]
    ungated = [path for path, (gates, _) in results.items() if not gates]
    coverage = 100.0 * len(gated) / len(flops)

    per_root = defaultdict(Counter)
    for path, (gates, root) in results.items():
        per_root[root]["gated" if gates else "ungated"] += 1
    per_unit = defaultdict(Counter)
    for path, (gates, root) in results.items():
        per_unit[unit_of(path)]["gated" if gates else "ungated"] += 1
    groups = defaultdict(list)
    for path in ungated:
        groups[(results[path][1], group_of(path))].append(path)

    report = Path(options.report) if options.report else work / f"{source.stem}.txt"
    lines = [f"netlist {source}", f"flip-flops {len(flops)}, behind a clock gate {len(gated)} ({coverage:.1f}%), "
             f"clock gates {gate_count}, latches {latches}", "", "by clock root (gated / all)"]
    lines += [f"  {root:40s} {counts['gated']:6d} / {sum(counts.values())}" for root, counts in sorted(per_root.items())]
    lines += ["", "by unit (gated / all)"]
    lines += [f"  {unit:40s} {counts['gated']:6d} / {sum(counts.values())}" for unit, counts in sorted(per_unit.items())]
    lines += ["", "ungated flip-flops by register (clock root, register, bits)"]
    lines += [f"  {root:12s} {group:70s} {len(members)}" for (root, group), members in sorted(groups.items())]
    report.write_text("\n".join(lines) + "\n")

    print(f"{len(flops)} flip-flops, {len(gated)} behind a clock gate, {len(ungated)} not; {gate_count} clock gates")
    for root, counts in sorted(per_root.items()):
        print(f"  {root}: {counts['gated']} of {counts['gated'] + counts['ungated']} gated")
    largest = sorted(groups.items(), key=lambda item: -len(item[1]))[:8]
    if largest:
        print("largest ungated registers: " + ", ".join(f"{group} ({len(members)})" for (_, group), members in largest))
    print(f"report: {report}")
    return common.verdict(NAME, coverage >= options.minimum, f"{coverage:.1f}%", f">={options.minimum:g}%")


def main():
    parser = argparse.ArgumentParser(description="share of flip-flops clocked through a clock gate")
    parser.add_argument("netlist", help="gate-level Verilog (flat or hierarchical) or an OpenROAD .odb")
    parser.add_argument("--top", help="top module, if the netlist holds more than one")
    parser.add_argument("--minimum", type=float, default=90.0, help="least share in percent")
    parser.add_argument("--report", help="report file (default build/scripts/clock_gates/NETLIST.txt)")
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, f">={options.minimum:g}%", lambda: check(options))


if __name__ == "__main__":
    main()
