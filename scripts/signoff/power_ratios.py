#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
import common
from common import CannotRun

NAME = "power_ratios"
LIMITS = {"idle": 0.15, "half_aperture": 0.60}
WINDOWS = {"full_load": ("b_gate_start_ns", "b_gate_end_ns"), "half_aperture": ("b_gate_start_ns", "b_gate_end_ns"),
           "idle": ("idle_start_ns", None)}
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
}
read_vcd -scope lomond_pcp_tb/dut $::env(VCD)
report_activity_annotation
report_power -digits 6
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
    command = ["verilator", "--binary", "--timing", "--trace", "-j", str(common.THREADS), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-Wno-ASSIGNIN", "-DFUNCTIONAL", "--top-module", bench["top"], "--Mdir", objects, "-o", "bench"]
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
                   "SPEF": str(Path(options.spef).resolve()) if options.spef else "", "VCD": str(vcd)}
    text = common.openroad(script, work / f"{test}.power.log", options.timeout, env=environment)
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


def check(options):
    database = Path(options.odb).resolve()
    common.need_files(database)
    label = database.parent.name + "_" + database.stem
    work = common.work_folder(f"{NAME}/{label}", options.work)
    netlist = common.netlist_of(database, work)
    executable, spec = build(work, netlist, options.build_timeout)
    period = spec["clocks"][0]["period_ns"]
    lanes = rtl_lanes()

    problems = []
    runs = {}
    for test in ("full_load", "half_aperture", "idle"):
        log = work / f"{test}.log"
        text = common.run([executable, f"+test={test}", f"+period_ns={period}"], log, options.run_timeout)
        found = figures(text)
        passed = re.findall(r"^BENCH (PASS|FAIL)", text, re.M) == ["PASS"]
        built_lanes = re.search(r"LANES = (\d+)", text)
        if built_lanes and int(built_lanes[1]) != lanes:
            raise CannotRun(f"the database has LANES = {built_lanes[1]}, the RTL default is {lanes}")
        if not passed:
            problems.append(f"the {test} run does not pass the bench on this netlist (log {log})")
        runs[test] = found
    gate = runs["full_load"]
    windows = {}
    for test in ("full_load", "half_aperture"):
        start, end = WINDOWS[test]
        if start in runs[test] and end in runs[test]:
            windows[test] = (runs[test][start], runs[test][end])
        else:
            windows[test] = tuple(options.fixed_window)
            print(f"{test}: the bench printed no FIGURE {start} and {end}; using the fixed window "
                  f"{windows[test][0]:.0f} to {windows[test][1]:.0f} ns")
    length = windows["full_load"][1] - windows["full_load"][0]
    if "idle_start_ns" in runs["idle"]:
        windows["idle"] = (runs["idle"]["idle_start_ns"], runs["idle"]["idle_start_ns"] + length)
    else:
        windows["idle"] = (options.fixed_window[0], options.fixed_window[0] + length)
        print(f"idle: the bench printed no FIGURE idle_start_ns; using the fixed window {windows['idle'][0]:.0f} to "
              f"{windows['idle'][1]:.0f} ns")
    if "idle_end_ns" in runs["idle"] and windows["idle"][1] > runs["idle"]["idle_end_ns"]:
        problems.append(f"the idle run is idle for less than the {length:.0f} ns of the B gate")

    power = {}
    for test, (start, end) in windows.items():
        vcd = work / f"{test}.vcd"
        text = common.run([executable, f"+test={test}", f"+period_ns={period}", f"+power_from_ns={start}",
                           f"+power_to_ns={end}", f"+power_vcd={vcd}"], work / f"{test}.window.log", options.run_timeout)
        if not re.search(r"^POWER window", text, re.M):
            raise CannotRun(f"{test}: the run ended before its window closed ({work / f'{test}.window.log'})")
        cells, rows, share = power_of(work, test, vcd, options)
        if not options.keep_vcd:
            vcd.unlink()
        power[test] = cells
        print(f"{test}: {start:.0f} to {end:.0f} ns, standard cells {cells * 1e3:.3f} mW (sequential "
              f"{rows['Sequential'][3] * 1e3:.3f}, combinational {rows['Combinational'][3] * 1e3:.3f}, clock "
              f"{rows['Clock'][3] * 1e3:.3f}; left out: macros {rows['Macro'][3] * 1e3:.3f}, pads {rows['Pad'][3] * 1e3:.3f}), "
              f"{share:.1f}% of pins annotated")
        if share < options.annotated:
            problems.append(f"{test}: only {share:.1f}% of pins have activity from the simulation")

    if power["full_load"] <= 0.0:
        raise CannotRun("full load shows no standard-cell power")
    idle = power["idle"] / power["full_load"]
    half = power["half_aperture"] / power["full_load"]
    print(f"idle/full {idle:.3f} (limit {LIMITS['idle']}), half/full {half:.3f} (limit {LIMITS['half_aperture']}), "
          f"{options.corner} corner, {'with ' + options.spef if options.spef else 'no parasitics'}")
    if idle > LIMITS["idle"]:
        problems.append(f"idle/full {idle:.3f} is over {LIMITS['idle']}")
    if half > LIMITS["half_aperture"]:
        problems.append(f"half/full {half:.3f} is over {LIMITS['half_aperture']}")
    for problem in problems:
        print(f"{NAME}: {problem}")
    return common.verdict(NAME, not problems, f"idle/full={idle:.3f},half/full={half:.3f}", LIMIT_TEXT)


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the idle and half-aperture runs against full load")
    parser.add_argument("odb", help="placed or routed OpenROAD database")
    parser.add_argument("--spef", help="parasitics of that database")
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints, read from the project's root")
    parser.add_argument("--corner", default="typ", choices=sorted(common.CORNERS))
    parser.add_argument("--fixed-window", nargs=2, type=float, default=(311201.0, 393121.0), metavar=("START_NS", "END_NS"),
                        help="window used where the bench prints no gate window")
    parser.add_argument("--annotated", type=float, default=95.0, help="least share of pins with simulated activity, percent")
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--build-timeout", type=int, default=7200)
    parser.add_argument("--run-timeout", type=int, default=7200)
    parser.add_argument("--timeout", type=int, default=3600, help="for each OpenROAD session")
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, LIMIT_TEXT, lambda: check(options))


if __name__ == "__main__":
    main()
