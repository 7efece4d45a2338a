#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
import common
from common import CannotRun

NAME = "power_ratios"
RUNS = ("full_load", "half_aperture", "idle")
LIMITS = {"idle": 0.15, "half_aperture": 0.60}
GATE_WINDOW = ("b_gate_start_ns", "b_gate_end_ns")
LIMIT_TEXT = "idle/full<=0.15,half/full<=0.60"

WINDOW = """
module power_window;

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns) &&
        $value$plusargs("power_vcd=%s", file)) begin
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, lomond_pcp_tb.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("POWER window %0.1f to %0.1f ns", from_ns, $realtime);
      $finish;
    end
  end

endmodule

bind lomond_pcp_tb power_window u_power_window ();
"""

POWER = """
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
if {$::env(SPEF) != ""} {
  read_spef $::env(SPEF)
} else {
  # no extraction before routing: wires estimated from the placement
  source $::env(PROJECT_RC)
  estimate_parasitics -placement
}
read_vcd -scope lomond_pcp_tb/dut $::env(VCD)
report_activity_annotation
report_power -digits 6

# power of each instance
set table [open $::env(INSTANCES) w]
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table "[string map {\\\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t[lindex $power 3]"
}
close $table

# clock trees from the pads, each cell under the nearest gate above it
set tree [open $::env(CLOCK_TREE) w]
set queue {}
foreach port {core_clk adc_clk ring_clk} {
  foreach pin [get_pins -of_objects [get_nets $port]] {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      lappend queue [get_nets -of_objects $output] $port
    }
  }
}
set seen [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net root]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    set name [string map {\\\\ {}} [get_full_name $inst]]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set cell [get_property $inst ref_name]
    set next ""
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      set kind buffer
      set next $root
    } elseif {[regexp {lgcp} $cell] && [get_property $pin lib_pin_name] eq "CLK"} {
      set kind gate
      set next $name
    } else {
      set kind sink
    }
    puts $tree "$kind\t$name\t$cell\t$root"
    if {$next ne ""} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set driven [get_nets -quiet -of_objects $output]
        if {$driven ne ""} {
          lappend queue $driven $next
        }
      }
    }
  }
}
close $tree
puts "POWER TABLES WRITTEN"
"""

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def build(work, netlist, timeout):
    spec = common.design()
    window = work / "power_window.sv"
    window.write_text(WINDOW)
    models = common.verilator_cell_models(work) + common.IO_MODELS + common.SRAM_MODELS
    bench = spec["bench"]
    bench_files = [common.ROOT / name for name in bench["files"]]
    common.need_files(*models, netlist, *bench_files)
    objects = work / "obj"
    # verilator leaves out of the trace every name that starts with an underscore, such as most of a netlist's nets
    command = common.verilator(bench["top"], objects, "--trace", "--trace-underscore")
    command += [f"-I{common.ROOT / folder}" for folder in bench.get("inc", [])]
    command += models + [netlist] + bench_files + [window]
    common.run(command, work / "build.log", timeout)
    common.need_files(objects / "bench")
    return objects / "bench", spec


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (-?[\d.]+)$", text, re.M)}


def rtl_lanes():
    found = re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", (common.ROOT / "rtl/lomond_pcp.sv").read_text())
    if found is None:
        raise CannotRun("cannot read the default LANES of rtl/lomond_pcp.sv")
    return int(found[1])


def power_of(work, test, vcd, options):
    script = work / "power.tcl"
    script.write_text(POWER)
    environment = {"LIBERTY": " ".join(str(path) for path in common.liberty(options.corner)),
                   "DATABASE": str(Path(options.odb).resolve()), "SDC": options.sdc,
                   "SPEF": str(Path(options.spef).resolve()) if options.spef else "", "VCD": str(vcd),
                   "PROJECT_RC": str(common.ROOT / "flow/set_rc.tcl"),
                   "INSTANCES": str(work / f"{test}.instances.tsv"), "CLOCK_TREE": str(work / f"{test}.clock_tree.tsv")}
    text = common.openroad(script, work / f"{test}.power.log", options.timeout, env=environment)
    if not re.search(r"^POWER TABLES WRITTEN$", text, re.M):
        raise CannotRun(f"{test}: no instance or clock-tree table ({work / f'{test}.power.log'})")
    annotated = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if annotated is None or unannotated is None:
        raise CannotRun(f"{test}: no activity annotation in {work / f'{test}.power.log'}")
    share = 100.0 * int(annotated[1]) / max(1, int(annotated[1]) + int(unannotated[1]))
    rows = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if row is None:
            raise CannotRun(f"{test}: report_power has no {group} row ({work / f'{test}.power.log'})")
        rows[group] = [float(value) for value in row.groups()]
    cells = sum(rows[group][3] for group in ("Sequential", "Combinational", "Clock"))
    check = rows["Total"][3] - rows["Macro"][3] - rows["Pad"][3]
    if abs(cells - check) > 1e-3 * max(abs(check), 1e-12):
        raise CannotRun(f"{test}: the groups of report_power do not add up to its total")
    return cells, rows, share


def output_pins(files):
    outputs = {}
    cell = pin = None
    for path in files:
        with open(path, errors="replace") as lines:
            for line in lines:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell, pin = found[1], None
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if found:
                    pin = found[1].split("[")[0]
                elif cell and pin and re.match(r'\s*direction\s*:\s*"?(output|inout)', line):
                    outputs[cell].add(pin)
    return outputs


# the instances that each instance drives
def netlist_loads(netlist, outputs):
    text = Path(netlist).read_text()
    drives = {}
    readers = {}
    for cell, name, body in re.findall(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S | re.M):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        name = name.lstrip("\\")
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            for net in re.findall(r"\\\S+|[\w$][\w$\[\]:.]*", nets):
                if "'" in net or re.fullmatch(r"\d+", net):
                    continue
                if pin in outputs.get(cell, ()):
                    drives.setdefault(name, []).append(net)
                else:
                    readers.setdefault(net, []).append(name)
    if not drives:
        raise CannotRun(f"no instance read from {netlist}")
    return {name: [reader for net in nets for reader in readers.get(net, ())] for name, nets in drives.items()}


def block_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_core":
        return "u_core root gates" if parts[1].startswith("u_cg_") else f"u_core.{parts[1]}"
    return re.sub(r"_\d+$", "", parts[0])


# Synthesis leaves most combinational cells without a hierarchical name, so such a cell is counted with the
# block that most of its loads belong to.
def attribute(names, loads, tree_cells):
    blocks = {name: "clock tree buffers" if name in tree_cells else block_of(name) for name in names}
    for _ in range(100):
        changed = 0
        for name in names:
            if blocks[name] is not None:
                continue
            found = [blocks.get(load) for load in loads.get(name, ())]
            found = [block for block in found if block and block != "clock tree buffers"]
            if found:
                blocks[name] = max(sorted(set(found)), key=found.count)
                changed += 1
        if not changed:
            break
    return {name: block or "unattributed" for name, block in blocks.items()}


def read_tables(work, test):
    instances = {}
    for line in (work / f"{test}.instances.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise CannotRun(f"{test}: unreadable line in {work / f'{test}.instances.tsv'}: {line}")
        instances[fields[0]] = (fields[1], float(fields[2]))
    tree = {}
    for line in (work / f"{test}.clock_tree.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("buffer", "gate", "sink"):
            raise CannotRun(f"{test}: unreadable line in {work / f'{test}.clock_tree.tsv'}: {line}")
        tree[fields[1]] = (fields[0], fields[2], fields[3])
    if not tree:
        raise CannotRun(f"{test}: the clock-tree walk found nothing")
    return instances, tree


def standard_cell(cell):
    return cell.startswith("sg13g2_") and not cell.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler"))


# each buffer and gate under the gate next to its clock pad, or in the trunk of that pad
def clock_subtrees(tree):
    ports = ("core_clk", "adc_clk", "ring_clk")
    subtree = {}
    for name, (kind, _, root) in tree.items():
        if kind == "sink":
            continue
        top = name if kind == "gate" else root
        while top not in ports and tree[top][2] not in ports:
            top = tree[top][2]
        subtree[name] = f"{top} trunk" if top in ports else top
    sinks = {}
    for name, (kind, cell, root) in tree.items():
        if kind != "sink":
            continue
        top = root
        while top not in ports and tree[top][2] not in ports:
            top = tree[top][2]
        key = f"{top} trunk" if top in ports else top
        counts = sinks.setdefault(key, [0, 0])
        counts[1 if cell.startswith("RM_") else 0] += 1
    return subtree, sinks


def print_breakdown(tables, power, netlist, options):
    outputs = output_pins(common.liberty(options.corner))
    loads = netlist_loads(netlist, outputs)
    first = next(iter(tables.values()))
    instances, tree = first
    tree_buffers = {name for name, (kind, _, _) in tree.items() if kind == "buffer"}
    names = [name for name, (cell, _) in instances.items()
             if standard_cell(cell) and not cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))]
    blocks = attribute(names, loads, tree_buffers)
    runs = list(tables)

    sums = {}
    for test, (table, _) in tables.items():
        for name in names:
            key = blocks[name]
            sums.setdefault(key, dict.fromkeys(runs, 0.0))[test] += table[name][1]
    for test in runs:
        total = sum(row[test] for row in sums.values())
        if abs(total - power[test]) > 0.005 * power[test]:
            raise CannotRun(f"{test}: the instances add up to {total * 1e3:.3f} mW, report_power to "
                            f"{power[test] * 1e3:.3f} mW")
    unnamed = sum(1 for name in names if block_of(name) is None and name not in tree_buffers)
    print(f"standard-cell power by block, mW ({len(names)} cells without fill; {unnamed} without a hierarchical "
          f"name are counted with the block that they drive)")
    print(f"  {'block':34s}" + "".join(f"{test:>15s}" for test in runs))
    for key in sorted(sums, key=lambda key: -sums[key][runs[0]]):
        print(f"  {key:34s}" + "".join(f"{sums[key][test] * 1e3:15.3f}" for test in runs))

    subtree, sinks = clock_subtrees(tree)
    sums = {}
    for test, (table, _) in tables.items():
        for name, key in subtree.items():
            sums.setdefault(key, dict.fromkeys(runs, 0.0))[test] += table[name][1]
    print("clock-tree buffers and gates by the gate nearest the clock pad, mW (flops and SRAM clock pins below)")
    print(f"  {'subtree':44s}" + "".join(f"{test:>15s}" for test in runs) + "    flops  SRAMs")
    for key in sorted(sums, key=lambda key: -sums[key][runs[0]]):
        flops, memories = sinks.get(key, (0, 0))
        print(f"  {key:44s}" + "".join(f"{sums[key][test] * 1e3:15.3f}" for test in runs) +
              f"  {flops:7d}  {memories:5d}")


def windows_of(executable, spec, work, options):
    period = spec["clocks"][0]["period_ns"]
    lanes = rtl_lanes()
    problems = []
    runs = {}
    for test in RUNS:
        log = work / f"{test}.log"
        text = common.run([executable, f"+test={test}", f"+period_ns={period}"], log, options.run_timeout)
        built_lanes = re.search(r"LANES = (\d+)", text)
        if built_lanes and int(built_lanes[1]) != lanes:
            raise CannotRun(f"the database has LANES = {built_lanes[1]}, the RTL default is {lanes}")
        if re.findall(r"^BENCH (PASS|FAIL)", text, re.M) != ["PASS"]:
            problems.append(f"the {test} run does not pass the bench on this netlist (log {log})")
        runs[test] = figures(text)

    windows = {}
    for test in ("full_load", "half_aperture"):
        start, end = GATE_WINDOW
        if start in runs[test] and end in runs[test]:
            windows[test] = (runs[test][start], runs[test][end])
        else:
            windows[test] = tuple(options.fixed_window)
            print(f"{test}: the bench printed no FIGURE {start} and {end}; using the fixed window "
                  f"{windows[test][0]:.0f} to {windows[test][1]:.0f} ns")
    length = windows["full_load"][1] - windows["full_load"][0]
    start = runs["idle"].get("idle_start_ns")
    if start is None:
        start = options.fixed_window[0]
        print(f"idle: the bench printed no FIGURE idle_start_ns; using the fixed window {start:.0f} to "
              f"{start + length:.0f} ns")
    windows["idle"] = (start, start + length)
    if windows["idle"][1] > runs["idle"].get("idle_end_ns", windows["idle"][1]):
        problems.append(f"the idle run is idle for less than the {length:.0f} ns of the B gate")
    return windows, problems


def check(options):
    database = Path(options.odb).resolve()
    common.need_files(database)
    label = database.parent.name + "_" + database.stem
    work = common.work_folder(f"{NAME}/{label}", options.work)
    given = {}
    for item in options.vcd:
        test, _, path = item.partition("=")
        if test not in RUNS or not path:
            raise CannotRun(f"--vcd takes RUN=FILE with RUN one of {', '.join(RUNS)}, not {item}")
        common.need_files(path)
        given[test] = Path(path).resolve()

    problems = []
    windows = {}
    netlist = None
    if len(given) < len(RUNS):
        netlist = common.netlist_of(database, work)
        if options.reuse_build and (work / "obj/bench").is_file():
            executable, spec = work / "obj/bench", common.design()
            print(f"reusing the bench built in {work / 'obj'}")
        else:
            executable, spec = build(work, netlist, options.build_timeout)
        windows, problems = windows_of(executable, spec, work, options)

    power = {}
    tables = {}
    for test in RUNS:
        if test in given:
            vcd = given[test]
            span = f"activity from {vcd}"
        else:
            vcd = work / f"{test}.vcd"
            start, end = windows[test]
            span = f"window {start:.0f} to {end:.0f} ns ({end - start:.0f} ns)"
            period = spec["clocks"][0]["period_ns"]
            log = work / f"{test}.window.log"
            text = common.run([executable, f"+test={test}", f"+period_ns={period}", f"+power_from_ns={start}",
                               f"+power_to_ns={end}", f"+power_vcd={vcd}"], log, options.run_timeout)
            if not re.search(r"^POWER window", text, re.M):
                raise CannotRun(f"{test}: the run ended before its window closed ({log})")
        cells, rows, share = power_of(work, test, vcd, options)
        tables[test] = read_tables(work, test)
        if test not in given and not options.keep_vcd:
            vcd.unlink()
        power[test] = cells
        milliwatts = {group: f"{rows[group][3] * 1e3:.3f}" for group in GROUPS}
        clock_share = 100.0 * rows["Clock"][3] / cells if cells > 0.0 else 0.0
        print(f"{test}: {span}, standard cells {cells * 1e3:.3f} mW (sequential {milliwatts['Sequential']}, "
              f"combinational {milliwatts['Combinational']}, clock {milliwatts['Clock']} = {clock_share:.1f}% of "
              f"the standard cells; left out: macros {milliwatts['Macro']}, pads {milliwatts['Pad']}), "
              f"{share:.1f}% of pins annotated")
        if share < options.annotated:
            problems.append(f"{test}: only {share:.1f}% of pins have activity from the simulation")

    if power["full_load"] <= 0.0:
        raise CannotRun("full load shows no standard-cell power")
    idle = power["idle"] / power["full_load"]
    half = power["half_aperture"] / power["full_load"]
    parasitics = f"from {options.spef}" if options.spef else "estimated from the placement"
    print(f"idle/full {idle:.3f} ({100 * idle:.1f}% against {100 * LIMITS['idle']:.0f}%), half/full {half:.3f} "
          f"({100 * half:.1f}% against {100 * LIMITS['half_aperture']:.0f}%), {options.corner} corner, "
          f"parasitics {parasitics}")
    if not netlist:
        netlist = common.netlist_of(database, work)
    print_breakdown(tables, power, netlist, options)
    if idle > LIMITS["idle"]:
        problems.append(f"idle/full {idle:.3f} is over {LIMITS['idle']}")
    if half > LIMITS["half_aperture"]:
        problems.append(f"half/full {half:.3f} is over {LIMITS['half_aperture']}")
    for problem in problems:
        print(f"{NAME}: {problem}")
    return common.verdict(NAME, not problems, f"idle/full={idle:.3f},half/full={half:.3f}", LIMIT_TEXT)


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of idle and half aperture against full load")
    parser.add_argument("odb", help="placed or routed OpenROAD database")
    parser.add_argument("--spef", help="parasitics of that database")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints, read from the project's root")
    parser.add_argument("--corner", default="typ", choices=sorted(common.CORNERS))
    # the B gate of the full_load run as the bench now places it
    parser.add_argument("--fixed-window", nargs=2, type=float, default=(311201.0, 393121.0),
                        metavar=("START_NS", "END_NS"), help="window used where the bench prints no gate window")
    parser.add_argument("--annotated", type=float, default=95.0,
                        help="least share of pins with simulated activity, percent")
    parser.add_argument("--vcd", action="append", default=[], metavar="RUN=FILE",
                        help="take a run's activity from this VCD (scope lomond_pcp_tb/dut) instead of simulating it")
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--reuse-build", action="store_true", help="take the bench already built for this database")
    parser.add_argument("--build-timeout", type=int, default=7200)
    parser.add_argument("--run-timeout", type=int, default=7200)
    parser.add_argument("--timeout", type=int, default=3600, help="for each OpenROAD session")
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, LIMIT_TEXT, lambda: check(options))


if __name__ == "__main__":
    main()
