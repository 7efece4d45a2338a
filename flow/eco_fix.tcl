# openroad flow/eco_fix.tcl with DATABASE, FIXES, OUTPUT, SLOW_LIBS, PLATFORM_DIR, MIN_ROUTING_LAYER and
# MAX_ROUTING_LAYER set
# Each line of FIXES is one repair of the ECO's routed database, from the sign-off command's findings on it:
#   upsize INSTANCE MASTER    the cell takes the larger master, and its nets are routed again
#   reroute LAYER X Y         every signal net with a wire shape on LAYER within 1 um of (X, Y) um is routed again
#   electrical                every pin that the ECO's last extraction put over its slew or capacitance limit gets a
#                             buffer beside its driver (below)
# A line that matches nothing stops the stage, since the list belongs to one routed database.
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wire shapes of a net on one layer as {xmin ymin xmax ymax}, each segment as wide as its layer's or its rule's wire
proc layer_shapes {net layer_name} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set half 0
  set last ""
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
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y
        } else {
          lassign [$decoder getPoint] x y
        }
        if {$layer eq $layer_name} {
          if {$last ne ""} {
            lassign $last lx ly
            lappend shapes [list [expr {min($lx, $x) - $half}] [expr {min($ly, $y) - $half}] \
              [expr {max($lx, $x) + $half}] [expr {max($ly, $y) + $half}]]
          } else {
            lappend shapes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
          }
        }
        set last [list $x $y]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$op == $odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        if {$last ne ""} {
          lassign $last x y
          foreach end [list [$via getBottomLayer] [$via getTopLayer]] {
            if {[$end getName] ne $layer_name} continue
            set end_half [expr {[$end getWidth] / 2}]
            lappend shapes [list [expr {$x - $end_half}] [expr {$y - $end_half}] [expr {$x + $end_half}] \
              [expr {$y + $end_half}]]
          }
        }
        set new_layer [$decoder getLayer]
        set layer [$new_layer getName]
        set half [expr {[$new_layer getWidth] / 2}]
      } \
      $odb::dbWireDecoder_RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      }
  }
  return $shapes
}

proc nets_near {layer_name x y reach} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach shape [layer_shapes $net $layer_name] {
      lassign $shape x0 y0 x1 y1
      if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# the repairs
source flow/route_layers.tcl
remove_fillers
global_route -start_incremental
set changed {}
set reroute {}
set file [open $::env(FIXES)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -- [lindex $line 0] {
    upsize {
      lassign $line - name master
      set inst [$block findInst $name]
      set lib_master [[ord::get_db] findMaster $master]
      if {$inst eq "NULL" || $lib_master eq "NULL"} {
        error "ECO fix: instance $name or master $master not found"
      }
      puts "ECO fix: $name [[$inst getMaster] getName] to $master"
      $inst swapMaster $lib_master
      lappend changed $inst
    }
    reroute {
      lassign $line - layer x y
      set nets [nets_near $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $dbu]
      if {![llength $nets]} {
        error "ECO fix: no signal wire on $layer near ($x, $y)"
      }
      puts "ECO fix: [llength $nets] nets near ($x, $y) on $layer to route again: [lmap net $nets {$net getName}]"
      lappend reroute {*}$nets
    }
    electrical {
      # the ECO's last check: the third round's where it ran, else the second's
      set list ""
      foreach folder [list "[file dirname $::env(DATABASE)]3" "[file dirname $::env(DATABASE)]2"] {
        if {[file exists $folder/6_final.odb] && [file exists $folder/6_electrical.txt]} {
          set list $folder/6_electrical.txt
          break
        }
      }
      if {$list eq ""} {
        error "ECO fix: no electrical list of the ECO's last check beside [file dirname $::env(DATABASE)]"
      }
      set pins [open $list]
      set entries [split [string trim [read $pins]] \n]
      close $pins
      puts "ECO fix: [llength $entries] pins in $list"
      foreach entry $entries {
        lassign $entry name limit value
        set slash [string last / $name]
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL" || [set load [$inst findITerm [string range $name [expr {$slash + 1}] end]]] eq "NULL"} {
          error "ECO fix: pin $name of the electrical list not found"
        }
        set net [$load getNet]
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq ""} {
          error "ECO fix: no driver on [$net getName], the net of $name"
        }
        # A delay cell legalised far from its one load, on the other side of an SRAM, is moved back to its own driver
        # so that it keeps its delay on a short wire, and the buffer drives the long one.
        set source [$driver getInst]
        if {[string match sg13g2_dlygate* [[$source getMaster] getName]] && [llength [$net getITerms]] == 2} {
          foreach iterm [[[$source findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
              $source setLocation {*}[[$iterm getInst] getLocation]
              lappend changed $source
              puts "ECO fix: delay cell [$source getName] moved to its driver [[$iterm getInst] getName]"
            }
          }
        }
        lassign [$source getLocation] x y
        set label eco_fix_buffer_[llength $changed]
        set sta_pin [get_pins -quiet "[$inst getName]/[[$load getMTerm] getName]"]
        if {[llength $sta_pin] != 1} {
          error "ECO fix: pin $name not found by the timer"
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets -of_objects $sta_pin]] \
          -load_pins [list [get_full_name $sta_pin]] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $label -net_name ${label}_net
        set buffer ""
        foreach iterm [[$load getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
          }
        }
        if {$buffer eq "" || $buffer eq $source} {
          error "ECO fix: no buffer on the net of $name after insert_buffer"
        }
        lappend changed $buffer
        puts "ECO fix: $name at $value against $limit, [$buffer getName] beside [$source getName]"
      }
    }
    default {
      error "ECO fix: line not understood: $line"
    }
  }
}
close $file
if {![llength $changed] && ![llength $reroute]} {
  puts "ECO fix: nothing to repair"
  file copy -force $::env(DATABASE) $::env(OUTPUT)
  exit
}

# placement of the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend reroute $net
    }
  }
}
set reroute [lsort -unique $reroute]
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO fix: wires of [llength $reroute] nets removed"
global_route -end_incremental

# The router cuts wide-rule wires that it reads back, so those nets are routed from nothing before each detailed
# route, as in flow/eco.tcl.
proc clear_rule_nets {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO fix: $cleared nets on a non-default rule to route from nothing"
}
set drc_report [file join [file dirname $::env(OUTPUT)] 6_fix_drc.rpt]
clear_rule_nets
detailed_route -verbose 1 -output_drc $drc_report
set round 0
while {[check_antennas] && $round < 5} {
  repair_antennas
  clear_rule_nets
  detailed_route -verbose 1 -output_drc $drc_report
  incr round
}
puts "ECO fix: $round antenna repair rounds"

source flow/open_nets.tcl
set open [open_nets::all]
if {[llength $open]} {
  error "ECO fix: [llength $open] nets whose wire leaves a pin apart: [lrange $open 0 9]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] >= 2} {
    error "ECO fix: net [$net getName] left without wires"
  }
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
write_db $::env(OUTPUT)
