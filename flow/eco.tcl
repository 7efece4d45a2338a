# openroad flow/eco.tcl with DATABASE, SPEF, SLOW_LIBS, FAST_LIBS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and OUTPUT set
# Setup and hold are repaired on the routed database with its extracted parasitics, and only the nets that changed
# are routed again.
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
read_spef $::env(SPEF)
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
source flow/eco_clocks.tcl
repair_design -verbose
repair_timing -setup -hold -setup_margin 0.02 -hold_margin 0.05 -repair_tns 100 -verbose
detailed_placement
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
global_route -end_incremental
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# routing and fill
detailed_route -verbose 1 \
  -output_drc [file join [file dirname $::env(OUTPUT)] 6_eco_drc.rpt]
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
write_db $::env(OUTPUT)
