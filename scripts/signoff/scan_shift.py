#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
import common
from common import CannotRun
from netlist import Netlist

NAME = "scan_shift"
CHAINS = 10
CLOCKS = ("core_clk", "adc_clk", "ring_clk")
PERIOD_NS = 50.0
EXTRA_BITS = 16
SCAN_FLOP = re.compile(r"sg13g2_sdf")
FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[hl]")
GATE = re.compile(r"sg13g2_s?lgcp_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d|dlygate)_")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_MUX = re.compile(r"sg13g2_mux2_")
FIRST_STAGE = re.compile(r"sync.*stage1")
SUPPLIES = {"iovdd", "iovss", "vdd", "vss", "VDD", "VSS"}

# Each clock rises at its own offset, so that a chain which depends on another clock's edge is seen to fail.
OFFSETS_NS = {"core_clk": 0.0, "adc_clk": 7.0, "ring_clk": 19.0}

BENCH = """`timescale 1ns / 1ps

module scan_shift_bench;

{declarations}
  lomond_pcp dut (.*);

  // clocks
{clocks}
  // static controls
  initial begin
{controls}  end

{chains}
  initial begin
    #{end_ns};
{results}    $display("SCAN_SHIFT done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
"""

CLOCK = """  initial begin
    {clock} = 1'b0;
    #{offset};
    forever begin
      {clock} = 1'b1;
      #{half};
      {clock} = 1'b0;
      #{half};
    end
  end

"""

# the input changes and the output is sampled a quarter period after the falling edge, so that a chain whose
# falling-edge flops come first shifts exactly one bit per period as well
CHAIN = """  // chain {index} on {clock}
  logic [{last}:0] chain_{index}_in = {cycles}'b{bits};
  logic [{last}:0] chain_{index}_out;
  logic [{last}:0] chain_{index}_unknown;

  initial begin
    adc_data[{index}] = 1'b0;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge {clock});
      #{quarter};
      chain_{index}_out[cycle] = out_data[{index}];
      chain_{index}_unknown[cycle] = $isunknown(out_data[{index}]);
      adc_data[{index}] = chain_{index}_in[cycle];
    end
  end

"""

RESULT = re.compile(r"^SCAN_SHIFT chain (\d+) out ([01xz]+) unknown ([01xz]+)$", re.M)


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.drivers = {}
        self.loads = defaultdict(list)
        for path, (master, pins) in netlist.cells.items():
            for pin, (direction, net) in pins.items():
                if direction == "output" and not net.startswith("1'b"):
                    if net in self.drivers:
                        raise CannotRun(f"net {net} has two drivers, {self.drivers[net][0]} and {path}")
                    self.drivers[net] = (path, pin)
                elif direction in ("input", "inout") and pin not in SUPPLIES:
                    self.loads[net].append((path, pin))

    def master(self, path):
        return self.netlist.cells[path][0]

    def pin(self, path, pin):
        pins = self.netlist.cells[path][1]
        if pin not in pins:
            raise CannotRun(f"{path} ({self.master(path)}) has no connection on {pin}")
        return pins[pin][1]

    def pad_output(self, port):
        path = f"u_pad_{port}.u_cell"
        if path not in self.netlist.cells:
            raise CannotRun(f"no pad cell {path}")
        return self.pin(path, "p2c")

    def source_of(self, net):
        # follows buffers back to the net that they repeat
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or not BUFFER.match(self.master(driver[0])):
                return net
            net = self.pin(driver[0], "A")
        raise CannotRun(f"a loop of buffers at {net}")


def clock_domains(design):
    # every flop's clock and edge, followed forward from the clock pads
    domains = defaultdict(set)
    for clock in CLOCKS:
        pending = [(design.pad_output(clock), False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for path, pin in design.loads.get(net, []):
                master = design.master(path)
                if (FLOP.match(master) or LATCH.match(master)) and pin in ("CLK", "GATE", "GATE_N"):
                    falling = inverted != (pin == "GATE_N")
                    domains[path].add((clock, "fall" if falling else "rise"))
                    continue
                passes = (BUFFER.match(master) or INVERTER.match(master) or (GATE.match(master) and pin == "CLK")
                          or (CLOCK_MUX.match(master) and pin in ("A0", "A1")))
                if not passes:
                    continue
                flip = inverted != bool(INVERTER.match(master))
                for output, (direction, next_net) in design.netlist.cells[path][1].items():
                    if direction == "output" and not next_net.startswith("1'b"):
                        pending.append((next_net, flip))
    return domains


def trace_chain(design, index):
    # from the scan multiplexer back along SCD pins to the scan input pad
    start = design.pad_output(f"adc_data_{index}")
    mux = f"u_scan_mux_{index}.u_cell"
    if mux not in design.netlist.cells:
        raise CannotRun(f"no scan multiplexer {mux}")
    net = design.pin(mux, "A1")
    members = []
    inverted = False
    seen = set()
    while net != start:
        if net in seen:
            return None, inverted, f"a loop at {net}"
        seen.add(net)
        if net.startswith("1'b"):
            return None, inverted, f"a constant {net[3:]} after {len(members)} flops from the output"
        driver = design.drivers.get(net)
        if driver is None:
            return None, inverted, f"undriven net {net} after {len(members)} flops from the output"
        path, pin = driver
        master = design.master(path)
        if SCAN_FLOP.match(master) and pin in ("Q", "Q_N"):
            members.append(("flop", path))
            inverted ^= pin == "Q_N"
            net = design.pin(path, "SCD")
        elif LATCH.match(master) and pin in ("Q", "Q_N"):
            members.append(("lockup", path))
            inverted ^= pin == "Q_N"
            net = design.pin(path, "D")
        elif BUFFER.match(master):
            net = design.pin(path, "A")
        elif INVERTER.match(master):
            inverted = not inverted
            net = design.pin(path, "A")
        else:
            return None, inverted, f"{master} {path} drives {net}, {len(members)} flops from the output"
    members.reverse()
    return members, inverted, None


def check_chain(members, domains):
    problems = []
    flops = [path for kind, path in members if kind == "flop"]
    if not flops:
        return ["no flops"]
    previous = None
    lockup = False
    for kind, path in members:
        if kind == "lockup":
            lockup = True
            continue
        found = domains.get(path, set())
        if len(found) != 1:
            problems.append(f"{path} is clocked by {sorted(found) or 'no source clock'}")
            previous = None
            continue
        current = next(iter(found))
        if previous and current != previous and not lockup:
            # a rising-edge flop may follow a falling-edge flop of the same clock, since it captures half a period later
            if not (current[0] == previous[0] and previous[1] == "fall" and current[1] == "rise"):
                problems.append(f"{'/'.join(previous)} to {'/'.join(current)} without a lockup before {path}")
        previous = current
        lockup = False
    if FIRST_STAGE.search(flops[-1]):
        problems.append(f"it ends on the synchronizer first stage {flops[-1]}")
    return problems


def structure(design):
    domains = clock_domains(design)
    scan_flops = {path for path, (master, _) in design.netlist.cells.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        raise CannotRun("no scan flops (sg13g2_sdf*) in the netlist")
    chains = []
    owner = {}
    problems = []
    for index in range(CHAINS):
        members, inverted, broken = trace_chain(design, index)
        chain_problems = [f"broken: {broken}"] if broken else check_chain(members, domains)
        flops = [path for kind, path in members or [] if kind == "flop"]
        for path in flops:
            if path in owner:
                chain_problems.append(f"{path} is also in chain {owner[path]}")
            owner[path] = index
        edges = sorted({edge for path in flops for _, edge in domains.get(path, set())})
        clock = sorted({clock for path in flops for clock, _ in domains.get(path, set())})
        chains.append({"index": index, "members": members, "length": len(flops), "inverted": inverted,
                       "lockups": sum(1 for kind, _ in members or [] if kind == "lockup"), "problems": chain_problems,
                       "clock": clock[0] if len(clock) == 1 else None, "edges": edges,
                       "first": flops[0] if flops else "", "last": flops[-1] if flops else ""})
        problems += [f"chain {index}: {problem}" for problem in chain_problems]

    outside = sorted(scan_flops - set(owner))
    if outside:
        problems.append(f"{len(outside)} scan flops are on no chain, for example {outside[0]}")

    # scan enable and test mode
    scan_enable = design.pad_output("scan_en")
    test_mode = design.pad_output("test_mode")
    wrong_enable = [path for path in scan_flops | {path for path, (master, _) in design.netlist.cells.items()
                                                    if GATE.match(master)}
                    if design.source_of(design.pin(path, "SCE")) != scan_enable]
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan flops or clock gates have SCE apart from scan_en, "
                        f"for example {wrong_enable[0]}")
    wrong_select = [index for index in range(CHAINS)
                    if design.source_of(design.pin(f"u_scan_mux_{index}.u_cell", "S")) != test_mode]
    if wrong_select:
        problems.append(f"scan multiplexers {wrong_select} are not selected by test_mode")
    return chains, problems, len(scan_flops)


def bench_text(netlist, chains, cycles, seed):
    module = netlist.modules[netlist.top]
    declarations = ""
    for port in module.ports:
        width = module.ranges.get(port)
        kind = "logic" if module.directions.get(port) == "input" else "wire"
        span = f" [{width[0]}:{width[1]}]" if width else ""
        declarations += f"  {kind}{span} {port};\n"
    for needed in ("adc_data", "out_data", "test_mode", "scan_en", "rst_n", *CLOCKS):
        if needed not in module.ports:
            raise CannotRun(f"the top module has no port {needed}")

    clocks = "".join(CLOCK.format(clock=clock, offset=OFFSETS_NS[clock], half=PERIOD_NS / 2) for clock in CLOCKS)
    controls = ""
    for port in module.ports:
        if module.directions.get(port) != "input" or port in CLOCKS:
            continue
        value = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1"}.get(port, "'0")
        if port == "adc_data":
            controls += "".join(f"    adc_data[{bit}] = 1'b0;\n" for bit in range(CHAINS, 24))
            continue
        controls += f"    {port} = {value};\n"

    generator = random.Random(seed)
    stimulus = {}
    chain_ports = set()
    text = ""
    results = ""
    for chain in chains:
        if chain["clock"] is None or chain["length"] == 0:
            continue
        bits = [generator.randint(0, 1) for _ in range(cycles)]
        stimulus[chain["index"]] = bits
        index = chain["index"]
        chain_ports.add(index)
        text += CHAIN.format(index=index, clock=chain["clock"], last=cycles - 1, cycles=cycles,
                             bits="".join(str(bit) for bit in reversed(bits)), quarter=PERIOD_NS / 4)
        results += (f'    $display("SCAN_SHIFT chain {index} out %b unknown %b", chain_{index}_out, '
                    f"chain_{index}_unknown);\n")
    for index in range(CHAINS):
        if index not in chain_ports:
            controls += f"    adc_data[{index}] = 1'b0;\n"
    end_ns = OFFSETS_NS["ring_clk"] + (cycles + 2) * PERIOD_NS
    return BENCH.format(declarations=declarations, clocks=clocks, controls=controls, chains=text, end_ns=end_ns,
                        results=results), stimulus


def simulate(work, netlist_file, netlist, chains, cycles, seed, timeout):
    text, stimulus = bench_text(netlist, chains, cycles, seed)
    bench = work / "scan_shift_bench.sv"
    bench.write_text(text)
    models = common.verilator_cell_models(work) + common.IO_MODELS + common.SRAM_MODELS
    common.need_files(*models)
    objects = work / "obj"
    # unset state starts random, so a bit that the chain does not set is unlikely to match the pattern
    command = common.verilator("scan_shift_bench", objects, "--x-assign", "unique", "--x-initial", "unique")
    common.run(command + models + [netlist_file, bench], work / "build.log", timeout)
    common.need_files(objects / "bench")
    output = common.run([objects / "bench", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                        work / "run.log", timeout)
    if "SCAN_SHIFT done" not in output:
        raise CannotRun(f"the simulation did not reach its end (log {work / 'run.log'})")
    found = {int(index): (out[::-1], unknown[::-1]) for index, out, unknown in RESULT.findall(output)}
    missing = sorted(set(stimulus) - set(found))
    if missing:
        raise CannotRun(f"no result for chains {missing}")
    return stimulus, found


def compare(chain, bits, out, unknown, pattern):
    # bit t of the output must be bit t - length of the input, from the first pattern bit to the end
    length = chain["length"]
    flip = 1 if chain["inverted"] else 0
    errors = 0
    unknowns = 0
    first = None
    for cycle in range(length, len(bits)):
        expected = str(bits[cycle - length] ^ flip)
        if out[cycle] in "xz" or unknown[cycle] != "0":
            unknowns += 1
        if out[cycle] != expected:
            errors += 1
            first = cycle if first is None else first
    checked = len(bits) - length
    if checked < pattern:
        raise CannotRun(f"chain {chain['index']}: only {checked} bits checked, fewer than {pattern}")
    return checked, errors, unknowns, first


def check(options):
    source = Path(options.netlist).resolve()
    work = common.work_folder(f"{NAME}/{source.stem}", options.work)
    netlist_file = common.netlist_of(source, work)
    models = common.STDCELL_MODELS[1:] + common.IO_MODELS + common.SRAM_MODELS[1:]
    common.need_files(*models)
    netlist = Netlist([netlist_file], options.top, models)
    netlist.resolve()
    design = Design(netlist)
    chains, problems, scan_flops = structure(design)

    print(f"{source}: {scan_flops} scan flops, {CHAINS} chains")
    print(f"  {'chain':5s} {'clock':14s} {'length':>6s} {'lockups':>7s}  first / last")
    for chain in chains:
        clock = f"{chain['clock'] or '?'}/{'+'.join(chain['edges']) or '?'}"
        print(f"  {chain['index']:<5d} {clock:14s} {chain['length']:6d} {chain['lockups']:7d}  "
              f"{chain['first']} / {chain['last']}")
    for problem in problems:
        print(f"structure: {problem}")

    lengths = [chain["length"] for chain in chains]
    pattern = max(lengths) + EXTRA_BITS
    cycles = max(lengths) + pattern
    stimulus, found = simulate(work, netlist_file, netlist, chains, cycles, options.seed, options.timeout)
    print(f"shift: {cycles} periods of {PERIOD_NS:g} ns on every clock, pattern of {pattern} bits, seed {options.seed}")
    failed = 0
    for chain in chains:
        index = chain["index"]
        if index not in stimulus:
            print(f"  chain {index}: not simulated, its structure is broken")
            failed += 1
            continue
        out, unknown = found[index]
        checked, errors, unknowns, first = compare(chain, stimulus[index], out, unknown, pattern)
        state = "exact" if errors == 0 and unknowns == 0 else \
            f"{errors} wrong, {unknowns} unknown, first wrong at period {first}"
        print(f"  chain {index}: {checked} bits out after {chain['length']} periods, {state}")
        failed += errors > 0 or unknowns > 0
    failed += len(problems)
    return common.verdict(NAME, failed == 0, str(failed), "==0")


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist, traced and shifted in simulation")
    parser.add_argument("netlist", help="gate-level Verilog or an OpenROAD .odb")
    parser.add_argument("--top", help="top module, if the netlist holds more than one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, "==0", lambda: check(options))


if __name__ == "__main__":
    main()
