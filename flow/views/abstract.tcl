read_db $::env(DATABASE)

# physical-only cells
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {COVER COVER_BUMP PAD_SPACER} || [$master isFiller]} {
      lappend removed [$master getName]
    }
  }
}
puts "VIEWS physical-only masters left out of the netlists: [llength $removed]"

write_verilog -remove_cells $removed $::env(OUTPUT)/lomond_pcp.v
write_verilog -include_pwr_gnd -remove_cells $removed $::env(OUTPUT)/lomond_pcp.pg.v

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)/lomond_pcp.lef
puts "VIEWS done"
