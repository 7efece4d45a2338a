# openroad flow/setup_before_eco.tcl with DATABASE, SDC, SPEF, SLOW_LIBS, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER set,
# run from the project's folder
# Setup of the routed database before the ECO in one mode at the slow corner, on the sign-off extraction that the
# ECO's first step writes (eco_parasitics). Hold is left to the ECO and sign-off, since the output bus's hold is
# settled by flow/eco_outputs.tcl and is not excepted here.
foreach library $::env(SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/set_rc.tcl
read_spef $::env(SPEF)
report_worst_slack -max -digits 3
