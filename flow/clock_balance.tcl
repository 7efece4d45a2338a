# The tree builder balances each gated branch on its own, so the branches of core_clk end 2 ns apart: the ungated
# registers and the register-file gates early, the estimator and band registers behind two gates late. Each branch
# that ends early gets a delay at its own root, as high in the tree as its sinks allow, so that every branch ends
# near the latest one. The output bus registers and the out_clk register stay early, since out_clk is forwarded
# with the data (their [[timing.offset]] entry).
# adc_clk is balanced the same way, so that the converter FIFO entries are clocked with the half-word registers
# that write them. The capture flops on the pads and the stage after them stay, which keeps the capture window and the
# hold of the paths between them as they are.
set ::balance_clocks {core_clk {u_core.u_out.out_*} adc_clk {u_core.u_capture.rise_* u_core.u_capture.fall_* u_core.u_capture.early_*}}

# The trunk nets get a wide rule below and are routed on Metal4 and Metal5, so one clock wire serves the estimate
# across the die. With this value the mean latency of each branch came out 0.05 to 0.22 ns above its global route.
set_wire_rc -clock -resistance 0.45E-03 -capacitance 2.2E-04
# The SRAMs hold their inputs for up to 1.02 ns after the clock at the slow corner and 0.42 ns at the fast one, so
# their clock pins are aimed that much ahead of the registers that launch into them, in place of a delay cell on
# every input. The read data gain the same time.
set ::balance_macro_offset {0.90 0.40}
# A delay cell scales about 2.2 times from the fast corner to the slow one, and a branch of long wires less, so a
# branch is padded for both corners at once: as much as the fast corner asks, since hold binds there, but never past
# the slow corner's target.
set ::balance_ratio 2.2
set ::balance_threshold 0.10
set ::balance_sink_threshold 0.30
# delay of each cell at the slow corner in a chain, a little over the Liberty tables at a sharp input, so that a pass
# falls short rather than past its target
set ::balance_cells {{sg13g2_dlygate4sd3_1 0.75} {sg13g2_dlygate4sd2_1 0.42} {sg13g2_dlygate4sd1_1 0.32} {sg13g2_buf_1 0.15}}
set ::balance_driver sg13g2_buf_4
set ::balance_driver_delay 0.15

proc ::balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# children of a clock-network input pin: the loads of the cell's output net
proc ::balance_loads {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|IOPadIn|clkbuf)} $master]} {
    return {}
  }
  set net [::balance_output $inst]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
}

proc ::balance_latencies {} {
  set ::balance_latency [dict create]
  set ::balance_macro [dict create]
  set ::balance_kept [dict create]
  foreach pin [all_registers -clock $::balance_clock -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {$slow eq "" || $fast eq ""} continue
    set kept 0
    foreach pattern $::balance_keep {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        set kept 1
      }
    }
    if {$kept} {
      dict set ::balance_kept $iterm 1
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lassign $::balance_macro_offset slow_offset fast_offset
      dict set ::balance_latency $iterm [list [expr {$slow + $slow_offset}] [expr {$fast + $fast_offset}]]
      dict set ::balance_macro $iterm 1
    } else {
      dict set ::balance_latency $iterm [list $slow $fast]
    }
  }
}

# latest sink below a pin at each corner, and whether a kept sink lies below it
proc ::balance_walk {iterm} {
  if {[dict exists $::balance_latency $iterm]} {
    set result [concat [dict get $::balance_latency $iterm] 0]
  } elseif {[dict exists $::balance_kept $iterm]} {
    set result {-1e9 -1e9 1}
  } else {
    set slow -1e9
    set fast -1e9
    set kept 0
    foreach load [::balance_loads $iterm] {
      lassign [::balance_walk $load] load_slow load_fast load_kept
      set slow [expr {max($slow, $load_slow)}]
      set fast [expr {max($fast, $load_fast)}]
      set kept [expr {$kept || $load_kept}]
    }
    set result [list $slow $fast $kept]
  }
  dict set ::balance_node $iterm $result
  return $result
}

proc ::balance_chain {delay driver} {
  set chain {}
  set left [expr {$driver ? $delay - $::balance_driver_delay : $delay}]
  foreach entry $::balance_cells {
    lassign $entry cell cell_delay
    while {$left >= $cell_delay * 0.8} {
      lappend chain $cell
      set left [expr {$left - $cell_delay}]
    }
  }
  if {[llength $chain] && $driver} {
    lappend chain $::balance_driver
  }
  return $chain
}

# A branch behind a clock gate is padded below the gate, where the chain stops with the gate, and any other branch
# right before the pin that it enters.
proc ::balance_insert {iterm delay} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set gate [$iterm getInst]
  if {[string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    set upstream [::balance_output $gate]
    set loads [lmap load [$upstream getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    lassign [$gate getLocation] x y
  } else {
    # an SRAM's A_BIST_CLK shares the net of its A_CLK and moves with it
    set upstream [$iterm getNet]
    set loads [lmap load [$upstream getITerms] {expr {[$load getInst] eq $gate && [$load isInputSignal] ? $load : [continue]}}]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [$gate getLocation] x y
    }
  }
  # A chain that feeds one or two clock cells ends on its last delay cell. The buffer after it drew more power than
  # the delay cells together.
  set driver [expr {[llength $loads] > 2}]
  foreach load $loads {
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[[$load getInst] getMaster] getName]]} {
      set driver 1
    }
  }
  set chain [::balance_chain $delay $driver]
  if {![llength $chain]} {
    return 0
  }
  foreach cell $chain {
    set name clkdelay_[incr ::balance_count]
    set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block ${name}_net]
    $upstream setSigType CLOCK
    [$inst findITerm X] connect $upstream
  }
  foreach load $loads {
    $load disconnect
    $load connect $upstream
  }
  incr ::balance_points
  return [llength $chain]
}

# from the root down: pad each pin whose whole subtree ends early, then look below it
proc ::balance_visit {iterm added} {
  lassign [dict get $::balance_node $iterm] slow fast kept
  if {$slow < -1e8} {
    return
  }
  lassign $::balance_target slow_target fast_target
  set slow_slack [expr {$slow_target - $slow - $added}]
  set fast_slack [expr {$fast_target - $fast - $added / $::balance_ratio}]
  set delay [expr {min($fast_slack * $::balance_ratio, $slow_slack)}]
  set sink [expr {[dict exists $::balance_latency $iterm]}]
  set threshold [expr {$sink ? $::balance_sink_threshold : $::balance_threshold}]
  set loads [expr {$sink ? {} : [::balance_loads $iterm]}]
  if {!$kept && $delay >= $threshold} {
    if {[::balance_insert $iterm $delay]} {
      set added [expr {$added + $delay}]
    }
  }
  foreach load $loads {
    if {[dict exists $::balance_node $load]} {
      ::balance_visit $load $added
    }
  }
}

proc ::balance_report {label} {
  foreach corner {0 1} name {slow fast} {
    set values {}
    set macros {}
    dict for {iterm latency} $::balance_latency {
      if {[dict exists $::balance_macro $iterm]} {
        lappend macros [expr {[lindex $latency $corner] - [lindex $::balance_macro_offset $corner]}]
      } else {
        lappend values [lindex $latency $corner]
      }
    }
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set line [format "Clock balance %s, %s: %d %s registers at %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $label $name [llength $values] $::balance_clock $earliest $latest [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [expr {$latest - $earliest}]]
    if {[llength $macros]} {
      append line [format "; %d SRAM clock pins at %.3f to %.3f ns" [llength $macros] [tcl::mathfunc::min {*}$macros] \
        [tcl::mathfunc::max {*}$macros]]
    }
    puts $line
  }
}

# a tree this far apart would cost the hold cells that the balance is for
proc ::balance_check_spread {{clock core_clk}} {
  set slow [lmap iterm [dict keys $::balance_latency] {
    expr {[dict exists $::balance_macro $iterm] ? [continue] : [lindex [dict get $::balance_latency $iterm] 0]}
  }]
  set spread [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}]
  if {$spread > 0.8} {
    utl::error FLW 712 [format "%s registers spread %.3f ns at the slow corner after the balance" $clock $spread]
  }
}

set ::balance_count 0
set ::balance_points 0
set balance_block [ord::get_db_block]

# leaf buffers
# The tree builder puts a buf_16 at every cluster of eight registers, and those leaves drew most of the clock power.
# Each leaf is set to a smaller buffer, and goes back where its output slew at the slow corner would pass 0.15 ns.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set large_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaves {}
foreach inst [$balance_block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getMaster] ne $large_master} continue
  set net [::balance_output $inst]
  if {$net eq "NULL"} continue
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    $inst swapMaster $leaf_master
    lappend leaves $inst
  }
}
estimate_parasitics -placement
set restored 0
foreach inst $leaves {
  if {[get_property [get_pins [$inst getName]/X] slew_max] > 0.15} {
    $inst swapMaster $large_master
    incr restored
  }
}
puts "Clock leaves: [expr {[llength $leaves] - $restored}] leaf buffers set to [$leaf_master getName], $restored kept"

foreach {::balance_clock ::balance_keep} $::balance_clocks {
  set balance_root [[$balance_block findBTerm [get_full_name [get_property [get_clocks $::balance_clock] sources]]] getNet]
  set first $::balance_count
  estimate_parasitics -placement
  ::balance_latencies
  ::balance_report before
  set ::balance_target [list [tcl::mathfunc::max {*}[lmap value [dict values $::balance_latency] {lindex $value 0}]] \
    [tcl::mathfunc::max {*}[lmap value [dict values $::balance_latency] {lindex $value 1}]]]

  # two passes: the second pads what the first left short, from its own latencies
  foreach pass {1 2} {
    set ::balance_node [dict create]
    set roots [lmap load [$balance_root getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    foreach root $roots {
      ::balance_walk $root
    }
    foreach root $roots {
      ::balance_visit $root 0
    }
    detailed_placement
    estimate_parasitics -placement
    ::balance_latencies
    ::balance_report "pass $pass"
  }

  ::balance_check_spread $::balance_clock
  puts "Clock balance $::balance_clock: [expr {$::balance_count - $first}] delay cells"
}
puts "Clock balance: $::balance_count delay cells at $::balance_points points"

# wide trunk
# Every clock net that drives only clock cells gets twice the width and spacing on Metal2 to Metal5. Nets into
# registers and SRAMs keep the default rule, since they are short and most of the wire's power is theirs.
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set trunk_rule [$balance_block findNonDefaultRule clock_trunk]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$balance_block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
}
set trunks 0
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|IOPadIn)} [[$inst getMaster] getName]]} {
      set output [::balance_output $inst]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } else {
      set leaf 1
    }
  }
  if {!$leaf} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
puts "Clock trunk: $trunks nets on clock_trunk"
