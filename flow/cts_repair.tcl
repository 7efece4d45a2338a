# The clock tree exists from here on, so the constraints are read again with propagated clocks before any repair.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# With both corners loaded, the latency of out_clk mixes them (slow pad against fast data) and shows hold misses of
# several ns on the output bus that neither corner has. Output hold is judged one corner at a time after routing.
set_false_path -hold -to [get_ports {out_data[*] out_frame out_valid}]
source [file join [file dirname [info script]] clock_leaves.tcl]
detailed_placement

# branch balance, only when CLOCK_BALANCE is 1
if {$::env(CLOCK_BALANCE) eq "1"} {
  source [file join [file dirname [info script]] clock_balance.tcl]
}
estimate_parasitics -placement

# converter capture delays
# The pad's falling arc is several times slower than its rising arc, so a falling-edge capture flop sees a rising
# data bit well before its clock. Each data bit gets a chain of delay cells in front of its two capture flops, long
# enough that hold holds at both corners with the tree as built.
set delay_cell sg13g2_dlygate4sd3_1
set hold_target 0.25
set setup_floor 0.5
set block [ord::get_db_block]

proc ::capture_slack {pins delay} {
  set worst 1e9
  foreach pin $pins {
    foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set added 0
set capture_clocks {}
foreach port [concat [lmap bit [lsort -integer [lmap port [get_ports adc_data*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {string cat adc_data\[$bit\]}] adc_frame] {
  set pad_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [get_nets $port]] -filter "direction == output"]]
  set capture {}
  set nets [list $pad_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend capture $pin
      } elseif {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  if {![llength $capture]} {
    utl::error FLW 711 "no capture flop on $port"
  }
  foreach pin $capture {
    lappend capture_clocks [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
  }
  set stage 0
  while {$stage < 12 && [capture_slack $capture min] < $hold_target && [capture_slack $capture max] > $setup_floor} {
    set first [lindex $capture 0]
    set net [get_nets -of_objects $first]
    set location [[sta::sta_to_db_inst [get_cells -of_objects $first]] getLocation]
    set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
    set name [regsub -all {[\[\]]} $port _]capture_delay_$stage
    insert_buffer -buffer_cell $delay_cell -net [get_full_name $net] -load_pins [lmap pin $capture {get_full_name $pin}] \
      -location [list $x $y] -load_pins_on_diff_nets -buffer_name $name -net_name ${name}_net
    incr stage
    incr added
  }
  puts [format "Capture %-12s %d delay cells, hold %.3f ns, setup %.3f ns" $port $stage [capture_slack $capture min] \
    [capture_slack $capture max]]
}
puts "Capture: $added delay cells"

# The falling-edge flops see the clock's falling edge, half a period after the rising one.
set half_period [expr {[get_property [get_clocks adc_clk] period] / 2}]
foreach edge {rising falling} {
  set arrivals {}
  foreach pin $capture_clocks {
    set arrival [get_property $pin arrival_max_rise]
    if {($arrival >= $half_period) == ($edge eq "falling")} {
      lappend arrivals [expr {$edge eq "falling" ? $arrival - $half_period : $arrival}]
    }
  }
  if {[llength $arrivals]} {
    puts [format "Capture: %s-edge flops clocked %.3f to %.3f ns after adc_clk at the slow corner" $edge \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# repair at both corners
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
