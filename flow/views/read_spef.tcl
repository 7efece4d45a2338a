foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design lomond_pcp
read_spef $::env(SPEF)
puts "SPEF_READ nets [llength [get_nets *]]"

with_output_to_variable report { report_parasitic_annotation -report_unannotated }
puts $report

# drivers left without parasitics, by kind
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    puts "SPEF_READ unannotated port $name"
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts "SPEF_READ unannotated unknown $name"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$net eq "NULL" || ![llength $net]} {
    puts "SPEF_READ unannotated unconnected $name"
  } elseif {[string match "sg13g2_IOPad*" $cell] && [get_property $pin lib_pin_name] eq "pad"} {
    puts "SPEF_READ unannotated pad $name"
  } else {
    puts "SPEF_READ unannotated other $name ($cell, [get_full_name $net])"
  }
}
puts "SPEF_READ done"
