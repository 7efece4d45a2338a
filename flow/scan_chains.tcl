# Scan chains are stitched after global placement, in the order of a Hilbert curve over the core, so that each link
# joins neighbours. Every chain keeps to one clock and one edge: eight core_clk chains, one adc_clk chain with its
# falling-edge flops ahead of its rising-edge ones (so no lockup latch is needed) and one ring_clk chain. Chain k
# enters from the adc_data[k] pad and leaves through u_scan_mux_k.

set block [ord::get_db_block]
set core_chains 8

proc ::scan_pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_IOPadIn"} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "no pad drives $port"
}

# clock domains and edges
# The clock nets are followed from each clock pad through inverters, buffers, clock gates and muxes. An odd number
# of inverters makes a falling-edge flop. The clock gates passed on the way are counted for the chains' last flops.
set domain [dict create]
set gates [dict create]
foreach clock {core_clk adc_clk ring_clk} {
  set pending [list [list [scan_pad_net $block $clock p2c] 0 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted depth
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
        dict set domain $inst [list $clock [expr {$inverted ? "fall" : "rise"}]]
        dict set gates $inst $depth
        continue
      }
      if {[regexp {^sg13g2_(buf|inv|s?lgcp|mux2)_} $master] && $pin ni {GATE SCE S}} {
        set flip [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
        set next [expr {[string match *lgcp* $master] ? $depth + 1 : $depth}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $flip $next]
          }
        }
      }
    }
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
    if {![dict exists $domain $inst]} {
      utl::error FLW 701 "scan flop [$inst getName] is clocked by none of core_clk, adc_clk, ring_clk"
    }
  }
}

# synchronizer pairs
# A synchronizer's first stage may feed its second stage and nothing else, so the second stage follows it in the
# chain and no chain can end on a first stage.
set follower [dict create]
foreach inst $flops {
  if {![string match *.stage1* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$next getMaster] getName]]} {
      dict set follower $inst $next
    }
  }
  if {![dict exists $follower $inst]} {
    utl::error FLW 702 "synchronizer stage [$inst getName] drives no second stage"
  }
}
set followers [dict values $follower]

# Hilbert curve position of a point on a grid of 2^order cells a side
proc ::scan_hilbert {x y order} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# groups of flops to stitch, each a list of units in curve order
set die [$block getDieArea]
set cell [expr {max([$die dx], [$die dy]) / 1024.0}]
set groups [dict create]
foreach inst $flops {
  if {$inst in $followers} continue
  lassign [$inst getLocation] x y
  set key [scan_hilbert [expr {int($x / $cell)}] [expr {int($y / $cell)}] 10]
  set unit [list $inst]
  if {[dict exists $follower $inst]} {
    lappend unit [dict get $follower $inst]
  }
  dict lappend groups [join [dict get $domain $inst] /] [list $key $unit]
}
foreach name [dict keys $groups] {
  dict set groups $name [lmap entry [lsort -integer -index 0 [dict get $groups $name]] {lindex $entry 1}]
}

# chains
# Each core_clk chain starts at the free flop nearest its scan input pad, since the scan input has only what is left
# of the converter bus budget while a link between flops has the whole period. The other core_clk units are then cut
# into eight runs of equal flop count along the curve.
proc ::scan_distance {inst point} {
  lassign [$inst getLocation] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}
set core_units [dict get $groups core_clk/rise]
set core_total [llength [concat {*}$core_units]]
set heads {}
for {set index 0} {$index < $core_chains} {incr index} {
  set pad [[$block findInst u_pad_adc_data_$index.u_cell] getBBox]
  set point [list [expr {([$pad xMin] + [$pad xMax]) / 2}] [expr {([$pad yMin] + [$pad yMax]) / 2}]]
  set nearest 0
  for {set position 1} {$position < [llength $core_units]} {incr position} {
    if {[scan_distance [lindex $core_units $position 0] $point] < [scan_distance [lindex $core_units $nearest 0] $point]} {
      set nearest $position
    }
  }
  lappend heads [lindex $core_units $nearest]
  set core_units [lreplace $core_units $nearest $nearest]
}
set chains {}
set run [list [lindex $heads 0]]
set count [llength [lindex $heads 0]]
foreach unit $core_units {
  lappend run $unit
  incr count [llength $unit]
  set next [expr {[llength $chains] + 1}]
  if {$next < $core_chains && ($count + [llength [lindex $heads $next]]) * $core_chains > $core_total * $next} {
    lappend chains [list core_clk $run]
    set run [list [lindex $heads $next]]
    incr count [llength [lindex $heads $next]]
  }
}
lappend chains [list core_clk $run]

# chain ends
# In shift mode the last flop of a core_clk chain drives its out_data pad, and a port register must be clocked
# within 1.5 ns of the others' mean. The heads all sit behind clock gates, so a chain that would end on a flop of
# the ungated trunk (u_regs.phase_value[10], 1.57 ns early in signoff-4) ends instead on the nearest unit before it,
# along the curve, that sits behind as many gates as its head.
for {set index 0} {$index < [llength $chains]} {incr index} {
  set units [lindex $chains $index 1]
  set depth [dict get $gates [lindex $units 0 0]]
  if {[dict get $gates [lindex $units end end]] == $depth} continue
  for {set position [expr {[llength $units] - 2}]} {$position > 0} {incr position -1} {
    if {[dict get $gates [lindex $units $position end]] == $depth} break
  }
  if {$position == 0} {
    utl::error FLW 704 "core chain $index has no flop behind $depth clock gates to end on"
  }
  set tail [lindex $units $position]
  set units [linsert [lreplace $units $position $position] end $tail]
  lset chains $index 1 $units
}
set adc_units {}
foreach edge {fall rise} {
  if {[dict exists $groups adc_clk/$edge]} {
    lappend adc_units {*}[dict get $groups adc_clk/$edge]
  }
}
lappend chains [list adc_clk $adc_units]
lappend chains [list ring_clk [dict get $groups ring_clk/rise]]
foreach name [dict keys $groups] {
  if {$name ni {core_clk/rise adc_clk/fall adc_clk/rise ring_clk/rise}} {
    utl::error FLW 703 "flops on $name have no chain"
  }
}

# stitching
set scan_enable [scan_pad_net $block scan_en p2c]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %-9s %6s  %-60s %s" chain domain length first last]
set index 0
foreach chain $chains {
  lassign $chain clock units
  set members [concat {*}$units]
  set previous [scan_pad_net $block adc_data\[$index\] p2c]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }

  # the mux input was tied low until its chain existed
  set mux [$block findInst u_scan_mux_$index.u_cell]
  set tied [[$mux findITerm A1] getNet]
  [$mux findITerm A1] disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  [$mux findITerm A1] connect $previous

  set edges [lsort -unique [lmap inst $members {lindex [dict get $domain $inst] 1}]]
  puts $report [format "%-5d %-9s %6d  %-60s %s" $index $clock/[join $edges +] [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $report
puts "Scan: [llength $flops] flops in $index chains, see scan_chains.rpt"

# test control trees
# The resizer leaves a net that a pad drives as it is, so each test control gets one buffer at the core's edge beside
# its pad, and the resizer builds the fanout tree behind that.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_en test_mode} {
  set pad [$block findInst u_pad_$port.u_cell]
  set box [$pad getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set net [[$pad findITerm p2c] getNet]
  set tree [odb::dbNet_create $block ${port}_tree]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tree
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${port}_root]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tree
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}

global_connect
