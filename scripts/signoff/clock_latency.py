#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
import common
from common import CannotRun

NAME = "clock_latency"
CLOCKS = ("core_clk", "out_clk", "adc_clk", "ring_clk")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "mbist")
EXTRACTION = {"slow": "slow_1p08V_125C.spef", "typ": "typ_1p20V_25C.spef", "fast": "fast_1p32V_m40C.spef"}
ROOT_GATES = "u_core.u_cg_*"
JUDGED = ("slow", "func", "core_clk")

# one corner and mode per session, since a session with several corners mixes their latencies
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
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  set unannotated [regexp -inline {Found (\d+) unannotated} $annotation]
  set partial [regexp -inline {Found (\d+) partially unannotated} $annotation]
  puts "LATENCY annotation [lindex $unannotated 1] [lindex $partial 1]"
} else {
  source $::env(RC)
  estimate_parasitics -placement
}
# the timing graph must exist before a pin's arrival is read, or the session crashes
report_worst_slack -max -digits 3

foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] {get_full_name $source}]
  puts [format "LATENCY clock %s %.4f %d %s" [get_name $clock] [get_property $clock period] \
    [get_property $clock is_generated] [join $sources ,]]
}

# Each clock net is followed back through buffers, inverters and clock gates to its pad or port. The result is kept for
# every net on the way, so each branch is walked once.
set paths [dict create]
proc clock_path {net} {
  global paths
  set walked {}
  while {1} {
    if {$net eq "NULL"} {
      set known {0 {} unconnected}
      break
    }
    if {[dict exists $paths $net]} {
      set known [dict get $paths $net]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      set known [list 0 {} [expr {[llength $ports] ? "port:[lindex $ports 0]" : "undriven:[$net getName]"}]]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend walked [list $net buffer ""]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      lappend walked [list $net inverter ""]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      lappend walked [list $net gate [$inst getName]]
      set net [[$inst findITerm CLK] getNet]
    } elseif {$master eq "sg13g2_IOPadIn"} {
      set ports [lmap bterm [[[$inst findITerm pad] getNet] getBTerms] {$bterm getName}]
      set known [list 0 {} "pad:[join $ports ,]"]
      break
    } else {
      set known [list 0 {} "$master:[$inst getName]"]
      break
    }
  }
  lassign $known inversions gates root
  foreach step [lreverse $walked] {
    lassign $step step_net kind name
    if {$kind eq "inverter"} {
      incr inversions
    } elseif {$kind eq "gate"} {
      lappend gates $name
    }
    dict set paths $step_net [list $inversions $gates $root]
  }
  return [list $inversions $gates $root]
}

# register and SRAM clock pins
set latches 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^sg13g2_dl} $cell]} {
    incr latches
    continue
  }
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  lassign [clock_path [[sta::sta_to_db_pin $pin] getNet]] inversions gates root
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    set arrival none
  }
  puts [format "LATENCY sink %s %s %s %d %s %s %s" [get_full_name $pin] $cell \
    [expr {[llength $clocks] ? [join $clocks ,] : "none"}] $inversions $arrival [string map {" " _} $root] \
    [expr {[llength $gates] ? [join $gates ,] : "-"}]]
}
puts "LATENCY latches $latches"

# a generated clock is read where its data is timed, from the worst path that it captures
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  set ends [find_timing_paths -path_group [get_name $clock] -path_delay max -group_path_count 1]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    puts [format "LATENCY generated %s %.4f %s" [get_name $clock] [expr {[$end target_clk_delay] * 1e9}] \
      [get_full_name [$end pin]]]
  } else {
    puts "LATENCY generated [get_name $clock] none -"
  }
}

# root gate enables
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(ROOT_GATES) $name] || ![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} continue
  set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == GATE"]
  set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    puts "LATENCY enable $name none -"
    continue
  }
  set end [lindex $ends 0]
  puts [format "LATENCY enable %s %.4f %s" $name [expr {[$end slack] * 1e9}] [get_full_name [get_property $end startpoint]]]
}
puts "LATENCY done"
"""

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
LINES = {
    "clock": re.compile(rf"^LATENCY clock (\S+) ({NUMBER}) ([01]) ?(\S*)$"),
    "sink": re.compile(rf"^LATENCY sink (\S+) (\S+) (\S+) (\d+) ({NUMBER}|none) (\S+) (\S+)$"),
    "latches": re.compile(r"^LATENCY latches (\d+)$"),
    "annotation": re.compile(r"^LATENCY annotation (\d+) (\d+)$"),
    "generated": re.compile(rf"^LATENCY generated (\S+) ({NUMBER}|none) (\S+)$"),
    "enable": re.compile(rf"^LATENCY enable (\S+) ({NUMBER}|none) (\S+)$"),
    "done": re.compile(r"^LATENCY done$"),
}


def plain(name):
    return name.replace("\\", "")


def parse(text, where):
    """Read one session's tagged lines, or raise CannotRun."""
    errors = re.findall(r"^(?:\[ERROR.*|Error:.*)$", text, re.M)
    if errors:
        raise CannotRun(f"{where}: {errors[0]}")
    session = {"clocks": {}, "sinks": [], "generated": {}, "enables": {}, "latches": None, "annotation": None,
               "done": False}
    for line in text.splitlines():
        if not line.startswith("LATENCY"):
            continue
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CannotRun(f"{where}: unparsed line: {line}")
        if session["done"]:
            raise CannotRun(f"{where}: a line after the end of the session: {line}")
        if kind == "clock":
            name, period, generated, sources = match.groups()
            session["clocks"][name] = {"period": float(period), "generated": generated == "1",
                                       "sources": sources.split(",") if sources else []}
        elif kind == "sink":
            pin, cell, clocks, inversions, arrival, root, gates = match.groups()
            session["sinks"].append({
                "pin": plain(pin), "instance": plain(pin.rsplit("/", 1)[0]), "cell": cell,
                "clocks": [] if clocks == "none" else clocks.split(","), "inversions": int(inversions),
                "arrival": None if arrival == "none" else float(arrival), "root": plain(root),
                "gates": [] if gates == "-" else [plain(gate) for gate in gates.split(",")]})
        elif kind == "latches":
            session["latches"] = int(match[1])
        elif kind == "annotation":
            session["annotation"] = (int(match[1]), int(match[2]))
        elif kind == "generated":
            name, latency, pin = match.groups()
            session["generated"][name] = (None if latency == "none" else float(latency), plain(pin))
        elif kind == "enable":
            gate, slack, start = match.groups()
            session["enables"][plain(gate)] = (None if slack == "none" else float(slack), plain(start))
        else:
            session["done"] = True
    if not session["done"]:
        raise CannotRun(f"{where}: the session stopped early (no end line)")
    missing = [clock for clock in CLOCKS if clock not in session["clocks"]]
    if missing:
        raise CannotRun(f"{where}: clock {', '.join(missing)} not defined")
    if session["latches"] is None:
        raise CannotRun(f"{where}: no latch count")
    return session


def offsets_of(config):
    """Offset registers of the sign-off configuration: globs, reason and the intended offset in ns, if stated."""
    common.need_files(config)
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    entries = []
    for entry in settings.get("timing", {}).get("offset", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        reason = entry.get("reason", "")
        figure = re.search(r"about (\d+(?:\.\d+)?) ns (ahead of|behind|after)", reason)
        intended = None
        if figure:
            intended = float(figure[1]) * (-1 if figure[2] == "ahead of" else 1)
        entries.append({"names": names, "reason": reason, "intended": intended})
    return entries


# Aimed apart by the tree besides the configuration's offset registers: the out_clk divider, which is forwarded with
# the output bus and stays on its branch, and the SRAM clock pins, which flow/clock_balance.tcl aims ahead of the
# latest register (0.90 ns at the slow corner, 0.40 ns at the fast one) in place of hold cells on their inputs.
DIVIDER = {"names": ["u_core.u_out.out_clk*"], "intended": None,
           "reason": "The out_clk divider register stays with the output bus registers, since out_clk is forwarded "
                     "with the data and both are timed at the pins."}
SRAM_AIM = {"slow": 0.90, "typ": 0.65, "fast": 0.40}
SRAM = {"names": ["RM_IHPSG13_*"], "intended": None,
        "reason": "SRAM clock pins are aimed ahead of the latest register, 0.90 ns at the slow corner and 0.40 ns at "
                  "the fast one, so that their input hold needs few delay cells."}


def offset_entry(instance, offsets, cell=""):
    for entry in offsets:
        if any(fnmatch.fnmatchcase(instance, glob) for glob in entry["names"]):
            return entry
    if any(fnmatch.fnmatchcase(instance, glob) for glob in DIVIDER["names"]):
        return DIVIDER
    if fnmatch.fnmatchcase(cell, SRAM["names"][0]):
        return SRAM
    return None


def wrapper(gate):
    return re.sub(r"\.u_cell$", "", re.sub(r"\.u_gate\.u_cell$", "", gate))


def branch_of(gates):
    root = "-"
    local = "-"
    rest = list(gates)
    if rest and fnmatch.fnmatchcase(rest[0], ROOT_GATES):
        root = wrapper(rest.pop(0))
    if rest:
        local = " > ".join(wrapper(gate) for gate in rest)
    if root == "-" and local == "-":
        return ("ungated", "-")
    return (root, local)


def statistics(values):
    if not values:
        return None
    low = min(values)
    high = max(values)
    return {"count": len(values), "min": low, "mean": sum(values) / len(values), "max": high, "spread": high - low}


def analyse(session, offsets, where):
    """Latency of every sink by clock and branch, with the offset registers apart."""
    clocks = session["clocks"]
    sinks = []
    unclocked = []
    for sink in session["sinks"]:
        if not sink["clocks"] or sink["arrival"] is None:
            unclocked.append(sink["pin"])
            continue
        for clock in sink["clocks"]:
            if clock not in clocks:
                raise CannotRun(f"{where}: {sink['pin']} is clocked by {clock}, which the session did not list")
            # A falling-edge register sees the source's falling edge, half a period after the rising one, as a rising
            # edge at its pin behind an odd number of inverters.
            edge = "fall" if sink["inversions"] % 2 else "rise"
            latency = sink["arrival"] - (clocks[clock]["period"] / 2 if edge == "fall" else 0.0)
            if latency < 0:
                raise CannotRun(f"{where}: {sink['pin']} reads {sink['arrival']:.3f} ns on its {edge} edge, which "
                                f"is no latency of {clock} (period {clocks[clock]['period']:g} ns)")
            entry = offset_entry(sink["instance"], offsets, sink["cell"])
            sinks.append(dict(sink, clock=clock, edge=edge, latency=latency, branch=branch_of(sink["gates"]),
                              offset=entry))
    roots = Counter(sink["root"] for sink in sinks if not sink["root"].startswith(("pad:", "port:")))
    result = {"sinks": sinks, "unclocked": unclocked, "roots": roots, "clocks": {}, "branches": {}, "offsets": {}}
    for clock in CLOCKS:
        if clocks[clock]["generated"]:
            continue
        members = [sink for sink in sinks if sink["clock"] == clock]
        kept = [sink for sink in members if sink["offset"] is None]
        if not kept:
            raise CannotRun(f"{where}: no register or SRAM clock pin on {clock}")
        result["clocks"][clock] = statistics([sink["latency"] for sink in kept])
        result["clocks"][clock]["edges"] = Counter(sink["edge"] for sink in kept)
        result["clocks"][clock]["apart"] = len(members) - len(kept)
        groups = defaultdict(list)
        for sink in kept:
            groups[sink["branch"]].append(sink)
        rows = []
        for branch, group in groups.items():
            row = statistics([sink["latency"] for sink in group])
            row["branch"] = branch
            row["edges"] = Counter(sink["edge"] for sink in group)
            rows.append(row)
        result["branches"][clock] = sorted(rows, key=lambda row: row["mean"])
        result["offsets"][clock] = [sink for sink in members if sink["offset"] is not None]
        result["clocks"][clock]["all"] = statistics([sink["latency"] for sink in members])
        result["clocks"][clock]["srams"] = statistics([sink["latency"] for sink in members if sink["offset"] is SRAM])
    return result


def edges_text(edges):
    return "+".join(f"{edges[edge]} {edge}" for edge in ("rise", "fall") if edges.get(edge))


def ns(value):
    return "      -" if value is None else f"{value:7.3f}"


def report(results, sessions, options, offsets, work):
    lines = []
    summary_rows = []
    for (corner, mode), result in results.items():
        session = sessions[(corner, mode)]
        lines.append(f"{corner} {mode}: {len(result['sinks'])} register and SRAM clock pins"
                     + (f", {len(result['unclocked'])} without a clock" if result["unclocked"] else "")
                     + (f", {session['latches']} latches left out" if session["latches"] else ""))
        if session["annotation"]:
            lines.append("  parasitics: {} drivers without and {} partly without annotation".format(
                *session["annotation"]))
        for root, count in sorted(result["roots"].items()):
            lines.append(f"  {count} clock pins traced back to {root}, not to a pad or port")
        lines.append(f"  {'clock':9s} {'count':>6s} {'min':>7s} {'mean':>7s} {'max':>7s} {'spread':>7s}  edges")
        for clock in CLOCKS:
            if clock in result["clocks"]:
                row = result["clocks"][clock]
                apart = f", {row['apart']} offset registers apart" if row["apart"] else ""
                lines.append(f"  {clock:9s} {row['count']:6d} {ns(row['min'])} {ns(row['mean'])} {ns(row['max'])} "
                             f"{ns(row['spread'])}  {edges_text(row['edges'])}{apart}")
                macros = [sink["latency"] for sink in result["sinks"]
                          if sink["clock"] == clock and not sink["cell"].startswith("sg13g2_") and not sink["offset"]]
                if macros:
                    lines.append(f"  {'':9s} {len(macros):6d} {ns(min(macros))} {'':7s} {ns(max(macros))} {'':7s}  "
                                 f"of them SRAM clock pins")
                summary_rows.append([corner, mode, clock, "all", "", row["count"], *(
                    f"{row[key]:.4f}" for key in ("min", "mean", "max", "spread")), edges_text(row["edges"])])
                for branch in result["branches"][clock]:
                    summary_rows.append([corner, mode, clock, *branch["branch"], branch["count"], *(
                        f"{branch[key]:.4f}" for key in ("min", "mean", "max", "spread")), edges_text(branch["edges"])])
            else:
                latency, pin = session["generated"].get(clock, (None, "-"))
                where = f"at {pin}, the source latency of its worst captured path" if latency is not None else \
                    "times no path in this mode"
                lines.append(f"  {clock:9s} {'-':>6s} {ns(latency)} {'':7s} {'':7s} {'':7s}  {where}")
                if latency is not None:
                    summary_rows.append([corner, mode, clock, "port", pin, 1, *([f"{latency:.4f}"] * 3), "0.0000", "rise"])
        shown = options.all_branches or (corner, mode) == JUDGED[:2]
        if shown:
            for clock in CLOCKS:
                if clock not in result["branches"]:
                    continue
                rows = result["branches"][clock]
                width = max(len("local gate"), *(len(row["branch"][1]) for row in rows))
                lines.append(f"  {clock} by branch, {corner} {mode}")
                lines.append(f"    {'root gate':22s} {'local gate':{width}s} {'count':>5s} {'min':>7s} {'mean':>7s} "
                             f"{'max':>7s} {'spread':>7s}")
                for row in rows:
                    root, local = row["branch"]
                    lines.append(f"    {root:22s} {local:{width}s} {row['count']:5d} {ns(row['min'])} {ns(row['mean'])} "
                                 f"{ns(row['max'])} {ns(row['spread'])}"
                                 + (f"  {edges_text(row['edges'])}" if row["edges"].get("fall") else ""))
            for clock, members in result["offsets"].items():
                if not members:
                    continue
                mean = result["clocks"][clock]["mean"]
                lines.append(f"  {clock} offset registers, {corner} {mode}, against the mean of {mean:.3f} ns")
                latest = result["clocks"][clock]["max"]
                for sink in sorted(members, key=lambda sink: sink["instance"]):
                    if sink["offset"] is SRAM:
                        lines.append(f"    {sink['instance']:52s} {sink['latency']:7.3f} {sink['latency'] - latest:+7.3f}  "
                                     f"against the latest register, aimed -{SRAM_AIM[corner]:.2f}")
                        continue
                    intended = sink["offset"]["intended"]
                    lines.append(f"    {sink['instance']:52s} {sink['latency']:7.3f} {sink['latency'] - mean:+7.3f}  "
                                 f"intended {'%+.1f' % intended if intended is not None else 'not stated'}")
                for entry in offsets + [DIVIDER, SRAM]:
                    lines.append(f"    reason: {entry['reason']}")
            if session["enables"]:
                lines.append(f"  root gate enables, worst setup slack, {corner} {mode}")
                for gate, (slack, start) in sorted(session["enables"].items()):
                    lines.append(f"    {wrapper(gate):24s} {ns(slack)}  from {start}")
        lines.append("")
    print("\n".join(lines))

    with open(work / "latency_summary.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["corner", "mode", "clock", "root_gate", "local_gate", "count", "min_ns", "mean_ns", "max_ns",
                         "spread_ns", "edges"])
        writer.writerows(summary_rows)
    for (corner, mode), result in results.items():
        with open(work / f"{corner}_{mode}_sinks.csv", "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["pin", "cell", "clock", "edge", "arrival_ns", "latency_ns", "root_gate", "local_gate",
                             "offset", "tree_root"])
            for sink in sorted(result["sinks"], key=lambda sink: sink["pin"]):
                writer.writerow([sink["pin"], sink["cell"], sink["clock"], sink["edge"], f"{sink['arrival']:.4f}",
                                 f"{sink['latency']:.4f}", *sink["branch"], "yes" if sink["offset"] else "",
                                 sink["root"]])
    with open(work / "enables.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["corner", "mode", "gate", "setup_slack_ns", "startpoint"])
        for (corner, mode), session in sessions.items():
            for gate, (slack, start) in sorted(session["enables"].items()):
                writer.writerow([corner, mode, gate, "" if slack is None else f"{slack:.4f}", start])
    print(f"tables: {work}/latency_summary.csv, {work}/*_sinks.csv, {work}/enables.csv")


def parasitics_of(options):
    if options.spef_dir and options.spef:
        raise CannotRun("give either --spef-dir or --spef")
    files = {}
    if options.spef_dir:
        files = {corner: Path(options.spef_dir) / EXTRACTION[corner] for corner in options.corners}
    for item in options.spef or []:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            raise CannotRun(f"--spef takes CORNER=FILE with a corner of {', '.join(CORNERS)}, not {item}")
        files[corner] = Path(path)
    if files:
        missing = [corner for corner in options.corners if corner not in files]
        if missing:
            raise CannotRun(f"no parasitics for {', '.join(missing)}")
        common.need_files(*(files[corner] for corner in options.corners))
    return {corner: path.resolve() for corner, path in files.items()}


def run_session(options, corner, mode, parasitics, work):
    environment = {"LIBERTY": " ".join(str(path) for path in common.liberty(corner)),
                   "DATABASE": str(Path(options.database).resolve()),
                   "SDC": str(common.ROOT / f"constraints/{mode}.sdc"),
                   "SPEF": str(parasitics.get(corner, "")), "RC": str(common.ROOT / "flow/set_rc.tcl"),
                   "ROOT_GATES": ROOT_GATES + ".u_gate.u_cell"}
    log = work / f"{corner}_{mode}.log"
    start = time.time()
    common.openroad(work / "clock_latency.tcl", log, options.timeout, env=environment)
    return log, time.time() - start


def check(options):
    options.corners = [corner.strip() for corner in options.corners.split(",") if corner.strip()]
    options.modes = [mode.strip() for mode in options.modes.split(",") if mode.strip()]
    unknown = [name for name in options.corners if name not in CORNERS] + [name for name in options.modes
                                                                           if name not in MODES]
    if unknown:
        raise CannotRun(f"unknown corner or mode {', '.join(unknown)}")
    offsets = offsets_of(options.config)
    pairs = [(corner, mode) for corner in options.corners for mode in options.modes]

    if options.replay:
        folder = Path(options.replay).resolve()
        logs = {pair: folder / f"{pair[0]}_{pair[1]}.log" for pair in pairs}
        common.need_files(*logs.values())
        work = common.work_folder(f"{NAME}/replay", options.work)
        print(f"sessions read back from {options.replay}")
    else:
        source = Path(options.database).resolve()
        common.need_files(source, common.ROOT / "flow/set_rc.tcl",
                          *(common.ROOT / f"constraints/{mode}.sdc" for mode in options.modes))
        if source.suffix != ".odb":
            raise CannotRun(f"{source} is not an OpenROAD database")
        parasitics = parasitics_of(options)
        label = options.label or source.stem
        work = common.work_folder(f"{NAME}/{label}", options.work)
        (work / "clock_latency.tcl").write_text(SCRIPT)
        print(f"{source}")
        for corner in options.corners:
            print(f"  {corner}: parasitics "
                  + (str(parasitics[corner]) if corner in parasitics else
                     "estimated from placement with flow/set_rc.tcl (no extraction given)"))
        common.THREADS = options.threads
        start = time.time()
        logs = {}
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            running = {pair: pool.submit(run_session, options, *pair, parasitics, work) for pair in pairs}
            for pair, future in running.items():
                logs[pair], seconds = future.result()
                print(f"  {pair[0]} {pair[1]}: session of {seconds:.0f} s")
        print(f"  {len(pairs)} sessions in {time.time() - start:.0f} s, {options.jobs} at a time")
    print()

    sessions = {pair: parse(logs[pair].read_text(errors="replace"), f"{pair[0]} {pair[1]} ({logs[pair]})")
                for pair in pairs}
    results = {pair: analyse(sessions[pair], offsets, f"{pair[0]} {pair[1]}") for pair in pairs}
    report(results, sessions, options, offsets, work)

    corner, mode, clock = JUDGED
    if (corner, mode) not in results:
        raise CannotRun(f"the verdict needs the {corner} corner in {mode} mode")
    judged = results[(corner, mode)]["clocks"][clock]
    spread = judged["spread"]
    if judged["srams"]:
        print(f"{clock} SRAM clock pins at the {corner} corner in {mode}: {judged['srams']['min']:.3f} to "
              f"{judged['srams']['max']:.3f} ns, {judged['max'] - judged['srams']['max']:.3f} to "
              f"{judged['max'] - judged['srams']['min']:.3f} ns ahead of the latest register (aimed {SRAM_AIM[corner]:.2f})")
    print(f"{clock} latency spread at the {corner} corner in {mode} over every register and SRAM clock pin: "
          f"{judged['all']['spread']:.3f} ns")
    print(f"{clock} latency spread at the {corner} corner in {mode}, offset registers, the out_clk divider and the "
          f"SRAM clock pins apart: {spread:.3f} ns (limit {options.limit:g} ns)")
    return common.verdict(NAME, spread <= options.limit, f"{spread:.3f}ns", f"<={options.limit:g}ns")


def main():
    parser = argparse.ArgumentParser(description="clock latency at the register and SRAM clock pins, by clock and "
                                     "gated branch")
    parser.add_argument("database", nargs="?", help="OpenROAD .odb after clock tree synthesis")
    parser.add_argument("--spef-dir", help="sign-off extraction folder, one SPEF per corner")
    parser.add_argument("--spef", action="append", metavar="CORNER=FILE", help="parasitics of one corner")
    parser.add_argument("--label", help="name of the work folder (default: the database's name)")
    parser.add_argument("--work", help="work folder")
    parser.add_argument("--limit", type=float, default=0.5, help="largest core_clk spread at the slow corner in func, ns")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--config", default=str(common.ROOT / "signoff/lomond_pcp.toml"),
                        help="sign-off configuration with the offset registers")
    parser.add_argument("--all-branches", action="store_true", help="print the branch table of every corner and mode")
    parser.add_argument("--jobs", type=int, default=2, help="openroad sessions at a time")
    parser.add_argument("--threads", type=int, default=2, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--replay", metavar="DIR", help="read the session logs CORNER_MODE.log in DIR instead of "
                        "running openroad")
    options = parser.parse_args()
    if not options.database and not options.replay:
        parser.error("a database is needed")
    common.main(NAME, f"<={options.limit:g}ns", lambda: check(options))


if __name__ == "__main__":
    main()
