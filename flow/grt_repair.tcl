# repair on the global routes
# Nets between two streets run round the SRAM column's end, two to three times their placed length, and only the
# global routes show it. Slew, capacitance and setup are repaired here, and hold on the balanced tree (CLOCK_BALANCE 1)
# with GRT_HOLD_MARGIN. On the stock tree hold waits for the ECO: its repair here met setup limits on 1,079 endpoints,
# and the incremental route after it ended congested (GRT-0116).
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
# Hold cells placed here are routed with the rest, so that the ECO's reroute stays small (the balanced tree's run rel13
# left hold to the ECO, whose 2,494 cells and 2,265 rerouted nets came with 251 clock nets cut by the router).
if {$::env(CLOCK_BALANCE) eq "1"} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
