# repair on the global routes
# Nets between two streets run round the SRAM column's end, two to three times their placed length, and only the
# global routes show it. Slew, capacitance and setup are repaired here. Hold waits for the ECO: its repair here met
# setup limits on 1,079 endpoints, and the incremental route after it ended congested (GRT-0116).
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
