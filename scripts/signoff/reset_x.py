#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
import common
from common import CannotRun

NAME = "reset_x"
RESET_AT_NS = 5.0
RESET_NS = 200.0
RUN_NS = 5000.0
SYNC_CYCLES = 3
CLOCKS = {"core_clk": 8.695, "adc_clk": 20.0, "ring_clk": 50.0}
OUTPUTS = {"out_clk": ("core_clk", 1), "out_frame": ("core_clk", 1), "out_valid": ("core_clk", 1),
           "out_data": ("core_clk", 12), "ring_dout": ("ring_clk", 1)}

# icarus cannot join the pad wrappers' variable ports to the inout pad pin of the kit's pad models, so the RTL
# takes these plain pads. a netlist keeps the kit's models, since its pad pins meet nets.
PADS = """
module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
"""

BENCH = """`timescale 1ns / 1ps

module reset_x_bench;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fire = 1'b0;
  logic ring_din = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic adc_frame = 1'b0;
  logic [23:0] adc_data = '0;
  logic [1:0] bit_time = '0;
  wire ring_dout;
  wire out_clk;
  wire [11:0] out_data;
  wire out_frame;
  wire out_valid;

  lomond_pcp dut (
    .adc_clk   (adc_clk),
    .adc_frame (adc_frame),
    .adc_data  (adc_data),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .fire      (fire),
    .ring_clk  (ring_clk),
    .ring_din  (ring_din),
    .ring_dout (ring_dout),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_frame (out_frame),
    .out_valid (out_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // clocks
  always begin
    #{core_low} core_clk = 1'b1;
    #{core_high} core_clk = 1'b0;
  end

  always #{adc_half} adc_clk = ~adc_clk;

  always #{ring_half} ring_clk = ~ring_clk;

  // converter frames, a bit time per adc_clk edge
  always @(adc_clk) begin
    #3.0;
    bit_time <= bit_time + 2'd1;
    adc_frame <= (bit_time == 2'd3);
    adc_data <= {{12'(bit_time * 7 + 1), 12'(bit_time * 5 + 2)}};
  end

  // reset
  initial begin
{annotate}    #{before_reset};
    $display("RESET_X before reset: out_clk %b out_frame %b out_valid %b out_data %b ring_dout %b", out_clk, out_frame,
             out_valid, out_data, ring_dout);
    #{reset_gap} rst_n = 1'b0;
    #{reset_ns} rst_n = 1'b1;
  end

{watchers}
  // clock to out_clk, which shows whether the registers took their delays
  realtime core_edge = 0.0;

  always @(posedge core_clk)
    core_edge = $realtime;

  initial begin
    #{release_ns};
    @(posedge out_clk);
    $display("RESET_X out_clk rises %0.3f ns after core_clk", $realtime - core_edge);
  end

  initial begin
    #{end_ns};
    $display("RESET_X done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
"""

WATCHER = """  // {port} from {start_ns:.1f} ns
  longint {port}_unknown = 0;
  realtime {port}_first = -1.0;

  initial begin
    #{start_ns};
    forever begin
      if ($isunknown({port})) begin
        if ({port}_unknown == 0)
          {port}_first = $realtime;
        {port}_unknown++;
      end
      @({port} or core_clk or ring_clk);
    end
  end

  final
    $display("RESET_X {port} from %0.1f ns: %0d unknown samples, first at %0.1f ns", {start_ns}, {port}_unknown,
             {port}_first);

"""

RESULT = re.compile(r"^RESET_X (\w+) from ([\d.]+) ns: (\d+) unknown samples, first at (-?[\d.]+) ns$", re.M)


# delays of every cell at the typical corner
DELAYS = """
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(SPEF) != ""} {
  read_spef $::env(SPEF)
}
write_sdf -include_typ -no_timestamp -digits 4 $::env(SDF)
"""


def plain_names(source, target):
    # icarus splits an sdf path at every dot, escaped or not, so the netlist read with the sdf has none in its names
    text = Path(source).read_text()
    renamed = {}

    def rename(match):
        name = match.group(1)
        new = name.replace(".", "__")
        if renamed.setdefault(new, name) != name:
            raise CannotRun(f"{name} and {renamed[new]} would both become {new}")
        return "\\" + new + match.group(2)

    target.write_text(re.sub(r"\\(\S+)(\s)", rename, text))
    return target


def register_delays_only(sdf):
    # only the clock-to-output delays of the registers are kept. the clock tree and the logic stay at zero delay, so
    # every register sees its edge before any Q moves, as with an ideal clock; icarus would also take hours to
    # annotate every cell of a flat netlist
    kept = []
    block = []
    depth = 0
    registers = 0
    for line in sdf.read_text().splitlines():
        bare = re.sub(r"\\.", "", line)
        opened = depth
        depth += bare.count("(") - bare.count(")")
        if opened == 1 and line.strip().startswith("(CELL"):
            block = [line]
        elif block:
            block.append(line)
        elif not re.match(r"\s*\((VOLTAGE|PROCESS|TEMPERATURE) ", line):
            kept.append(line)
        if block and depth == 1:
            celltype = re.search(r'\(CELLTYPE "(\w+)"\)', "\n".join(block))
            if celltype and re.match(r"sg13g2_(s?df|dl[hl])", celltype[1]):
                text = "\n".join(block)
                text = re.sub(r"\n\s*\(TIMINGCHECK.*?\n  \)", "", text, flags=re.S)
                kept.append(text)
                registers += 1
            block = []
    sdf.write_text("\n".join(kept) + "\n")
    return registers


def bench_text(sdf):
    watchers = ""
    starts = {}
    for port, (clock, _) in OUTPUTS.items():
        starts[port] = RESET_AT_NS + SYNC_CYCLES * CLOCKS[clock]
        watchers += WATCHER.format(port=port, start_ns=starts[port])
    core_low = round(CLOCKS["core_clk"] / 2, 3)
    annotate = f'    $sdf_annotate("{sdf}", reset_x_bench.dut);\n' if sdf else ""
    text = BENCH.format(annotate=annotate, core_low=core_low, core_high=round(CLOCKS["core_clk"] - core_low, 3),
                        adc_half=CLOCKS["adc_clk"] / 2, ring_half=CLOCKS["ring_clk"] / 2, before_reset=RESET_AT_NS - 1,
                        reset_gap=1, reset_ns=RESET_NS, release_ns=RESET_AT_NS + RESET_NS,
                        end_ns=RESET_AT_NS + RESET_NS + RUN_NS, watchers=watchers)
    return text, starts


def check(options):
    label = Path(options.netlist).stem if options.netlist else "rtl"
    work = common.work_folder(f"{NAME}/{label}", options.work)
    models = common.STDCELL_MODELS + common.SRAM_MODELS
    if options.netlist:
        design_files = [common.netlist_of(options.netlist, work)]
        models += common.IO_MODELS
    else:
        design_files = [common.ROOT / name for name in common.design()["files"]]
        pads = work / "pads.v"
        pads.write_text(PADS)
        models.append(pads)
    common.need_files(*models, *design_files)
    sdf = None
    options_icarus = []
    if options.netlist and options.delays == "sdf":
        design_files = [plain_names(design_files[0], work / "netlist_for_sdf.v")]
        sdf = work / "delays.sdf"
        script = work / "delays.tcl"
        script.write_text(DELAYS)
        environment = {"LIBERTY": " ".join(str(path) for path in common.liberty("typ")),
                       "NETLIST": str(design_files[0]), "TOP": common.design()["top"], "SPEF": str(Path(options.spef).resolve()) if options.spef else "",
                       "SDF": str(sdf)}
        common.run(["sta", "-no_init", "-no_splash", "-exit", script], work / "delays.log", options.timeout,
                   env=dict(os.environ, **environment))
        common.need_files(sdf)
        registers = register_delays_only(sdf)
        options_icarus = ["-gspecify"]
    text, starts = bench_text(sdf)
    bench = work / "reset_x_bench.sv"
    bench.write_text(text)
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns / 1ps\n")

    compiled = work / "reset_x.vvp"
    command = ["iverilog", "-g2012", *options_icarus, "-DFUNCTIONAL", "-s", "reset_x_bench", "-o", compiled, timescale,
               *models, *design_files, bench]
    compile_log = common.run(command, work / "compile.log", options.timeout)
    sorry = [line for line in compile_log.splitlines()
             if "sorry" in line and "ifnone with an edge-sensitive path" not in line]
    if sorry:
        print(f"iverilog left {len(sorry)} constructs partly supported, for example: {sorry[0]}")
    output = common.run(["vvp", "-n", compiled], work / "run.log", options.timeout)
    if sdf:
        errors = re.findall(r"^SDF ERROR.*$", output, re.M)
        if errors:
            raise CannotRun(f"{len(errors)} errors in annotating {sdf}, the first: {errors[0]}")
        print(f"clock-to-output delays of {registers} registers from {sdf.name} (typical corner"
              f"{', with ' + options.spef if options.spef else ', no parasitics'})")
    if "RESET_X done" not in output:
        raise CannotRun(f"the simulation did not reach its end (log {work / 'run.log'})")
    lag = re.search(r"^RESET_X out_clk rises ([\d.]+) ns after core_clk$", output, re.M)
    results = {port: (float(start), int(count), float(first)) for port, start, count, first in RESULT.findall(output)}
    missing = sorted(set(OUTPUTS) - set(results))
    if missing:
        raise CannotRun(f"no result for {', '.join(missing)}")

    release = RESET_AT_NS + RESET_NS
    before = re.search(r"^RESET_X before reset: (.*)$", output, re.M)
    if before is None:
        raise CannotRun("the bench printed no values from before the reset")
    print(f"{options.netlist or 'the RTL'}: rst_n low from {RESET_AT_NS:g} to {release:g} ns, "
          f"run to {release + RUN_NS:g} ns")
    print(f"  before reset: {before[1]}")
    print(f"  out_clk rises {float(lag[1]):.3f} ns after core_clk" if lag else "  out_clk never rises after the reset")
    total = 0
    for port, (start, count, first) in results.items():
        total += count
        state = f"unknown {count} times, first at {first:.1f} ns" if count else "known throughout"
        clock = OUTPUTS[port][0]
        print(f"  {port:10s} checked from {start:6.1f} ns ({SYNC_CYCLES} {clock} cycles into reset): {state}")
    if total == 0 and lag is None:
        raise CannotRun("out_clk never rose after the reset")
    if total == 0 and sdf and float(lag[1]) == 0.0:
        raise CannotRun("out_clk rises with core_clk, so the register delays were not annotated")
    return common.verdict(NAME, total == 0, str(total), "==0")


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation: no control output unknown after reset")
    parser.add_argument("--netlist", help="gate-level Verilog or an OpenROAD .odb (default: the RTL of design.json)")
    parser.add_argument("--delays", choices=("sdf", "none"), default="sdf",
                        help="netlist cell delays: sdf (from Liberty by OpenSTA) or none (the kit's zero-delay models)")
    parser.add_argument("--spef", help="parasitics for the delays of a placed or routed netlist")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, "==0", lambda: check(options))


if __name__ == "__main__":
    main()
