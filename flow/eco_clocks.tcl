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
      set name clocksplit_$::env(ECO_ROUND)_${split}_$group
      insert_buffer -buffer_cell $master -net [get_full_name $net] -location $location \
        -load_pins [lmap pin [lrange $loads $first [expr {$first + 7}]] {get_full_name $pin}] \
        -buffer_name $name -net_name ${name}_net
      incr group
    }
    incr split
  }
}
puts "Clocks: $split buffers split to 8 sinks"

# slow clock pins
# A clock net whose sinks lie in two streets runs round the SRAM column's end, and the far sinks saw clock-pin slews
# of up to 203 ps at the typical corner in signoff-4 against 150 (u_core.u_stream.stream_bands[3] and
# u_core.u_phase.g_band[1].held_b[25], 250 ps at the slow corner). Registers whose clock-pin slew exceeds 150 ps at
# the slow corner, about 120 ps at the typical one, get a buffer of their driver's kind at their median position, one
# for each driver and street. stream_bands[3] hangs on a net of the tree's upper level beside three leaf buffers, so
# every driver counts, not only the leaves. Clock gates are left alone, since a buffer there delays a whole subtree
# (a trial that buffered u_core.u_cg_mbist and u_core.u_phase.g_band[0].u_cg_band broke removal and hold on 145
# endpoints).
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend strips [$inst getBBox]
  }
}
set column_x0 [tcl::mathfunc::min {*}[lmap box $strips {$box xMin}]]
set column_x1 [tcl::mathfunc::max {*}[lmap box $strips {$box xMax}]]
proc street {x y} {
  if {$x < $::column_x0} {
    return west
  }
  if {$x > $::column_x1} {
    return east
  }
  set below 0
  foreach box $::strips {
    if {[$box yMax] <= $y} {
      incr below
    }
  }
  return column_$below
}
set far 0
set groups [dict create]
foreach pin [get_pins -quiet -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] || [get_property $pin slew_max] <= 0.15} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  lassign [$iterm getAvgXY] ok x y
  dict lappend groups [list [get_full_name $driver] [street $x $y]] [list [get_full_name $pin] $x $y]
}
dict for {key members} $groups {
  lassign $key driver where
  set master [get_property [get_cells -of_objects [get_pins [string map {[ \\[ ] \\]} $driver]]] ref_name]
  if {![string match sg13g2_buf_* $master]} {
    set master sg13g2_buf_16
  }
  set x [lindex [lsort -integer [lmap member $members {lindex $member 1}]] [expr {[llength $members] / 2}]]
  set y [lindex [lsort -integer [lmap member $members {lindex $member 2}]] [expr {[llength $members] / 2}]]
  set name clockfar_$::env(ECO_ROUND)_$far
  insert_buffer -buffer_cell $master -net [get_full_name [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $driver]]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -load_pins [lmap member $members {lindex $member 0}] -buffer_name $name -net_name ${name}_net
  puts "Clocks: $name for [llength $members] sinks of $driver in $where"
  incr far
}
puts "Clocks: $far buffers for slow clock pins"
