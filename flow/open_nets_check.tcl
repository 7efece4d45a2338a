# openroad flow/open_nets_check.tcl with DATABASE set, or DEF with TECH_LEF and CELL_LEF: lists the nets whose wire
# leaves a pin apart (flow/open_nets.tcl) and stops with an error if there is one. make check-clock-scripts runs it on a
# few crafted cases (tests/cases/open_nets).
source [file join [file dirname [info script]] open_nets.tcl]
if {[info exists ::env(DEF)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_def $::env(DEF)
} else {
  read_db $::env(DATABASE)
}
set start [clock seconds]
set open [open_nets::all]
foreach entry [lrange $open 0 49] {
  lassign $entry name apart
  puts "open net $name: [llength $apart] pins apart ([lrange $apart 0 3])"
}
puts "open nets: [llength $open] ([expr {[clock seconds] - $start}] s)"
if {[llength $open]} {
  error "[llength $open] nets whose wire does not join all their pins"
}
