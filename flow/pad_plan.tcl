global pad_width pad_depth pad_offset supply_gap pad_plan
set pad_width 80
set pad_depth 180
set pad_offset 140
set supply_gap 2

# Each edge lists its runs of pads from its west or south end. A run stands at the start of the row, fills the whole
# row evenly, or is centred at a fraction of the row. Signal pads are named by their port, supply pads by their
# instance name without the u_pad_ prefix.
set pad_plan {
  south {
    {start {adc_data[6] adc_data[5] adc_data[4] adc_data[3] adc_data[2] adc_data[1] adc_data[0] iovdd_1 iovss_1}}
    {0.75 {vdd_1 vss_1}}
  }
  west {
    {fill {adc_data[7] adc_data[8] adc_data[9] adc_data[10] adc_data[11] vdd_0 vss_0 iovdd_0 iovss_0
           adc_frame adc_clk adc_data[12] adc_data[13] adc_data[14] adc_data[15] adc_data[16] adc_data[17]
           adc_data[18] adc_data[19] adc_data[20] adc_data[21] adc_data[22] adc_data[23]}}
  }
  east {
    {fill {out_data[0] out_data[1] out_data[2] out_data[3] iovdd_2 iovss_2 out_data[4] out_data[5] out_data[6]
           out_clk out_data[7] out_data[8] out_data[9] vdd_2 vss_2 out_data[10] out_data[11] iovdd_3 iovss_3
           out_frame out_valid}}
  }
  north {
    {start {core_clk rst_n fire ring_clk ring_din ring_dout test_mode scan_en}}
    {0.55 {vdd_3 vss_3}}
    {0.85 {vdd_4 vss_4}}
  }
}

proc is_supply_pad {name} {
  return [regexp {^(io)?v(dd|ss)_\d+$} $name]
}

# The kit's supply pads break its rules where they abut another pad, so an I/O filler stands on both sides of each.
proc pad_gaps {pads} {
  global supply_gap
  set gaps {}
  foreach left [lrange $pads 0 end-1] right [lrange $pads 1 end] {
    lappend gaps [expr {[is_supply_pad $left] || [is_supply_pad $right] ? $supply_gap : 0}]
  }
  return $gaps
}

proc pad_run_length {pads} {
  global pad_width
  return [expr {[llength $pads] * $pad_width + [tcl::mathop::+ 0 {*}[pad_gaps $pads]]}]
}

# the shortest pad row that holds every edge, with 10 um between runs
proc pad_row_minimum {} {
  global pad_plan
  set longest 0
  dict for {edge runs} $pad_plan {
    set length [expr {10 * ([llength $runs] - 1)}]
    foreach run $runs {
      set length [expr {$length + [pad_run_length [lindex $run 1]]}]
    }
    set longest [expr {max($longest, $length)}]
  }
  return $longest
}
