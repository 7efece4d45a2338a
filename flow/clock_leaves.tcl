# Leaf clock buffers stand where the tree's branch points fell. Where that was over an SRAM, the legalizer put them in
# another street than their registers, up to 1,200 um away (clock-pin slew of 384 ps on route-2). Each leaf buffer
# that stands more than the cluster diameter from its sinks is moved to their median position before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {[string match clkbuf_* [$sink getName]]} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [$sink getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || ![llength $xs]} continue
  # the median, so that one far sink does not pull the buffer away from the rest
  set cx [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set cy [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
  if {$distance > $::env(CTS_CLUSTER_DIAMETER)} {
    $inst setLocation [expr {$cx - [[$inst getMaster] getWidth] / 2}] $cy
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "Clock leaves: $moved leaf buffers moved to their sinks"
