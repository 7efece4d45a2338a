# clock leaves
# A clock buffer with more than 8 sinks, the kit's fanout limit (antenna diodes aside), hands them to buffers of its
# own kind in groups of 8. Leaf buffers are not moved: moving one next to its sinks only moves the long wire to its
# input, which then runs round the SRAM column on the tree's upper level (2.6 mm on route-2's ECO).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
  }
}
puts "Clocks: $split buffers split to 8 sinks"
