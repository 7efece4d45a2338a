# openroad flow/eco_scan.tcl with DATABASE, SPEF, SLOW_LIBS and OUTPUT (a plan file) set
# In shift mode each chain's scan input arrives 2 ns after its clock at the pin (the shift constraints), but the
# clock reaches the chain's first flop about 3.4 ns after the pin at the slow corner, so that flop's hold fails by up
# to 1.4 ns. The flow's own constraints time the converter bus against adc_clk and do not see it. Each scan input
# gets delay cells in front of the pin that it reaches, counted at the slow corner with the shift constraints, where
# the clock's latency is longest. The cells are counted here, in a session with the shift constraints, and written
# to a plan: one line for each pin, with the number of cells in front of it. flow/eco.tcl inserts them inside its
# routing session, since cells inserted in a session of their own were left unrouted by its incremental router
# (12 open nets on route-2).
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set mode shift
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set hold_target 0.15
set added 0
set plan [dict create]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set port [get_ports adc_data\[$bit\]]
  set stage 0
  set slack ""
  while {$stage < 12} {
    set path [lindex [find_timing_paths -from $port -path_delay min] 0]
    if {$path eq ""} {
      error "scan input adc_data\[$bit\] reaches no register in shift mode"
    }
    set slack [get_property $path slack]
    if {$slack >= $hold_target} break
    set pin [get_property $path endpoint]
    set net [get_nets -of_objects $pin]
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # Each cell stands halfway between the driver of the net that it splits and the pin that it then drives, so that
    # no two of them share a routing cell: cells left on one spot got no global route and stayed open on route-2.
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x0 y0
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x1 y1
    set box [$block getCoreArea]
    set x [expr {min(max(($x0 + $x1) / 2, [$box xMin]), [$box xMax]) / double($dbu)}]
    set y [expr {min(max(($y0 + $y1) / 2, [$box yMin]), [$box yMax]) / double($dbu)}]
    set label scan_in_${bit}_hold_$stage
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name $net] -load_pins [list [get_full_name $pin]] \
      -location [list $x $y] -buffer_name $label -net_name ${label}_net
    dict incr plan [get_full_name $pin]
    incr stage
    incr added
  }
  set slack [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]
  puts [format "Scan input adc_data\[%d\] %d delay cells, hold %.3f ns at the slow corner" $bit $stage $slack]
}
puts "Scan: $added delay cells"
set file [open $::env(OUTPUT) w]
dict for {pin count} $plan {
  puts $file [list $pin $count]
}
close $file
