source [file join [file dirname [info script]] pad_plan.tcl]

# scan flops
# scan_replace crashes once the power grid exists, and placement must see the scan flops' size.
set_dft_config -max_length 600 -clock_mixing no_mix
scan_replace

# cell and macro area
# The buffers that ABC inserted are removed later in this stage and are left out here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![regexp {^sg13g2_buf_\d+$} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# square core at the target utilization, counted after placement repair
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set placed_area [expr {$cell_area * $::env(PLACEMENT_GROWTH) + $macro_area}]
set core_side [expr {sqrt($placed_area / $utilization)}]

# die
# Outside the core lie 40 um for the core ring and the pad ring itself (180 um pads behind 140 um of bond pads and
# seal ring), unless the pads need a longer edge.
set ring_depth [expr {$pad_offset + $pad_depth + 40}]
set die_side [expr {max(ceil(($core_side + 2 * $ring_depth) / 10.0), ceil(([pad_row_minimum] + 2 * ($pad_offset + $pad_depth)) / 10.0)) * 10}]

# The core's edges lie on the rows (3.78 um) and sites (0.48 um), which keeps it square within one site.
set row_height 3.78
set site_width 0.48
set core_height [expr {round($core_side / $row_height) * $row_height}]
set core_width [expr {round($core_height / $site_width) * $site_width}]
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
set ::env(DIE_AREA) "0 0 $die_side $die_side"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "Floorplan: cells %.0f um2 (x %.2f after placement), macros %.0f um2, utilization %.1f%%" \
  $cell_area $::env(PLACEMENT_GROWTH) $macro_area $::env(UTILIZATION)]
puts [format "Floorplan: core %.2f by %.2f um, die %.0f um square" $core_width $core_height $die_side]
