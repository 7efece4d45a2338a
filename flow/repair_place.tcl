source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

# setup repair
# Hold waits for the clock tree. Repaired against ideal clocks, it put chains of delay buffers on paths that setup
# needs as well.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(RESULTS_DIR)/3_place.odb
