source [file join [file dirname [info script]] pad_plan.tcl]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# A signal pad is the pad cell on its port's net, a supply pad the one named after it.
proc pad_instance {name} {
  set block [ord::get_db_block]
  if {[is_supply_pad $name]} {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "PAD_POWER" && [regexp "^u_pad_${name}(\[./\]|$)" [$inst getName]]} {
        lappend found [$inst getName]
      }
    }
  } else {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      error "pad plan: no port $name"
    }
    set found [lmap iterm [[$port getNet] getITerms] {
      expr {[string match PAD* [[[$iterm getInst] getMaster] getType]] ? [[$iterm getInst] getName] : [continue]}
    }]
  }
  if {[llength $found] != 1} {
    error "pad plan: [llength $found] pads for $name"
  }
  return [lindex $found 0]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set row_start [expr {$pad_offset + $pad_depth}]
set row_length [expr {[$die dx] / [$block getDbUnitsPerMicron] - 2 * $row_start}]
set placed {}
dict for {edge runs} $pad_plan {
  foreach run $runs {
    lassign $run where pads
    set gaps [pad_gaps $pads]
    set length [pad_run_length $pads]
    switch -regexp -- $where {
      ^start$ {
        set position $row_start
      }
      ^fill$ {
        # spread the spare length over every gap, in whole microns for the fillers
        set spare [expr {int($row_length - $length)}]
        set count [llength $gaps]
        set gaps [lmap gap $gaps index [lsearch -all $gaps *] {
          expr {$gap + ($index + 1) * $spare / $count - $index * $spare / $count}
        }]
        set position $row_start
      }
      default {
        set position [expr {round($row_start + $where * $row_length - $length / 2.0)}]
      }
    }
    foreach name $pads gap [concat $gaps 0] {
      set inst [pad_instance $name]
      place_pad -row IO_[string toupper $edge] -location $position $inst
      lappend placed $inst
      set position [expr {$position + $pad_width + $gap}]
    }
  }
}

set unplaced [lmap inst [$block getInsts] {
  expr {[string match PAD* [[$inst getMaster] getType]] && [$inst getName] ni $placed ? [$inst getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "pad plan: pads without a place: $unplaced"
}

# corners, fillers and bond pads
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach edge {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$edge {*}$fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset "5.0 -70.0" $placed
remove_io_rows
