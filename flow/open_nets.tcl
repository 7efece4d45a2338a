# Nets whose routed wire does not join all their pins, found from the wire's own shapes.
# Sourced by flow/eco.tcl after its detailed route, and by flow/open_nets_check.tcl on its own.
# A segment is a rectangle as wide as its layer's wire, or its rule's, a via joins its bottom and top layer at its point,
# and shapes of one layer that touch are joined. Virtual wires and patches join nothing more than their point. A pin's
# shapes conduct, so it joins every wire shape that touches them. The net is open when its pins fall into more than
# one group, or a pin is touched by nothing or has no shape. Supply nets, nets with fewer than two pins and nets
# with no wire are not judged here (flow/eco.tcl finds the last kind itself).

namespace eval open_nets {}

proc open_nets::find {root} {
  variable parent
  while {$parent($root) ne $root} {
    set parent($root) $parent($parent($root))
    set root $parent($root)
  }
  return $root
}

proc open_nets::join {a b} {
  variable parent
  set a [find $a]
  set b [find $b]
  if {$a ne $b} {
    set parent($a) $b
  }
}

proc open_nets::node {key} {
  variable parent
  if {![info exists parent($key)]} {
    set parent($key) $key
  }
  return $key
}

# the pins of a net as {name layer-name xmin ymin xmax ymax} boxes
proc open_nets::pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    # each shape of the pin in the chip's coordinates, as {layer rectangle}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer eq "NULL"} continue
      lappend pins [list $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        lappend pins [list [$bterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pins
}

# rectangles of one layer that touch or overlap
proc open_nets::touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# the groups of a net's wire: returns the names of the pins that it leaves apart, or {} when the net is joined
proc open_nets::check_net {net} {
  variable parent
  array unset parent
  # shapes by layer: {xmin ymin xmax ymax node}, a segment as wide as its layer's default wire
  array set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set half 0
  set last ""
  set virtual 0
  set serial 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set tech_layer [$decoder getLayer]
        set layer [$tech_layer getName]
        set half [expr {[$tech_layer getWidth] / 2}]
        set last ""
        # a virtual wire or a short joins nothing
        set virtual [expr {$op == $odb::dbWireDecoder_VWIRE || $op == $odb::dbWireDecoder_SHORT}]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y
        } else {
          lassign [$decoder getPoint] x y
        }
        set key [node "n[incr serial]"]
        if {$last ne "" && !$virtual} {
          lassign $last lx ly lkey
          join $key $lkey
          lappend shapes($layer) [list [expr {min($lx, $x) - $half}] [expr {min($ly, $y) - $half}] \
            [expr {max($lx, $x) + $half}] [expr {max($ly, $y) + $half}] $key]
        } else {
          lappend shapes($layer) [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] $key]
        }
        set last [list $x $y $key]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$op == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set new_layer [$decoder getLayer]
        # a via with no point before it stands nowhere, so it joins nothing
        if {$last eq ""} {
          set layer [$new_layer getName]
          set half [expr {[$new_layer getWidth] / 2}]
          continue
        }
        lassign $last x y lkey
        set key [node "n[incr serial]"]
        join $key $lkey
        foreach end [list [$via getBottomLayer] [$via getTopLayer]] {
          set end_half [expr {[$end getWidth] / 2}]
          lappend shapes([$end getName]) [list [expr {$x - $end_half}] [expr {$y - $end_half}] [expr {$x + $end_half}] \
            [expr {$y + $end_half}] $key]
        }
        set layer [$new_layer getName]
        set half [expr {[$new_layer getWidth] / 2}]
        set last [list $x $y $key]
      } \
      $odb::dbWireDecoder_RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      } \
      $odb::dbWireDecoder_RECT {
        # a patch at the path's last point (its offsets are not readable from Tcl), part of that point's group
      }
  }
  # shapes of one layer that touch join
  foreach name [array names shapes] {
    set list $shapes($name)
    set count [llength $list]
    for {set i 0} {$i < $count} {incr i} {
      set first [lindex $list $i]
      for {set k [expr {$i + 1}]} {$k < $count} {incr k} {
        set second [lindex $list $k]
        if {[touch $first $second]} {
          join [lindex $first 4] [lindex $second 4]
        }
      }
    }
  }
  # pins: a pin's shapes conduct, so every wire shape that touches them joins the pin
  set groups [dict create]
  foreach pin [pin_boxes $net] {
    lassign $pin name l px0 py0 px1 py1
    set pin_key [node "pin $name"]
    if {![dict exists $groups $name]} {
      dict set groups $name 0
    }
    if {![info exists shapes($l)]} continue
    foreach shape $shapes($l) {
      if {[touch $shape [list $px0 $py0 $px1 $py1]]} {
        join $pin_key [lindex $shape 4]
        dict set groups $name 1
      }
    }
  }
  # a pin without shapes is judged apart
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $groups $name]} {
      dict set groups $name 0
    }
  }
  foreach bterm [$net getBTerms] {
    if {![dict exists $groups [$bterm getName]]} {
      dict set groups [$bterm getName] 0
    }
  }
  set counts [dict create]
  dict for {name touched} $groups {
    if {$touched} {
      dict incr counts [find "pin $name"]
    }
  }
  set best ""
  set most 0
  dict for {root count} $counts {
    if {$count > $most} {
      set best $root
      set most $count
    }
  }
  set apart {}
  dict for {name touched} $groups {
    if {!$touched || [find "pin $name"] ne $best} {
      lappend apart $name
    }
  }
  return $apart
}

# every routed signal net with two pins or more whose wire leaves a pin apart: {net-name {pin ...}} pairs
proc open_nets::all {{block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set apart [check_net $net]
    if {[llength $apart]} {
      lappend open [list [$net getName] $apart]
    }
  }
  return $open
}
