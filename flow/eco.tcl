# openroad flow/eco.tcl with DATABASE, SCAN_PLAN, SLOW_SPEF, FAST_SPEF, SLOW_LIBS, FAST_LIBS, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER and OUTPUT set
# Setup and hold are repaired on the routed database with the sign-off command's extraction at each corner, and only
# the nets that changed are routed again. The flow's own extraction reads the cuts at the technology LEF's
# resistance and sign-off's at 20 ohm, and on route-2 their worst setup slacks differed by 0.8 ns.
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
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
read_spef -corner fast $::env(FAST_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_cells 0
set file [open $::env(SCAN_PLAN)]
foreach line [split [string trim [read $file]] \n] {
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
set held [get_cells -quiet {scan_hold_* out_*_hold_*}]
set_dont_touch $held
puts "ECO: [llength $held] delay cells held from repair"
source flow/eco_clocks.tcl
# The margins cover the difference between the repair's estimate of the rerouted nets and sign-off's extraction of
# them: with 0.02 ns and 0.05 ns, and none on slew and capacitance, sign-off read -0.118 ns of setup, -0.030 ns of
# hold, 123 slew and 99 capacitance pins on route-2 after this ECO (ead4425).
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -hold -setup_margin 0.15 -hold_margin 0.10 -repair_tns 100 -verbose
# Hold buffers that the repair put on long nets drove up to 571 fF in signoff-3, so slew and capacitance are repaired
# once more. global_connect passes over cells that are held, which left the delay cells without supplies.
repair_design -slew_margin 20 -cap_margin 20 -verbose
unset_dont_touch $held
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

# routing and fill
set drc_report [file join [file dirname $::env(OUTPUT)] 6_eco_drc.rpt]
detailed_route -verbose 1 -output_drc $drc_report
# antenna repair on the rerouted nets, as the flow's routing stage does it (45 nets broke the rule without it)
set round 0
while {[check_antennas] && $round < 5} {
  repair_antennas
  detailed_route -verbose 1 -output_drc $drc_report
  incr round
}
puts "ECO: $round antenna repair rounds"
# every net with a driver and a load is routed
set open [unrouted_nets]
if {[llength $open]} {
  error "ECO: [llength $open] nets left without wires: [lmap net [lrange $open 0 9] {$net getName}]"
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
write_db $::env(OUTPUT)
