set shift [expr {$mode eq "shift"}]

# core clock and the forwarded output clock
create_clock -name core_clk -period [expr {$shift ? 50.0 : 8.695}] [get_ports core_clk]
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 [get_ports out_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk out_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk out_clk}]

# converter clock
create_clock -name adc_clk -period [expr {$shift ? 50.0 : 20.0}] [get_ports adc_clk]
set_clock_uncertainty -setup 0.4 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# configuration ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# test controls
# The flow's own mode leaves both free, so that placement and repair see the scan paths and the functional paths
# at once and hold is repaired on both.
if {$shift} {
  # scan shift: the clock gates pass the clock and the pad multiplexers carry the chains
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "flow"} {
  # function and memory test: scan is off
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set converter_bus [get_ports {adc_data[*] adc_frame}]
set output_bus [get_ports {out_data[*] out_frame out_valid}]

if {!$shift} {
  # converter bus, both edges, against adc_clk at its pin
  set_input_delay -clock adc_clk -max 6.5 $converter_bus
  set_input_delay -clock adc_clk -min 1.0 $converter_bus
  set_input_delay -clock adc_clk -clock_fall -max 6.5 -add_delay $converter_bus
  set_input_delay -clock adc_clk -clock_fall -min 1.0 -add_delay $converter_bus

  # output bus against out_clk at its pin
  set_output_delay -clock out_clk -max 7.8 $output_bus
  set_output_delay -clock out_clk -min 0.0 $output_bus

  # The output registers load only on the core_clk edge that raises out_clk, so a word has two core periods to the
  # receiving out_clk edge, and its hold is checked against the out_clk edge at launch.
  set_multicycle_path -setup 2 -start -from [get_clocks core_clk] -to $output_bus
  set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to $output_bus
} else {
  # Chain k enters on adc_data[k] and leaves on out_data[k]. Chains 0 to 7 are clocked by core_clk, chain 8 by
  # adc_clk and chain 9 by ring_clk, each against its clock at its pin.
  set core_scan_in [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4] adc_data[5] adc_data[6] adc_data[7]}]
  set core_scan_out [get_ports {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]
                                out_data[10] out_data[11] out_frame out_valid}]
  set_input_delay -clock core_clk -max 20.0 $core_scan_in
  set_input_delay -clock core_clk -min 2.0 $core_scan_in
  set_output_delay -clock core_clk -max 20.0 $core_scan_out
  set_output_delay -clock core_clk -min 0.0 $core_scan_out
  set_input_delay -clock adc_clk -max 20.0 [get_ports {adc_data[8]}]
  set_input_delay -clock adc_clk -min 2.0 [get_ports {adc_data[8]}]
  set_output_delay -clock adc_clk -max 20.0 [get_ports {out_data[8]}]
  set_output_delay -clock adc_clk -min 0.0 [get_ports {out_data[8]}]
  set_input_delay -clock ring_clk -max 20.0 [get_ports {adc_data[9]}]
  set_input_delay -clock ring_clk -min 2.0 [get_ports {adc_data[9]}]
  set_output_delay -clock ring_clk -max 20.0 [get_ports {out_data[9]}]
  set_output_delay -clock ring_clk -min 0.0 [get_ports {out_data[9]}]

  # the converter pads that carry no chain keep their own clock
  set idle_bus [get_ports {adc_data[10] adc_data[11] adc_data[12] adc_data[13] adc_data[14] adc_data[15] adc_data[16] adc_data[17]
                           adc_data[18] adc_data[19] adc_data[20] adc_data[21] adc_data[22] adc_data[23] adc_frame}]
  set_input_delay -clock adc_clk -max 20.0 $idle_bus
  set_input_delay -clock adc_clk -min 2.0 $idle_bus
}

if {$mode eq "flow"} {
  # With test_mode free, the converter and ring chains reach out_data[8] and out_data[9] through the pad
  # multiplexers and would be timed against out_clk. Only shift mode uses that connection, and it times it against the
  # chains' own clocks.
  set_false_path -from [get_clocks {adc_clk ring_clk}] -to [get_ports {out_data[8] out_data[9]}]
}

# configuration ring against ring_clk at its pins
set_input_delay -clock ring_clk -max 22.0 [get_ports ring_din]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_din]
set_output_delay -clock ring_clk -max 22.0 [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_dout]

# The fire strobe is sampled by a synchronizer in the adc_clk domain. Its delay is bounded to one converter bit time
# so that a strobe is seen on a known sample, and it has no hold relation to any clock.
set_max_delay -ignore_clock_latency -from [get_ports fire] 10.0
set_false_path -hold -from [get_ports fire]

# rst_n is asserted asynchronously and released through a synchronizer in each domain. Its delay is bounded to one
# core period so that every domain enters reset in the same cycle, and it has no hold relation to any clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.695
set_false_path -hold -from [get_ports rst_n]

# Crossings between the three source clocks go through synchronizers, the Gray-pointer FIFO and the ring handshake.
# Each is bounded to the faster period of its two clocks, so that a pointer or request settles within one cycle of
# either side, and none has a hold relation.
set crossing_bound [expr {$shift ? 50.0 : 8.695}]
set_max_delay -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk] $crossing_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $crossing_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# With scan_en held low the first register of each core_clk chain takes D, so adc_data[0] to adc_data[7] reach no
# core_clk register in function or memory test. Their only paths into core_clk, to the chains' scan inputs, carry
# nothing there and are bounded by one converter period. Shift mode times them, and its hold needs delay cells on them
# that the one-core-period crossing bound above would not allow.
if {$mode in {func mbist}} {
  set_max_delay -ignore_clock_latency -from [get_ports {adc_data[0] adc_data[1] adc_data[2] adc_data[3] adc_data[4]
                                                       adc_data[5] adc_data[6] adc_data[7]}] -to [get_clocks core_clk] 20.0
}
