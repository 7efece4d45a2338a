# openroad flow/report_route.tcl with DATABASE, SPEF, MODE, CORNER and LIBS set
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set corner $::env(CORNER)

# path classes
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

set delay [expr {$corner eq "fast" ? "min" : "max"}]
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set timing [file join [file dirname $::env(DATABASE)] 6_timing_${mode}_$corner.rpt]
report_checks -path_delay $delay -group_path_count 1 -format end > $timing
report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $timing

set wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
puts [format "ROUTE %-5s %-4s %-5s WNS %.3f ns, TNS %.3f ns" $mode $corner $check $wns $tns]
foreach group {core_clk out_clk adc_clk ring_clk input output sram_read sram_write clock_gate crossing} {
  set path [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1]
  if {[llength $path]} {
    puts [format "ROUTE %-5s %-4s class %-10s worst %8.3f ns at %s" $mode $corner $group [get_property [lindex $path 0] slack] \
      [get_full_name [get_property [lindex $path 0] endpoint]]]
  }
}
set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts [format "ROUTE %-5s %-4s %d failing endpoints" $mode $corner $failing]
