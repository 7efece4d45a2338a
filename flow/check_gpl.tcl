# openroad flow/check_gpl.tcl with DATABASE, MODE and SLOW_LIBS set
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
# While the mode's SDC is read, a query that matches nothing stops it, where OpenSTA would only warn.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [strict_QUERY {*}$args]
    if {![llength $found]} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc constraints/$::env(MODE).sdc} message]} {
  fail "constraints/$::env(MODE).sdc: $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename strict_$query $query
}

proc report_lines {arguments} {
  set report [file join [file dirname $::env(DATABASE)] check_setup_$::env(MODE).txt]
  check_setup -verbose {*}$arguments > $report
  set channel [open $report]
  set lines [split [string trimright [read $channel]] "\n"]
  close $channel
  return $lines
}

set problems [lsearch -all -inline -regexp [report_lines {-no_clock -loops -generated_clocks -multiple_clock}] {^(Warning|Error)}]
if {[llength $problems]} {
  fail "check_setup in mode $::env(MODE): [join $problems {; }]"
}

# check_setup also lists the endpoints that only a set_max_delay times, clock sources, which end no path, and the
# scan pins that stitching will drive later.
set sources [concat {*}[lmap clock [all_clocks] {lmap pin [$clock sources] {get_full_name $pin}}]]
set endpoints [lsearch -all -inline -regexp [report_lines -unconstrained_endpoints] {^\s+\S}]
set unconstrained {}
foreach name [lmap line $endpoints {string trim $line}] {
  set pin [sta::find_pin $name]
  if {$name in $sources || [llength [find_timing_paths -to $pin]]} continue
  if {$pin ne "NULL" && [$pin net] eq "NULL" && [regexp {/(SCD|SCE)$} $name]} continue
  lappend unconstrained $name
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints in mode $::env(MODE), such as [lrange $unconstrained 0 4]"
}

# An input without a delay starts no timed path, unless a set_max_delay bounds it or case analysis holds it.
set inputs [lsearch -all -inline -regexp [report_lines -no_input_delay] {^\s+\S}]
set unbudgeted {}
foreach name [lmap line $inputs {string trim $line}] {
  set pin [sta::find_pin $name]
  if {$name in $sources || [sta::pin_case_logic_value $pin] in {0 1} || [llength [find_timing_paths -from $pin]]} continue
  lappend unbudgeted $name
}
if {[llength $unbudgeted]} {
  fail "inputs with no input delay in mode $::env(MODE): $unbudgeted"
}

# macros
# Each SRAM is placed and fixed inside the core, on the manufacturing grid, and overlaps no other macro.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax]
        && [$next yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
# Every supply pin of every cell, macro and pad is on a supply net, and each core supply net is one piece from its
# pads to every fixed instance. Cells are not on their rows before detailed placement, so only the macros and pads are
# held to the grid's geometry here.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [file join [file dirname $::env(DATABASE)] grid_$net.rpt]} message]} {
    fail "supply $net: $message"
  }
}

if {[llength $failures]} {
  puts "check_gpl $::env(MODE): [llength $failures] failures"
  exit 1
}
puts "check_gpl $::env(MODE): passed"
