source [file join [file dirname [info script]] grt_repair.tcl]

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# the diodes changed the routes that detailed routing follows
write_guides $::env(RESULTS_DIR)/route.guide
