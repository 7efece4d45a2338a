# clock leaves
# A leaf buffer that the legalizer moved into another street than its sinks drives them over a net that runs round
# the SRAM column. Such a buffer is moved to the sink nearest the middle of its sinks. A clock buffer with more than
# 8 sinks, the kit's fanout limit (antenna diodes aside), hands them to buffers of its own kind in groups of 8.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
set split 0
foreach driver [get_pins clkbuf*/X] {
  set net [get_nets -of_objects $driver]
  set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
    expr {[string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]] ? [continue] : $pin}
  }]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[llength $loads] > 8} {
    set master [[$inst getMaster] getName]
    set location [lmap value [$inst getLocation] {expr {double($value) / $dbu}}]
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set name clocksplit_${split}_$group
      insert_buffer -buffer_cell $master -net [get_full_name $net] -location $location \
        -load_pins [lmap pin [lrange $loads $first [expr {$first + 7}]] {get_full_name $pin}] \
        -buffer_name $name -net_name ${name}_net
      incr group
    }
    incr split
    continue
  }
  if {[llength [lsearch -all -glob [lmap pin $loads {get_full_name $pin}] clk*]]} {
    continue
  }
  set points {}
  foreach pin $loads {
    lappend points [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set middle [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
  lassign [$inst getLocation] x y
  if {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1]) < 300 * $dbu} {
    continue
  }
  set nearest [lindex [lsort -real -index 0 [lmap point $points {
    list [expr {abs([lindex $point 0] - [lindex $middle 0]) + abs([lindex $point 1] - [lindex $middle 1])}] {*}$point
  }]] 0]
  $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
  incr moved
}
puts "Clocks: $moved leaf buffers moved to their sinks, $split buffers split to 8 sinks"
