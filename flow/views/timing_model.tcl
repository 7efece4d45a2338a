foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)

# the model would count the board's driving cell on the clock ports into every arc, so the func constraints are read
# without their set_driving_cell
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename board_driving_cell set_driving_cell

# out_clk is a generated clock on its own port, so the model would relate the port's arcs to out_clk itself.
# without the clock the port keeps its arc from core_clk, and the model's user creates out_clk at its pin.
delete_generated_clock [get_clocks out_clk]

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_parasitic_annotation

write_timing_model -library_name lomond_pcp_$::env(CORNER) -cell_name lomond_pcp $::env(OUTPUT)
puts "VIEWS done"
