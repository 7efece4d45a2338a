# openroad flow/synth_netlist.tcl with SLOW_LIBS, LEFS, NETLIST and OUTPUT set
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design lomond_pcp

remove_buffers
write_verilog $::env(OUTPUT)
