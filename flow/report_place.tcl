# openroad flow/report_place.tcl with RESULTS, REPORTS, SLOW_LIBS and PLATFORM_DIR set
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(RESULTS)/3_place.odb
read_sdc constraints/func.sdc
source flow/set_rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# path classes
# Paths are grouped by what they start and end at, so that the worst of each class shows.
set macros [get_cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? [$inst getName] : [continue]}}]]
set gates [get_cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? [$inst getName] : [continue]}}]]
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]
group_path -name sram_read -from $macros
group_path -name sram_write -to $macros
group_path -name clock_gate -to $gates
group_path -name crossing -from [get_clocks adc_clk] -to [get_clocks core_clk]
group_path -name crossing -from [get_clocks core_clk] -to [get_clocks {adc_clk ring_clk}]
group_path -name crossing -from [get_clocks ring_clk] -to [get_clocks core_clk]

set timing $::env(REPORTS)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 1 -format end > $timing
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_wns -digits 3 >> $timing

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "PLACE setup WNS %.3f ns, TNS %.3f ns at the slow corner" $wns $tns]
foreach group {core_clk out_clk adc_clk ring_clk input output sram_read sram_write clock_gate crossing} {
  set path [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
  if {[llength $path]} {
    puts [format "PLACE class %-10s worst slack %8.3f ns at %s" $group [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
  }
}

# failing endpoints by unit
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set levels [split [regsub {^u_core\.} [get_full_name [get_property $path endpoint]] {}] .]
  set unit [regsub {\[.*} [lindex $levels 0] {}]
  if {[string match u_band_* $unit]} {
    append unit . [regsub {\[.*} [lindex $levels 1] {}]
  }
  dict lappend units $unit [get_property $path slack]
}
dict for {unit slacks} $units {
  puts [format "PLACE unit  %-24s %5d failing endpoints, worst %7.3f ns" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# congestion
# The global route is only a measure here and is not kept.
source flow/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/3_place_congestion.rpt -verbose
write_def $::env(RESULTS)/3_place.def
