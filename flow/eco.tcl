# openroad flow/eco.tcl with ECO_ROUND, DATABASE, SCAN_PLAN, SLOW_SPEF, TYP_SPEF, FAST_SPEF, SLOW_LIBS, TYP_LIBS,
# FAST_LIBS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and OUTPUT set
# The ECO runs in two rounds, the second on the first's routed database with its own extraction, and only the first
# places the scan-input delay cells (its SCAN_PLAN is empty in the second).
# Setup and hold are repaired on the routed database with the sign-off command's extraction at each corner, and only
# the nets that changed are routed again. The flow's own extraction reads the cuts at the technology LEF's
# resistance and sign-off's at 20 ohm, and on route-2 their worst setup slacks differed by 0.8 ns.
# hold at the typical corner is not bounded by the other two (signoff-4 read -0.030 ns there)
define_corners slow typ fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(TYP_LIBS) {
  read_liberty -corner typ $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(DATABASE)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# output hold is settled one corner at a time by flow/eco_outputs.tcl
set_false_path -hold -to [get_ports {out_data[*] out_frame out_valid}]
source flow/set_rc.tcl
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner typ $::env(TYP_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# delay cells over their limit on the extraction
# A delay cell cannot be sized up, and the repair below sizes drivers by its own estimate of the wire, so it left
# hold20004 at 275 fF on the first round's extraction and 311 fF against 300 at sign-off (release 1.2). Each delay
# cell over its limit less CAP_MARGIN is split by groups of loads or followed by a buffer once the repair has started.
source flow/eco_loads.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_limits [delay_cell_limits [concat $::env(SLOW_LIBS) $::env(TYP_LIBS) $::env(FAST_LIBS)]]
set delay_share [expr {1 - $::env(CAP_MARGIN) / 100.0}]
# loads further apart than a street's width, or in two bands, get a delay cell each
set delay_reach [expr {150 * $dbu}]
set ::delay_cell_serial 0
write_hold_slacks $::env(HOLD_START) {fast typ slow} 0.3
set start_slacks [hold_slacks {fast typ slow} 0.3]
set overloaded [delay_cells_over $delay_limits $delay_share {slow typ fast}]
foreach entry $overloaded {
  lassign $entry name cap limit
  puts [format "ECO: delay cell %s drives %.1f fF on the extraction, limit %.1f fF" $name [expr {$cap * 1e15}] \
    [expr {$limit * 1e15}]]
}

# repair
# Cells that the repair adds, resizes or moves lose the wires of their nets, which are then routed again.
remove_fillers
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
source flow/route_layers.tcl
global_route -start_incremental
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# scan-input delay cells, counted by flow/eco_scan.tcl; each stands halfway along the net that it splits
set scan_cells 0
set file [open $::env(SCAN_PLAN)]
foreach line [split [string trim [read $file]] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line name count
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "ECO: scan plan pin $name not found"
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x0 y0
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x1 y1
    set box [$block getCoreArea]
    set x [expr {min(max(($x0 + $x1) / 2, [$box xMin]), [$box xMax]) / double($dbu)}]
    set y [expr {min(max(($y0 + $y1) / 2, [$box yMin]), [$box yMax]) / double($dbu)}]
    set label scan_hold_$scan_cells
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name $net] -load_pins [list [get_full_name $pin]] \
      -location [list $x $y] -buffer_name $label -net_name ${label}_net
    incr scan_cells
  }
}
close $file
puts "ECO: $scan_cells scan-input delay cells"
# The functional repair sees the scan inputs held off by case analysis, so it took the scan and output delay cells for
# plain buffers and sized them down (all 24 scan cells ended as sg13g2_buf_1 in signoff-2).
set held [get_cells -quiet {scan_hold_* out_*hold_*}]
set_dont_touch $held
puts "ECO: [llength $held] delay cells held from repair"
source flow/eco_clocks.tcl
# drivers over the limits by the extraction
# The repair sizes a driver by its own estimate of the wire, which does not see a route round an SRAM, so a net that
# the extraction finds over the slew or capacitance limit gets a driver stronger by one and a half times its excess
# (u_core.u_ref.u_mem.u_sram/A_ADDR[4] read 1.68 ns against 0.60 on a buf_1 before the ECO of signoff-4). This runs
# ahead of the repair, which would otherwise resize the driver by its estimate and hide the miss.
# The report names a pin as instance/port. Brackets in a flat instance name are escaped for get_pins, but a macro's bus
# port such as A_BIST_ADDR[0] is matched only as written: escaped too, the reference SRAM's address pins were not found,
# and their drivers were never upsized (signoff-6 and its trials).
proc pin_by_name {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  set inst [string range $name 0 [expr {$slash - 1}]]
  set port [string range $name [expr {$slash + 1}] end]
  return [get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/$port"]
}
proc upsize_drivers {held} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set excess [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name limit value]} continue
    set pin [pin_by_name $name]
    # a port's driver is its pad, whose board-load limits are judged under the sign-off's macro pins
    if {$pin eq "" && [llength [get_ports -quiet $name]] == 1} continue
    if {$pin eq ""} {
      error "ECO: pin $name of the slew and capacitance report not found"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_full_name [get_cells -of_objects $driver]]
    set ratio [expr {$value / $limit}]
    if {![dict exists $excess $cell] || [dict get $excess $cell] < $ratio} {
      dict set excess $cell $ratio
    }
  }
  set resized 0
  dict for {cell ratio} $excess {
    if {[lsearch -exact $held $cell] >= 0} continue
    set master [get_property [get_cells [string map {[ \\[ ] \\]} $cell]] ref_name]
    if {![regexp {^(sg13g2_\w+_)(\d+)$} $master -> stem size] || [string match sg13g2_IOPad* $master]} continue
    set wanted [expr {$size * $ratio * 1.5}]
    set chosen ""
    foreach bigger {2 4 8 16} {
      if {$bigger > $size && [llength [get_lib_cells -quiet */$stem$bigger]]} {
        set chosen $stem$bigger
        if {$bigger >= $wanted} break
      }
    }
    if {$chosen ne ""} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} $cell]] $chosen
      puts "ECO: $cell $master to $chosen, [format %.2f $ratio] times the limit"
      incr resized
    }
  }
  return $resized
}
puts "ECO: [upsize_drivers [lmap cell $held {get_full_name $cell}]] drivers upsized by the extraction"
# The margins cover the difference between the repair's estimate of the rerouted nets and sign-off's extraction of
# them: with 0.02 ns and 0.05 ns, and none on slew and capacitance, sign-off read -0.118 ns of setup, -0.030 ns of
# hold, 123 slew and 99 capacitance pins on route-2 after this ECO (ead4425). The repair buffers long wires from its
# estimate, and its buf_1 buffers left the reference SRAM's A_BIST_ADDR pins at up to 0.976 ns against 0.595 at the
# slow corner in signoff-6, so they are at least buf_2.
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 20 -verbose
unset_dont_use sg13g2_buf_1
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -verbose

proc relieve_delay_cells {entries reach round} {
  set block [ord::get_db_block]
  set fixed 0
  foreach entry $entries {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL" || ![llength [delay_cell_loads $inst]]} continue
    if {![split_delay_cell $inst $reach hold_split_${round}_]} {
      buffer_delay_cell $inst delay_buffer_${round}_
    }
    incr fixed
  }
  sta::delays_invalid
  return $fixed
}
puts "ECO: [relieve_delay_cells $overloaded $delay_reach $::env(ECO_ROUND)] delay cells split or buffered by the extraction"

# hold cells at their loads
# The repair puts a hold cell halfway between driver and loads, which on a net between two streets is the far side of
# an SRAM strip, so the weak delay cell drove the wire round the column's end (571 fF on hold20917 in signoff-4, and
# 100 slew and capacitance misses against 4 before the ECO). Standing at its loads, it leaves the long wire to the
# net's own driver, as routed before the ECO. Hold is repaired again on the moved cells' delays, and setup last,
# since a driver that takes the long wire back can miss it (-3.26 ns on a trial that moved them after its last setup
# repair).
proc place_hold_cells {before reach round} {
  set moved 0
  set cells [dict create]
  set split 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} continue
    incr split [split_delay_cell $inst $reach hold_split_${round}_]
  }
  if {$split} {
    puts "ECO: $split hold cells added for loads in another street or band"
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} continue
      set xs {}
      set ys {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] == 0} continue
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      if {[list $x $y] ne [$inst getLocation]} {
        $inst setLocation $x $y
        dict set cells [$inst getName] 1
        incr moved
      }
    }
  }
  # a move made in the database reaches neither the wire estimate nor the delays by itself
  foreach cell [dict keys $cells] {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $cell/A]]
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $cell/X]]
  }
  sta::delays_invalid
  return $moved
}
# The hold margin covers the optimism of the last round's estimate of the nets that it changed. On release 1.2's
# routed database, the second round's estimate against the extraction of its routed result read an optimism of at
# most 0.127 ns (u_core.u_capture.first_even[12] SCD), 0.003 ns at the 99th percentile and over 0.02 ns at 18 of
# 13,516 endpoints under 0.3 ns at the fast corner (0.077 ns typical, 0.006 ns slow), so the margin is that worst
# figure with a guard of 0.023 ns. The first round's estimate was up to 0.198 ns optimistic, which the second round
# repairs from its own extraction (scripts/eco_hold_margin.py prints both after every ECO).
set hold_margin 0.15
# Endpoints that the extraction measured at the guard or more, and that the repairs above left alone, are left out of
# the hold repair: their slack is the extraction's, not an estimate, so the margin does not apply to them. The guard
# covers the change that rerouting their neighbours makes to an untouched endpoint (scripts/eco_hold_margin.py prints
# it after every ECO as the measured endpoints' change). Without this, the ECO of the balanced tree's run rel13 put
# 2,494 hold cells on the 2,825 endpoints under the margin, of which 239 were under the guard.
set hold_guard 0.02
# The set is taken again before each hold repair, so that an endpoint that a later change moves is repaired.
set ::measured_pins {}
set ::measured {}
proc exclude_measured {start margin guard} {
  if {[llength $::measured_pins]} {
    unset_path_exceptions -hold -to $::measured_pins
  }
  set ::measured [measured_endpoints $start [hold_slacks {fast typ slow} 0.3] $margin $guard]
  set ::measured_pins {}
  foreach name $::measured {
    set pin [pin_by_name $name]
    if {$pin eq ""} {
      error "ECO: hold endpoint $name not found"
    }
    lappend ::measured_pins $pin
  }
  if {[llength $::measured_pins]} {
    set_false_path -hold -to $::measured_pins
  }
  puts "ECO: [llength $::measured] endpoints under the margin left to the extraction's slack"
}
for {set round 0} {$round < 3} {incr round} {
  exclude_measured $start_slacks $hold_margin $hold_guard
  repair_timing -hold -hold_margin $hold_margin -verbose
  puts "ECO: [place_hold_cells $before $delay_reach $::env(ECO_ROUND)] hold cell moves"
  report_worst_slack -min -digits 3
}
exclude_measured $start_slacks $hold_margin $hold_guard
repair_timing -setup -hold -setup_margin 0.15 -hold_margin $hold_margin -repair_tns 100 -verbose
puts "ECO: [place_hold_cells $before $delay_reach $::env(ECO_ROUND)] hold cell moves"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Hold buffers that the repair put on long nets drove up to 571 fF in signoff-3, so slew and capacitance are repaired
# once more. global_connect passes over cells that are held, which left the delay cells without supplies.
set_dont_use sg13g2_buf_1
repair_design -slew_margin 20 -cap_margin 20 -verbose
unset_dont_use sg13g2_buf_1
unset_dont_touch $held

# delay cells over their limit on the estimate of the changed nets
# A cell split or buffered here changes delays after the last repair, so timing is repaired once more.
set overloaded [delay_cells_over $delay_limits $delay_share {slow typ fast}]
set relieved [relieve_delay_cells $overloaded $delay_reach $::env(ECO_ROUND)]
puts "ECO: $relieved delay cells split or buffered by the estimate"
if {$relieved} {
  exclude_measured $start_slacks $hold_margin $hold_guard
  repair_timing -setup -hold -setup_margin 0.15 -hold_margin $hold_margin -repair_tns 100 -verbose
  puts "ECO: [place_hold_cells $before $delay_reach $::env(ECO_ROUND)] hold cell moves"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
set overloaded [delay_cells_over $delay_limits $delay_share {slow typ fast}]
if {[llength $overloaded]} {
  error "ECO: delay cells over their limit less $::env(CAP_MARGIN)% after the repair: [lmap entry $overloaded {lindex $entry 0}]"
}
# Cells that the repair left where they were, with every net routed, are locked while the new, resized and moved
# cells are legalized, so that few nets lose their wires (2,414 on route-2 without the lock, 487 with it).
proc routed {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      return 0
    }
  }
  return 1
}
set locked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now && [routed $inst]} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "ECO: $locked cells locked"
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
set touched 0
foreach inst [[ord::get_db_block] getInsts] {
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO: wires of $touched nets removed"
# Nets that the router leaves without wires are found after routing (delay cells inserted in an earlier session were
# left open on route-2).
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}
global_route -end_incremental
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# the endpoints left out of the last repair, whose slack is still the extraction's
set file [open $::env(HOLD_MEASURED) w]
puts $file [join $::measured \n]
close $file
write_hold_slacks $::env(HOLD_SLACKS) {fast typ slow} 0.3

# routing and fill
# The router cuts wide-rule wires that it reads back from the database. On rel13's routed database, a detailed route
# after the wires of 2,179 signal nets were removed rewrote 1,547 of the 3,309 clock nets and left 261 of them with a
# wire that no longer reached all their pins (core_clk_core_regs lost its Metal5 run from x = 1228.1 to 1305.1 um, to
# its driver's via stack). With the rules taken off first, 14 were left so. With the wide-rule nets cleared first,
# none was left open and 5 of the other 1,779 clock nets were rewritten. The flow's own route, which starts from no
# wires, left none. Every net on a non-default rule therefore loses its wires before each detailed route here and is
# routed from nothing on its rule, as in the flow.
set drc_report [file join [file dirname $::env(OUTPUT)] 6_eco_drc.rpt]
proc clear_rule_nets {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
# antenna repair on the rerouted nets, as the flow's routing stage does it (45 nets broke the rule without it), and
# every net with a driver and a load routed
proc route_changed {drc_report} {
  puts "ECO: [clear_rule_nets] nets on a non-default rule to route from nothing"
  detailed_route -verbose 1 -output_drc $drc_report
  set round 0
  while {[check_antennas] && $round < 5} {
    repair_antennas
    puts "ECO: [clear_rule_nets] nets on a non-default rule to route from nothing"
    detailed_route -verbose 1 -output_drc $drc_report
    incr round
  }
  puts "ECO: $round antenna repair rounds"
  set open [unrouted_nets]
  if {[llength $open]} {
    error "ECO: [llength $open] nets left without wires: [lmap net [lrange $open 0 9] {$net getName}]"
  }
}
route_changed $drc_report

# and every wire joins all its pins (flow/open_nets.tcl)
# A net left open is routed again from nothing, twice at most, and one still open stops the ECO by name. The
# passes are a last resort: a net that the router cuts once is often cut the same way again.
source flow/open_nets.tcl
set open [open_nets::all]
for {set pass 0} {[llength $open] && $pass < 2} {incr pass} {
  puts "ECO: [llength $open] nets whose wire leaves a pin apart, routed again: [lrange $open 0 4]"
  foreach entry $open {
    set net [[ord::get_db_block] findNet [lindex $entry 0]]
    odb::dbWire_destroy [$net getWire]
  }
  route_changed $drc_report
  set open [open_nets::all]
}
puts "ECO: [llength $open] nets whose wire leaves a pin apart after routing"
if {[llength $open]} {
  error "ECO: [llength $open] nets whose wire leaves a pin apart: [lrange $open 0 9]"
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
write_db $::env(OUTPUT)
