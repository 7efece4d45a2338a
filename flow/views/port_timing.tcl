foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  report_parasitic_annotation
}

# port clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name adc_clk -period 20.0 [get_ports adc_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_load 5.0 [all_outputs]

set inputs {}
foreach port [get_ports {adc_data[*] adc_frame}] {
  lappend inputs [get_full_name $port] adc_clk
}
lappend inputs ring_din ring_clk
set outputs {}
foreach port [get_ports {out_data[*] out_frame out_valid out_clk}] {
  lappend outputs [get_full_name $port] core_clk
}
lappend outputs ring_dout ring_clk

# inputs, one launch edge at a time, worst slack by capture edge
foreach launch {rise fall} {
  foreach {name clock} $inputs {
    set port [get_ports $name]
    if {$launch eq "rise"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_input_delay 0 -clock $clock -clock_fall $port
    }
  }
  foreach {name clock} $inputs {
    foreach delay {max min} check {setup hold} {
      set worst [dict create]
      foreach end [find_timing_paths -from [get_ports $name] -to [get_clocks $clock] -path_delay $delay \
                     -group_path_count 100000 -endpoint_path_count 4] {
        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set slack [$end slack]
        if {![dict exists $worst $edge] || $slack < [dict get $worst $edge]} {
          dict set worst $edge $slack
        }
      }
      dict for {edge slack} $worst {
        puts [format "PORT_TIMING input %s %s %s %s %s %.4f" $name $clock $launch $edge $check [expr {$slack * 1e9}]]
      }
    }
  }
}

# clock to output, against an output delay of zero
foreach {name clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $name]
}
foreach {name clock} $outputs {
  foreach delay {max min} {
    set ends [find_timing_paths -to [get_ports $name] -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      puts "PORT_TIMING unconstrained $name $delay"
      continue
    }
    set end [lindex $ends 0]
    puts [format "PORT_TIMING output %s %s %s %.4f" $name $clock $delay [expr {[$end data_arrival_time] * 1e9}]]
  }
}
puts "PORT_TIMING done"
