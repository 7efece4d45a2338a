# openroad flow/eco_check.tcl with DATABASE, SLOW_SPEF, TYP_SPEF, FAST_SPEF, SLOW_LIBS, TYP_LIBS, FAST_LIBS,
# CAP_MARGIN, HOLD_SLACKS and ELECTRICAL set
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DATABASE)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_false_path -hold -to [get_ports {out_data[*] out_frame out_valid}]
source flow/set_rc.tcl
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}
source flow/eco_loads.tcl

# delay cell loads on the extraction
set limits [delay_cell_limits [concat $::env(SLOW_LIBS) $::env(TYP_LIBS) $::env(FAST_LIBS)]]
set share [expr {1 - $::env(CAP_MARGIN) / 100.0}]
# a routed delay-cell net without extracted wire would read its pins alone
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  if {[[sta::find_net [$net getName]] wire_capacitance [sta::find_scene slow] max] <= 0} {
    error "ECO check: no extracted wire on [$net getName], the net of delay cell [$inst getName]"
  }
}
set near [delay_cells_over $limits $share {slow typ fast}]
set failed {}
foreach entry [lsort -real -decreasing -index 1 $near] {
  lassign $entry name cap limit
  puts [format "ECO check: delay cell %s drives %.1f fF, limit %.1f fF" $name [expr {$cap * 1e15}] [expr {$limit * 1e15}]]
  if {$cap > $limit} {
    lappend failed $name
  }
}
puts "ECO check: [llength $near] delay cells over their limit less $::env(CAP_MARGIN)%, [llength $failed] over the limit"

# slew and capacitance on the extraction
# The ECO's repair reads the global routes, so a net that its detailed route takes round an SRAM column is seen here
# first. The pins go to ELECTRICAL, and make runs another round on them. The output pads' board load is judged by
# sign-off against the pad's tables, not here.
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -violators
}
set electrical {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit value slack]} {
    if {[string match *VIOLATED* $line]} {
      error "ECO check: slew or capacitance line not read: $line"
    }
    continue
  }
  if {[string match u_pad_out_*/pad $name] || [string match u_pad_ring_dout*/pad $name]} continue
  if {[llength [get_ports -quiet $name]] == 1} continue
  lappend electrical [list $name $limit $value]
}
set file [open $::env(ELECTRICAL) w]
foreach entry $electrical {
  puts $file [join $entry " "]
  puts "ECO check: [lindex $entry 0] at [lindex $entry 2] against [lindex $entry 1]"
}
close $file
puts "ECO check: [llength $electrical] slew or capacitance pins over their limit"

# hold slack of the extraction, to compare with the ECO's last estimate
write_hold_slacks $::env(HOLD_SLACKS) {fast typ slow} 0.3
report_worst_slack -min -digits 3
if {[llength $failed]} {
  error "ECO check: delay cells over their capacitance limit: $failed"
}
