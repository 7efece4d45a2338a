# openroad flow/hold_estimate.tcl with DATABASE, MODE (placement or global_routing), OUT, SLOW_LIBS, TYP_LIBS,
# FAST_LIBS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and CLOCK_BALANCE set, run from the project's folder
# Hold slacks of a stage's database on its own estimate, in the ECO's constraints, for scripts/hold_classes.py to
# set against the sign-off extraction of the routed database (the margins in flow/config.mk).
source flow/eco_loads.tcl
define_corners slow typ fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(TYP_LIBS) {
  read_liberty -corner typ $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(DATABASE)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_false_path -hold -to [get_ports {out_data[*] out_frame out_valid}]
source flow/set_rc.tcl

# the clock wire of the balanced tree's stage, and the global routes stored in the database
if {$::env(MODE) eq "placement" && $::env(CLOCK_BALANCE) eq "1"} {
  set_wire_rc -clock -resistance 0.45E-03 -capacitance 2.2E-04
}
if {$::env(MODE) eq "global_routing"} {
  source flow/route_layers.tcl
  if {![grt::have_routes]} {
    error "no global routes in $::env(DATABASE)"
  }
}
estimate_parasitics -$::env(MODE)
report_worst_slack -min -digits 3
write_hold_slacks $::env(OUT) {fast typ slow} 1.0
