# delay cells and their loads

# lowest output capacitance limit of each delay cell over the corners' Liberty files, in farads
proc delay_cell_limits {files} {
  set limits [dict create]
  foreach file $files {
    set cell ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set cell [expr {[string match sg13g2_dlygate* $name] ? $name : ""}]
      } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        set value [expr {$value * 1e-12}]
        if {![dict exists $limits $cell] || [dict get $limits $cell] > $value} {
          dict set limits $cell $value
        }
      }
    }
    close $handle
  }
  if {![dict size $limits]} {
    error "ECO: no delay cell limits in $files"
  }
  return $limits
}

proc delay_cell_loads {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  # Diodes stay on the old net. The ECO's antenna repair after routing checks both nets again.
  return [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Loads join a group when they lie within reach (database units) of one of its loads, and never across two units of
# the core where both carry a unit's name (registers and SRAMs do). A load with a flat name, such as a gate or another
# delay cell, joins by distance alone.
proc load_groups {loads reach} {
  set points [lmap load $loads {iterm_location $load}]
  set units [lmap load $loads {
    expr {[regexp {^(u_core\.u_[^.]+)\.} [[$load getInst] getName] -> unit] ? $unit : ""}
  }]
  set count [llength $loads]
  set group {}
  for {set i 0} {$i < $count} {incr i} {
    lappend group $i
    set unit_of($i) [lindex $units $i]
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set from [lindex $group $j]
        set to [lindex $group $i]
        if {$from == $to} continue
        if {$unit_of($to) ne "" && $unit_of($from) ne "" && $unit_of($to) ne $unit_of($from)} continue
        lassign [lindex $points $i] xi yi
        lassign [lindex $points $j] xj yj
        if {abs($xi - $xj) + abs($yi - $yj) > $reach} continue
        set group [lmap member $group {expr {$member == $from ? $to : $member}}]
        if {$unit_of($to) eq ""} {
          set unit_of($to) $unit_of($from)
        }
        set changed 1
      }
    }
  }
  set members [dict create]
  foreach load $loads label $group {
    dict lappend members $label $load
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [dict values $members]]
}

proc group_center {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [iterm_location $load] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

proc unique_name {stem} {
  set block [ord::get_db_block]
  while {[$block findInst $stem[incr ::delay_cell_serial]] ne "NULL"} {}
  return $stem$::delay_cell_serial
}

# A new cell on an existing net: its wire goes, and both nets are estimated again.
proc drive_loads {master name location input loads} {
  set block [ord::get_db_block]
  set old [[lindex $loads 0] getNet]
  if {[$old getWire] ne "NULL"} {
    odb::dbWire_destroy [$old getWire]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # a net in the clock tree stays a clock net with its rule
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$old getSigType]
  if {[$old getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$old getNonDefaultRule]
  }
  [$inst findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  foreach db_net [list $old $net $input] {
    est::estimate_parasitic_net [sta::find_net [$db_net getName]]
  }
  return $inst
}

# A delay cell whose loads fall into several groups keeps the largest, and each other group gets a copy of the cell
# at its loads, fed from the same net.
proc split_delay_cell {inst reach stem} {
  set groups [load_groups [delay_cell_loads $inst] $reach]
  if {[llength $groups] < 2} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  foreach group [lrange $groups 1 end] {
    drive_loads [$inst getMaster] [unique_name $stem] [group_center $group] $input $group
  }
  return [expr {[llength $groups] - 1}]
}

# A delay cell over its limit with one group of loads gets a buffer beside it, which takes the wire.
proc buffer_delay_cell {inst stem} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set loads [delay_cell_loads $inst]
  drive_loads $master [unique_name $stem] [$inst getLocation] [[$inst findITerm X] getNet] $loads
}

# largest load of each delay cell over the corners, from the parasitics in use
proc delay_cell_caps {corners} {
  set caps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set sta_net [sta::find_net [$net getName]]
    set worst 0
    foreach corner $corners {
      set worst [expr {max($worst, [$sta_net capacitance [sta::find_scene $corner] max])}]
    }
    dict set caps [$inst getName] $worst
  }
  return $caps
}

# delay cells over their limit scaled by the given share, as name, load and limit
proc delay_cells_over {limits share corners} {
  set over {}
  set block [ord::get_db_block]
  dict for {name cap} [delay_cell_caps $corners] {
    set limit [dict get $limits [[[$block findInst $name] getMaster] getName]]
    if {$cap > $limit * $share} {
      lappend over [list $name $cap $limit]
    }
  }
  return $over
}

# endpoints under the given hold slack at each corner, one line each
proc write_hold_slacks {file corners below} {
  set handle [open $file w]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $below] {
      puts $handle "$corner [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]"
    }
  }
  close $handle
}

# hold slacks under a bound as a dict of endpoint -> {corner slack ...}
proc hold_slacks {corners below} {
  set slacks [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $below] {
      dict set slacks [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
    }
  }
  return $slacks
}

# endpoints whose hold slack is still the extraction's: under the margin at some corner, at the guard or more at every
# corner, and within a picosecond of the slack read at the round's start at each corner where it is under the bound
proc measured_endpoints {start now margin guard} {
  set measured {}
  dict for {endpoint slacks} $now {
    set keep 1
    set under 0
    dict for {corner slack} $slacks {
      if {$slack < $margin} {
        set under 1
      }
      if {$slack < $guard || ![dict exists $start $endpoint $corner] ||
          abs([dict get $start $endpoint $corner] - $slack) > 0.001} {
        set keep 0
        break
      }
    }
    if {$keep && $under} {
      lappend measured $endpoint
    }
  }
  return $measured
}
