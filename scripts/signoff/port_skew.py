#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
import common
from common import CannotRun

NAME = "port_skew"
CORNERS = ("slow", "fast")
SHARE = 0.02
FLOOR_NS = 0.3

# one corner per session
SCRIPT = r"""
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(RC)
  estimate_parasitics -placement
}

# capture flops, followed from each converter pad through buffers, delay cells and logic
set block [ord::get_db_block]
set captures {}
set seen {}
foreach port [get_ports {adc_data[*] adc_frame}] {
  set name [get_full_name $port]
  set pending {}
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
      lappend pending [[$inst findITerm p2c] getNet]
    }
  }
  if {![llength $pending]} {
    puts "PORT_SKEW error no input pad on $name"
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $name/[$net getName]]} continue
    dict set seen $name/[$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_s?df} $cell]} {
        if {$pin eq "D"} {
          dict lappend captures [$inst getName] $name
        }
        continue
      }
      if {[regexp {^sg13g2_(dl[hl]|s?lgcp)} $cell] || [$master getType] ne "CORE"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
puts "PORT_SKEW period [get_property [get_clocks adc_clk] period]"
puts "PORT_SKEW captures [dict size $captures]"

# clock arrival and input slack of each
set bus [get_ports {adc_data[*] adc_frame}]
dict for {flop ports} $captures {
  set pin [get_pins -of_objects [get_cells $flop] -filter "lib_pin_name == D"]
  foreach delay {max min} {
    set ends [find_timing_paths -from $bus -to $pin -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      puts "PORT_SKEW unconstrained $delay $flop"
      continue
    }
    set end [lindex $ends 0]
    set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
    puts [format "PORT_SKEW path %s %s %s %.4f %.4f %s" $delay $flop $edge [expr {[$end slack] * 1e9}] \
      [expr {[$end target_clk_delay] * 1e9}] [lsort -unique $ports]]
  }
}
puts "PORT_SKEW done"
"""

PATH = re.compile(r"^PORT_SKEW path (max|min) (\S+) (rise|fall) (-?[\d.]+) (-?[\d.]+) (.+)$", re.M)


def run_corner(options, corner, work):
    script = work / "port_skew.tcl"
    script.write_text(SCRIPT)
    rc = common.ROOT / "flow/set_rc.tcl"
    if not options.spef:
        common.need_files(rc)
    environment = {"LIBERTY": " ".join(str(path) for path in common.liberty(corner)),
                   "DATABASE": str(Path(options.database).resolve()), "SDC": str(Path(options.sdc).resolve()),
                   "SPEF": str(Path(options.spef).resolve()) if options.spef else "", "RC": str(rc)}
    text = common.openroad(script, work / f"{corner}.log", options.timeout, env=environment)
    errors = re.findall(r"^(?:PORT_SKEW error|\[ERROR|Error:).*$", text, re.M)
    if errors:
        raise CannotRun(f"{corner}: {errors[0]} (log {work / f'{corner}.log'})")
    if "PORT_SKEW done" not in text:
        raise CannotRun(f"{corner}: the session stopped early (log {work / f'{corner}.log'})")
    period = re.search(r"^PORT_SKEW period ([\d.eE+-]+)$", text, re.M)
    count = re.search(r"^PORT_SKEW captures (\d+)$", text, re.M)
    if not period or not count or int(count[1]) == 0:
        raise CannotRun(f"{corner}: no adc_clk period or no capture flops found (log {work / f'{corner}.log'})")
    flops = {}
    for delay, flop, edge, slack, arrival, ports in PATH.findall(text):
        entry = flops.setdefault(flop.replace("\\", ""), {"ports": ports.replace("{", "").replace("}", "")})
        entry[delay] = (edge, float(slack), float(arrival))
    unconstrained = [(delay, flop.replace("\\", ""))
                     for delay, flop in re.findall(r"^PORT_SKEW unconstrained (\w+) (\S+)$", text, re.M)]
    if len(flops) != int(count[1]) and not unconstrained:
        raise CannotRun(f"{corner}: {count[1]} capture flops but {len(flops)} read back")
    return float(period[1]), flops, unconstrained


def shown(value):
    return f"{value:7.3f}" if value is not None else "      ?"


def check(options):
    source = Path(options.database).resolve()
    common.need_files(source, options.sdc, *([options.spef] if options.spef else []))
    if source.suffix != ".odb":
        raise CannotRun(f"{source} is not an OpenROAD database")
    label = options.label or source.stem
    parasitics = options.spef or "estimated from placement (no SPEF given)"
    print(f"{source}: {options.sdc}, parasitics {parasitics}")
    problems = []
    worst = 0.0
    limit_text = ""
    for corner in CORNERS:
        corner_work = common.work_folder(f"{NAME}/{label}/{corner}", Path(options.work) / corner if options.work else None)
        period, flops, unconstrained = run_corner(options, corner, corner_work)
        limit = options.limit if options.limit is not None else max(SHARE * period, FLOOR_NS)
        limit_text = f"<={limit:g}ns"
        # the late arrival, which the hold check takes
        arrivals = {flop: entry["min"][2] for flop, entry in flops.items() if "min" in entry}
        mean = sum(arrivals.values()) / len(arrivals) if arrivals else 0.0
        print(f"{corner}: {len(flops)} capture flops, adc_clk period {period:g} ns, clock arrival mean {mean:.3f} ns, "
              f"allowed {limit:.3f} ns from the mean")
        print(f"  {'flop':52s} {'edge':4s} {'arrival':>8s} {'offset':>7s} {'setup':>7s} {'hold':>7s}  input")
        for flop in sorted(flops):
            entry = flops[flop]
            setup = entry.get("max", ("?", None, None))
            hold = entry.get("min", ("?", None, None))
            edge = hold[0] if hold[0] != "?" else setup[0]
            arrival = arrivals.get(flop)
            offset = arrival - mean if arrival is not None else None

            print(f"  {flop:52s} {edge:4s} {shown(arrival):>8s} {shown(offset)} {shown(setup[1])} {shown(hold[1])}"
                  f"  {entry['ports']}")
            for check_name, value in (("setup", setup[1]), ("hold", hold[1])):
                if value is None:
                    problems.append(f"{corner}: {flop} has no {check_name} path from the converter bus")
                elif value < 0:
                    problems.append(f"{corner}: {check_name} slack {value:.3f} ns at {flop}")
        for delay, flop in unconstrained:
            if flop not in flops:
                problems.append(f"{corner}: {flop} has no {delay} path from the converter bus")
        if arrivals:
            spread = max(arrivals.values()) - min(arrivals.values())
            deviation = max(abs(value - mean) for value in arrivals.values())
            worst = max(worst, deviation)
            setups = [entry["max"][1] for entry in flops.values() if "max" in entry]
            holds = [entry["min"][1] for entry in flops.values() if "min" in entry]
            print(f"  {corner}: arrivals {min(arrivals.values()):.3f} to {max(arrivals.values()):.3f} ns "
                  f"(spread {spread:.3f} ns, largest offset {deviation:.3f} ns), worst setup "
                  f"{min(setups, default=float('nan')):.3f} ns, worst hold {min(holds, default=float('nan')):.3f} ns")
            for edge in ("rise", "fall"):
                group = [arrivals[flop] for flop, entry in flops.items()
                         if flop in arrivals and entry["min"][0] == edge]
                if group:
                    print(f"  {corner}: {len(group)} {edge}-edge flops, arrivals {min(group):.3f} to {max(group):.3f} ns, "
                          f"mean {sum(group) / len(group):.3f} ns")
            if deviation > limit:
                problems.append(f"{corner}: a clock arrival is {deviation:.3f} ns from the mean, over {limit:.3f} ns")
    for problem in problems[:12]:
        print(f"problem: {problem}")
    if len(problems) > 12:
        print(f"problem: {len(problems) - 12} more like these")
    return common.verdict(NAME, not problems, f"{worst:.3f}ns", limit_text)


def main():
    parser = argparse.ArgumentParser(description="clock arrival and input slack at the converter capture flops")
    parser.add_argument("database", help="OpenROAD .odb after clock tree synthesis")
    parser.add_argument("--spef", help="parasitics (default: estimated from placement)")
    parser.add_argument("--sdc", default=str(common.ROOT / "constraints/func.sdc"))
    parser.add_argument("--limit", type=float, help="largest offset from the mean arrival in ns "
                        "(default: 2%% of the adc_clk period or 0.3 ns, whichever is larger)")
    parser.add_argument("--label", help="name of the work folder (default: the database's name)")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", help="work folder")
    options = parser.parse_args()
    common.main(NAME, "<=limit", lambda: check(options))


if __name__ == "__main__":
    main()
