#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
import common
from common import CannotRun

NAME = "sram_idle"
INSTANCES = {"RM_IHPSG13_1P_64x64_c2_bm_bist": 4, "RM_IHPSG13_1P_512x64_c2_bm_bist": 4,
             "RM_IHPSG13_1P_256x16_c2_bm_bist": 1}

MONITOR = """
module sram_enable_monitor #(
  parameter string KIND = ""
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  longint edges = 0;
  longint enabled = 0;
  longint reads = 0;
  longint writes = 0;
  logic selected_men;
  logic selected_wen;
  logic selected_ren;

  assign selected_men = bist_en ? bist_men : men;
  assign selected_wen = bist_en ? bist_wen : wen;
  assign selected_ren = bist_en ? bist_ren : ren;

  always @(posedge clk) begin
    edges++;
    if (men || bist_men)
      enabled++;
    if (selected_men && selected_wen)
      writes++;
    else if (selected_men && selected_ren)
      reads++;
  end

  final
    $display("SRAM_MONITOR %m %s edges %0d enabled %0d reads %0d writes %0d", KIND, edges, enabled, reads, writes);

endmodule
"""

BIND = """
bind {macro} sram_enable_monitor #(.KIND("{macro}")) u_enable_monitor (
  .clk      (A_CLK),
  .men      (A_MEN),
  .wen      (A_WEN),
  .ren      (A_REN),
  .bist_en  (A_BIST_EN),
  .bist_men (A_BIST_MEN),
  .bist_wen (A_BIST_WEN),
  .bist_ren (A_BIST_REN)
);
"""

REPORT = re.compile(r"^SRAM_MONITOR (\S+) (\S+) edges (\d+) enabled (\d+) reads (\d+) writes (\d+)$", re.M)


def build(work, netlist, timeout):
    spec = common.design()
    monitor = work / "sram_enable_monitor.sv"
    monitor.write_text(MONITOR + "".join(BIND.format(macro=macro) for macro in INSTANCES))
    cells = common.verilator_cell_models(work) if netlist else common.STDCELL_MODELS
    models = cells + common.IO_MODELS + common.SRAM_MODELS
    design_files = [netlist] if netlist else [common.ROOT / name for name in spec["files"]]
    bench = spec["bench"]
    bench_files = [common.ROOT / name for name in bench["files"]]
    common.need_files(*models, *design_files, *bench_files)
    objects = work / "obj"
    command = common.verilator(bench["top"], objects)
    command += [f"-I{common.ROOT / folder}" for folder in spec.get("inc", []) + bench.get("inc", [])]
    command += models + design_files + bench_files + [monitor]
    common.run(command, work / "build.log", timeout)
    common.need_files(objects / "bench")
    return objects / "bench", spec


def simulate(executable, spec, test, work, timeout):
    period = spec["clocks"][0]["period_ns"]
    log = work / f"{test}.log"
    try:
        text = common.run([executable, f"+test={test}", f"+period_ns={period}"], log, timeout)
    except CannotRun as problem:
        if not log.is_file() or "SRAM_MONITOR" not in log.read_text(errors="replace"):
            raise
        text = log.read_text(errors="replace")
        print(f"{test}: the bench stopped with an error ({str(problem).splitlines()[0]})")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    passed = verdicts == ["PASS"]
    counts = {}
    for path, kind, edges, enabled, reads, writes in REPORT.findall(text):
        if path in counts:
            raise CannotRun(f"{test}: two reports from {path}")
        counts[path] = (kind, int(edges), int(enabled), int(reads), int(writes))
    return passed, counts, text


def check_instances(test, counts):
    kinds = Counter(kind for kind, *_ in counts.values())
    if kinds != Counter(INSTANCES):
        raise CannotRun(f"{test}: monitors reported {dict(kinds)}, not {INSTANCES} ({sum(INSTANCES.values())} SRAMs)")


def short(path):
    return re.sub(r"\.u_enable_monitor$", "", path.split(".", 1)[1] if "." in path else path)


def check(options):
    label = Path(options.netlist).stem if options.netlist else "rtl"
    work = common.work_folder(f"{NAME}/{label}", options.work)
    netlist = common.netlist_of(options.netlist, work) if options.netlist else None
    executable, spec = build(work, netlist, options.build_timeout)
    print(f"bench built on {'the RTL' if netlist is None else netlist}")

    # full load counts are a figure to compare with the accesses, not judged
    if options.sanity:
        try:
            passed, counts, _ = simulate(executable, spec, "full_load", work, options.run_timeout)
        except CannotRun as problem:
            print(f"full_load: no counts ({problem})")
        else:
            state = "the bench passed" if passed else "the bench did not pass, so the counts run to where it stopped"
            print(f"full_load ({state}): enabled cycles against accesses")
            print(f"  {'instance':48s} {'edges':>8s} {'enabled':>8s} {'reads':>8s} {'writes':>8s} {'no access':>9s}")
            for path, (kind, edges, enabled, reads, writes) in sorted(counts.items()):
                idle = enabled - reads - writes
                print(f"  {short(path):48s} {edges:8d} {enabled:8d} {reads:8d} {writes:8d} {idle:9d}")

    passed, counts, text = simulate(executable, spec, "idle", work, options.run_timeout)
    check_instances("idle", counts)
    print("idle: enabled cycles per SRAM")
    for path, (kind, edges, enabled, reads, writes) in sorted(counts.items()):
        print(f"  {short(path):48s} edges {edges:8d} enabled {enabled:6d}")
    total = sum(enabled for _, _, enabled, _, _ in counts.values())
    problems = []
    if not passed:
        problems.append("the idle run did not end with BENCH PASS, so its idle window is not known to have run")
    silent = [short(path) for path, (_, edges, *_) in counts.items() if edges == 0]
    if silent:
        problems.append(f"no clock edge reached {', '.join(silent)}")
    if total:
        problems.append(f"{total} enabled cycles in the idle run")
    for problem in problems:
        print(f"idle: {problem}")
    return common.verdict(NAME, not problems, str(total), "==0")


def main():
    parser = argparse.ArgumentParser(description="SRAM enables in the bench's idle run")
    parser.add_argument("--netlist", help="gate-level Verilog or an OpenROAD .odb (default: the RTL of design.json)")
    parser.add_argument("--no-sanity", dest="sanity", action="store_false", help="skip the full_load counts")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=3600)
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, "==0", lambda: check(options))


if __name__ == "__main__":
    main()
