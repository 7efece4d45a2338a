#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "signoff"))
import common
import reset_x
from common import CannotRun

NAME = "views_netlist"
BENCH = Path(__file__).resolve().parent / "netlist_tb.sv"
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
SUPPLY_PINS = {"VDD", "VSS", "iovdd", "iovss", "vdd", "vss", "VDD!", "VSS!", "VDDARRAY!", "VDDARRAY"}


def simulate(netlist, work, timeout):
    # register clock-to-output delays only, as the reset check does, since the kit's models lose bits behind a
    # clock tree in a zero-delay run
    plain = reset_x.plain_names(netlist, work / "netlist_for_sdf.v")
    sdf = work / "delays.sdf"
    script = work / "delays.tcl"
    script.write_text(reset_x.DELAYS)
    environment = {"LIBERTY": " ".join(str(path) for path in common.liberty("typ")), "NETLIST": str(plain),
                   "TOP": "lomond_pcp", "SPEF": "", "SDF": str(sdf)}
    common.run(["sta", "-no_init", "-no_splash", "-exit", script], work / "delays.log", timeout,
               env=dict(os.environ, **environment))
    common.need_files(sdf)
    registers = reset_x.register_delays_only(sdf)
    if registers == 0:
        raise CannotRun(f"no register delays in {sdf}")

    bench = work / "netlist_tb.sv"
    bench.write_text(BENCH.read_text().replace(
        "    // reset\n", f'    $sdf_annotate("{sdf}", netlist_tb.dut);\n\n    // reset\n'))
    models = common.STDCELL_MODELS + common.SRAM_MODELS + common.IO_MODELS
    common.need_files(*models, plain, bench)
    compiled = work / "netlist_tb.vvp"
    common.run(["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL", "-s", "netlist_tb", "-o", compiled, *models, plain,
                bench], work / "compile.log", timeout)
    output = common.run(["vvp", "-n", compiled], work / "run.log", timeout)
    errors = re.findall(r"^SDF ERROR.*$", output, re.M)
    if errors:
        raise CannotRun(f"{len(errors)} errors in annotating {sdf}, the first: {errors[0]}")
    done = re.search(r"^VIEWS_SIM done at ([\d.]+) ns, (\d+) errors$", output, re.M)
    if done is None:
        raise CannotRun(f"the simulation did not reach its end (log {work / 'run.log'})")
    print(f"simulation of {netlist.name}: kit models, clock-to-output delays of {registers} registers (typical corner)")
    for line in re.findall(r"^VIEWS_SIM (.*)$", output, re.M):
        print(f"  {line}")
    return int(done[2]), "reset released" in output


def cells(netlist, work, timeout):
    # yosys reads the netlist with every cell left as an unknown box, so that supply pins are read as written
    stem = netlist.name.replace(".", "_")
    dump = work / f"{stem}.json"
    common.run(["yosys", "-q", "-p", f"read_verilog {netlist}; hierarchy -top lomond_pcp; write_json {dump}"],
               work / f"{stem}.yosys.log", timeout)
    common.need_files(dump)
    modules = json.loads(dump.read_text())["modules"]
    if "lomond_pcp" not in modules:
        raise CannotRun(f"{dump} has no module lomond_pcp")
    top = modules["lomond_pcp"]
    names = {}
    for number, net in top["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, number)
    ports = {name: port["direction"] for name, port in top["ports"].items()}
    result = {}
    for instance, cell in top["cells"].items():
        result[instance] = (cell["type"], {pin: [names.get(bit, bit) for bit in bits]
                                           for pin, bits in cell["connections"].items()})
    return result, ports, top["netnames"]


def compare(plain, powered, work, timeout):
    plain_cells, plain_ports, plain_nets = cells(plain, work, timeout)
    powered_cells, powered_ports, powered_nets = cells(powered, work, timeout)
    problems = []
    print(f"{plain.name}: {len(plain_cells)} cells, {len(plain_ports)} ports; "
          f"{powered.name}: {len(powered_cells)} cells, {len(powered_ports)} ports")
    if set(plain_cells) != set(powered_cells):
        problems.append(f"{len(set(plain_cells) ^ set(powered_cells))} cells are in only one of the netlists")
    extra_ports = set(powered_ports) - set(plain_ports)
    if set(plain_ports) - set(powered_ports):
        problems.append(f"ports missing with supplies: {sorted(set(plain_ports) - set(powered_ports))}")
    if extra_ports != SUPPLIES:
        problems.append(f"supply ports {sorted(extra_ports)}, expected {sorted(SUPPLIES)}")

    # signal pins by net name, supply pins on supply nets
    plain_index = {bit: name for name, net in plain_nets.items() for bit in net["bits"]}
    powered_index = {bit: name for name, net in powered_nets.items() for bit in net["bits"]}
    supplied = Counter()
    differing = 0
    for instance in sorted(set(plain_cells) & set(powered_cells)):
        plain_type, plain_pins = plain_cells[instance]
        powered_type, powered_pins = powered_cells[instance]
        if plain_type != powered_type:
            problems.append(f"{instance} is {plain_type} and {powered_type}")
            continue
        for pin, bits in plain_pins.items():
            if [plain_index.get(bit, bit) for bit in bits] != [powered_index.get(bit, bit) for bit in
                                                              powered_pins.get(pin, [])]:
                differing += 1
        for pin in set(powered_pins) - set(plain_pins):
            nets = [powered_index.get(bit, str(bit)) for bit in powered_pins[pin]]
            if pin not in SUPPLY_PINS or not all(net in SUPPLIES for net in nets):
                problems.append(f"{instance} ({powered_type}) pin {pin} on {nets}, which is no supply")
            else:
                supplied[nets[0]] += 1
    if differing:
        problems.append(f"{differing} signal pins are on different nets in the two netlists")
    print("supply pins: " + ", ".join(f"{net} {count}" for net, count in sorted(supplied.items())))
    if not supplied:
        problems.append(f"{powered.name} connects no supply pin")
    return problems


def check(options):
    views = Path(options.views).resolve()
    plain = views / "lomond_pcp.v"
    powered = views / "lomond_pcp.pg.v"
    common.need_files(plain, powered, BENCH)
    work = common.work_folder("views_netlist", options.work)
    problems = []
    errors, released = simulate(plain, work, options.timeout)
    if not released:
        problems.append("the simulation did not release the reset")
    if errors:
        problems.append(f"the simulation reported {errors} errors")
    problems += compare(plain, powered, work, options.timeout)
    for problem in problems[:12]:
        print(f"problem: {problem}")
    return common.verdict(NAME, not problems, str(len(problems)), "==0")


def main():
    parser = argparse.ArgumentParser(description="simulates the netlist view and compares it with its supply twin")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, "==0", lambda: check(options))


if __name__ == "__main__":
    main()
