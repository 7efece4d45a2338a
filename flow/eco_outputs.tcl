# openroad flow/eco_outputs.tcl with DATABASE, SPEF, FAST_LIBS and OUTPUT set
# The output registers and the out_clk divider are clocked together, but the clock's pad drives a rising edge more
# slowly than a data pad drives a falling one, so the receiver's hold fails by up to 0.9 ns at the fast corner. Each
# output gets delay cells in front of its pad, counted with the fast corner alone, because a session with both corners
# mixes them in the latency of out_clk.
foreach library $::env(FAST_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set hold_target 0.25
set added 0
foreach port [get_ports {out_data[*] out_frame out_valid}] {
  set name [get_full_name $port]
  set pad [get_cells u_pad_[regsub -all {\[(\d+)\]} $name {_\1}].u_cell]
  set pad_input [get_pins -of_objects $pad -filter "direction == input"]
  set stage 0
  while {$stage < 8} {
    set slack [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]
    if {$slack >= $hold_target} break
    set net [get_nets -of_objects $pad_input]
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set location [[sta::sta_to_db_inst $pad] getLocation]
    set box [$block getCoreArea]
    set x [expr {min(max([lindex $location 0], [$box xMin]), [$box xMax]) / double($dbu)}]
    set y [expr {min(max([lindex $location 1], [$box yMin]), [$box yMax]) / double($dbu)}]
    set label [regsub -all {[\[\]]} $name _]hold_$stage
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name $net] -load_pins [list [get_full_name $pad_input]] \
      -location [list $x $y] -buffer_name $label -net_name ${label}_net
    incr stage
    incr added
  }
  puts [format "Output %-12s %d delay cells, hold %.3f ns at the fast corner" $name $stage \
    [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]]
}
puts "Output: $added delay cells"
write_db $::env(OUTPUT)
