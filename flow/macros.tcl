set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# the nine SRAMs, by master and by the pair band in their name
set history {}
set line {}
set reference {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set band ""
  regexp {u_band_?\[?(\d)} [$inst getName] -> band
  if {$master eq "RM_IHPSG13_1P_64x64_c2_bm_bist" && [string match *u_hist* [$inst getName]] && $band ne ""} {
    dict set history $band $inst
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && [string match *u_line* [$inst getName]] && $band ne ""} {
    dict set line $band $inst
  } elseif {$master eq "RM_IHPSG13_1P_256x16_c2_bm_bist" && [string match *u_ref* [$inst getName]]} {
    lappend reference $inst
  }
}
if {[dict size $history] != 4 || [dict size $line] != 4 || [llength $reference] != 1} {
  error "macros: found history [dict keys $history], line buffers [dict keys $line], [llength $reference] reference"
}

proc snap {value grid {rounding round}} {
  return [expr {[tcl::mathfunc::$rounding [expr {$value / $grid}]] * $grid}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# SRAM column
# The west floor carries the capture flops, NCO, demodulators, reference store and ring, and the east floor only the
# sequencer datapath and the output packer, so the column stands at 71% of the spare width from the west. Its east
# edge, where the cut rows begin again, lies on the site grid.
set site_width 0.48
set column_width [lindex [macro_size [dict get $line 0]] 0]
set column_x [expr {[snap [expr {$core_x + 0.71 * ($core_width - $column_width) + $column_width}] $site_width] - $column_width}]

# pair bands
# History SRAM k lies at the bottom of band k with its pins facing north, line buffer k at the top facing south, and
# the street between them holds the lanes and both ports. The backs of line buffer k and history k+1 stay 4 um apart.
set band_height [expr {$core_height / 4}]
set back_gap 2.0
set row_height 3.78
foreach band {0 1 2 3} {
  set bottom [expr {$core_y + $band * $band_height}]
  set top [expr {$bottom + $band_height}]
  set height [lindex [macro_size [dict get $line $band]] 1]
  place_at [dict get $history $band] $column_x [snap [expr {$bottom + $back_gap}] $row_height ceil] MX
  place_at [dict get $line $band] $column_x [snap [expr {$top - $back_gap - $height}] $row_height floor] R0
}

# reference store
# It stands on the west floor at mid-height, turned so that its pins face the column across a 60 um channel for its
# output and broadcast registers.
set reference [lindex $reference 0]
lassign [macro_size $reference] width height
set reference_x [expr {[snap [expr {$column_x - 60}] $site_width] - $height}]
set reference_y [snap [expr {$core_y + $core_height / 2 - $width / 2}] $row_height]
place_at $reference $reference_x $reference_y R90

# keep-outs
# No cell stands within 10 um of a pin edge, so that the pins can be reached, nor within 5 um of another edge.
foreach inst [concat [dict values $history] [dict values $line] $reference] {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set margin [dict create west 5 east 5 south 5 north 5]
  switch [$inst getOrient] {
    R0 { dict set margin south 10 }
    MX { dict set margin north 10 }
    R90 { dict set margin east 10 }
  }
  create_blockage -region [list [expr {$x0 - [dict get $margin west]}] [expr {$y0 - [dict get $margin south]}] \
    [expr {$x1 + [dict get $margin east]}] [expr {$y1 + [dict get $margin north]}]]
}

# reference channel
# The channel between the reference store's pins and the column is held to half density, so that the placer does not
# fill it with unrelated logic and the store's 106 signal pins keep room for their wiring.
set box [$reference getBBox]
create_blockage -region [list [expr {double([$box xMax]) / $dbu + 10}] [expr {double([$box yMin]) / $dbu}] \
  [expr {$column_x - 5}] [expr {double([$box yMax]) / $dbu}]] -max_density 50
