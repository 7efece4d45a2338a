# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and straps
# The ring takes the five core pad pairs. Straps on both top metals cover the core, and every row's rail joins
# the TopMetal1 straps through a via stack. The ring's lines are 12 um wide and run the core's length, so on
# TopMetal2 (its north and south sides) the kit's rule TM2.bR sets their space at 5.0 um at least: a line wider
# than 5.0 um, over a parallel run of more than 50.0 um. TopMetal1 (east and west) has no such rule; its 4.0 um
# space is over the kit's TM1 minimum.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 12.0 -spacings {4.0 5.0} -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# history and line-buffer SRAMs
# The stock grid doesn't reach an SRAM: its VDD!, VDDARRAY! and VSS! pins run upright on Metal4 near the pin edge
# (VDD!) and over the array (VDDARRAY!), so Metal5 pairs at a 16 um pitch cross both regions.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -spacing 4.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# reference SRAM
# It stands turned, so its Metal4 pins run east-west, parallel to Metal5. TopMetal1 straps cross them instead.
define_pdn_grid -name reference -macro -cells RM_IHPSG13_1P_256x16_c2_bm_bist -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid reference -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid reference -layers {Metal4 TopMetal1}
add_pdn_connect -grid reference -layers {TopMetal1 TopMetal2}

