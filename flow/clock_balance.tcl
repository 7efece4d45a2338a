# The tree builder balances each gated branch on its own, so the branches of core_clk end 2 ns apart: the ungated
# registers and the register-file gates early, the estimator and band registers behind two gates late. Each branch
# that ends early gets a delay at its own root, as high in the tree as its sinks allow, so that every branch ends
# near the latest one. The output bus registers and the out_clk register stay early, since out_clk is forwarded
# with the data (their [[timing.offset]] entry).
set ::balance_clock core_clk
set ::balance_keep {u_core.u_out.out_*}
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

proc ::balance_chain {delay} {
  set chain {}
  set left [expr {$delay - $::balance_driver_delay}]
  foreach entry $::balance_cells {
    lassign $entry cell cell_delay
    while {$left >= $cell_delay * 0.8} {
      lappend chain $cell
      set left [expr {$left - $cell_delay}]
    }
  }
  if {[llength $chain]} {
    lappend chain $::balance_driver
  }
  return $chain
}

# A branch behind a clock gate is padded below the gate, where the chain stops with the gate, and any other branch
# right before the pin that it enters.
proc ::balance_insert {iterm delay} {
  set chain [::balance_chain $delay]
  if {![llength $chain]} {
    return 0
  }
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
    puts [format "Clock balance %s, %s: %d %s registers at %.3f to %.3f ns, mean %.3f ns, spread %.3f ns; %d SRAM clock pins at %.3f to %.3f ns" \
      $label $name [llength $values] $::balance_clock $earliest $latest [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [expr {$latest - $earliest}] [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
}

set ::balance_count 0
set ::balance_points 0
set balance_block [ord::get_db_block]
set balance_root [[$balance_block findBTerm [get_full_name [get_property [get_clocks $::balance_clock] sources]]] getNet]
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
puts "Clock balance: $::balance_count delay cells at $::balance_points points"

# a tree this far apart would cost the hold cells that the balance is for
set balance_slow [lmap iterm [dict keys $::balance_latency] {
  expr {[dict exists $::balance_macro $iterm] ? [continue] : [lindex [dict get $::balance_latency $iterm] 0]}
}]
set balance_spread [expr {[tcl::mathfunc::max {*}$balance_slow] - [tcl::mathfunc::min {*}$balance_slow]}]
if {$balance_spread > 0.8} {
  utl::error FLW 712 [format "core_clk registers spread %.3f ns at the slow corner after the balance" $balance_spread]
}
