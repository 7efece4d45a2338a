module lomond_pcp #(
  parameter int LANES = 4
) (
  input  logic        adc_clk,
  input  logic        adc_frame,
  input  logic [23:0] adc_data,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        fire,
  input  logic        ring_clk,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        out_clk,
  output logic [11:0] out_data,
  output logic        out_frame,
  output logic        out_valid,
  input  logic        test_mode,
  input  logic        scan_en
);

  logic        adc_clk_core;
  logic        adc_frame_core;
  logic [23:0] adc_data_core;
  logic        core_clk_core;
  logic        rst_n_core;
  logic        fire_core;
  logic        ring_clk_core;
  logic        ring_din_core;
  logic        ring_dout_core;
  logic        out_clk_core;
  logic [11:0] out_data_core;
  logic        out_frame_core;
  logic        out_valid_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [9:0]  scan_out;
  logic [9:0]  out_data_selected;

  // converter pads
  pad_input u_pad_adc_clk (
    .pad (adc_clk),
    .p2c (adc_clk_core)
  );

  pad_input u_pad_adc_frame (
    .pad (adc_frame),
    .p2c (adc_frame_core)
  );

  pad_input u_pad_adc_data_0 (
    .pad (adc_data[0]),
    .p2c (adc_data_core[0])
  );

  pad_input u_pad_adc_data_1 (
    .pad (adc_data[1]),
    .p2c (adc_data_core[1])
  );

  pad_input u_pad_adc_data_2 (
    .pad (adc_data[2]),
    .p2c (adc_data_core[2])
  );

  pad_input u_pad_adc_data_3 (
    .pad (adc_data[3]),
    .p2c (adc_data_core[3])
  );

  pad_input u_pad_adc_data_4 (
    .pad (adc_data[4]),
    .p2c (adc_data_core[4])
  );

  pad_input u_pad_adc_data_5 (
    .pad (adc_data[5]),
    .p2c (adc_data_core[5])
  );

  pad_input u_pad_adc_data_6 (
    .pad (adc_data[6]),
    .p2c (adc_data_core[6])
  );

  pad_input u_pad_adc_data_7 (
    .pad (adc_data[7]),
    .p2c (adc_data_core[7])
  );

  pad_input u_pad_adc_data_8 (
    .pad (adc_data[8]),
    .p2c (adc_data_core[8])
  );

  pad_input u_pad_adc_data_9 (
    .pad (adc_data[9]),
    .p2c (adc_data_core[9])
  );

  pad_input u_pad_adc_data_10 (
    .pad (adc_data[10]),
    .p2c (adc_data_core[10])
  );

  pad_input u_pad_adc_data_11 (
    .pad (adc_data[11]),
    .p2c (adc_data_core[11])
  );

  pad_input u_pad_adc_data_12 (
    .pad (adc_data[12]),
    .p2c (adc_data_core[12])
  );

  pad_input u_pad_adc_data_13 (
    .pad (adc_data[13]),
    .p2c (adc_data_core[13])
  );

  pad_input u_pad_adc_data_14 (
    .pad (adc_data[14]),
    .p2c (adc_data_core[14])
  );

  pad_input u_pad_adc_data_15 (
    .pad (adc_data[15]),
    .p2c (adc_data_core[15])
  );

  pad_input u_pad_adc_data_16 (
    .pad (adc_data[16]),
    .p2c (adc_data_core[16])
  );

  pad_input u_pad_adc_data_17 (
    .pad (adc_data[17]),
    .p2c (adc_data_core[17])
  );

  pad_input u_pad_adc_data_18 (
    .pad (adc_data[18]),
    .p2c (adc_data_core[18])
  );

  pad_input u_pad_adc_data_19 (
    .pad (adc_data[19]),
    .p2c (adc_data_core[19])
  );

  pad_input u_pad_adc_data_20 (
    .pad (adc_data[20]),
    .p2c (adc_data_core[20])
  );

  pad_input u_pad_adc_data_21 (
    .pad (adc_data[21]),
    .p2c (adc_data_core[21])
  );

  pad_input u_pad_adc_data_22 (
    .pad (adc_data[22]),
    .p2c (adc_data_core[22])
  );

  pad_input u_pad_adc_data_23 (
    .pad (adc_data[23]),
    .p2c (adc_data_core[23])
  );

  // clock, reset, fire, ring and test pads
  pad_input u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  pad_input u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  pad_input u_pad_fire (
    .pad (fire),
    .p2c (fire_core)
  );

  pad_input u_pad_ring_clk (
    .pad (ring_clk),
    .p2c (ring_clk_core)
  );

  pad_input u_pad_ring_din (
    .pad (ring_din),
    .p2c (ring_din_core)
  );

  pad_output u_pad_ring_dout (
    .c2p (ring_dout_core),
    .pad (ring_dout)
  );

  pad_input u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  pad_input u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  // output pads
  pad_output u_pad_out_clk (
    .c2p (out_clk_core),
    .pad (out_clk)
  );

  pad_output u_pad_out_data_0 (
    .c2p (out_data_selected[0]),
    .pad (out_data[0])
  );

  pad_output u_pad_out_data_1 (
    .c2p (out_data_selected[1]),
    .pad (out_data[1])
  );

  pad_output u_pad_out_data_2 (
    .c2p (out_data_selected[2]),
    .pad (out_data[2])
  );

  pad_output u_pad_out_data_3 (
    .c2p (out_data_selected[3]),
    .pad (out_data[3])
  );

  pad_output u_pad_out_data_4 (
    .c2p (out_data_selected[4]),
    .pad (out_data[4])
  );

  pad_output u_pad_out_data_5 (
    .c2p (out_data_selected[5]),
    .pad (out_data[5])
  );

  pad_output u_pad_out_data_6 (
    .c2p (out_data_selected[6]),
    .pad (out_data[6])
  );

  pad_output u_pad_out_data_7 (
    .c2p (out_data_selected[7]),
    .pad (out_data[7])
  );

  pad_output u_pad_out_data_8 (
    .c2p (out_data_selected[8]),
    .pad (out_data[8])
  );

  pad_output u_pad_out_data_9 (
    .c2p (out_data_selected[9]),
    .pad (out_data[9])
  );

  pad_output u_pad_out_data_10 (
    .c2p (out_data_core[10]),
    .pad (out_data[10])
  );

  pad_output u_pad_out_data_11 (
    .c2p (out_data_core[11]),
    .pad (out_data[11])
  );

  pad_output u_pad_out_frame (
    .c2p (out_frame_core),
    .pad (out_frame)
  );

  pad_output u_pad_out_valid (
    .c2p (out_valid_core),
    .pad (out_valid)
  );

  // scan outputs share the low output bits
  scan_mux u_scan_mux_0 (
    .data_in   (out_data_core[0]),
    .scan_in   (scan_out[0]),
    .test_mode (test_mode_core),
    .data_out  (out_data_selected[0])
  );

  scan_mux u_scan_mux_1 (
    .data_in   (out_data_core[1]),
    .scan_in   (scan_out[1]),
    .test_mode (test_mode_core),
    .data_out  (out_data_selected[1])
  );

  scan_mux u_scan_mux_2 (
    .data_in   (out_data_core[2]),
    .scan_in   (scan_out[2]),
    .test_mode (test_mode_core),
    .data_out  (out_data_selected[2])
  );

  scan_mux u_scan_mux_3 (
    .data_in   (out_data_core[3]),
    .scan_in   (scan_out[3]),
    .test_mode (test_mode_core),
    .data_out  (out_data_selected[3])
  );

  scan_mux u_scan_mux_4 (
    .data_in   (out_data_core[4]),
    .scan_in   (scan_out[4]),
    .test_mode (test_mode_core),
    .data_out  (out_data_selected[4])
  );

  scan_mux u_scan_mux_5 (
    .data_in   (out_data_core[5]),
    .scan_in   (scan_out[5]),
    .test_mode (test_mode_core),
    .data_out  (out_data_selected[5])
  );

  scan_mux u_scan_mux_6 (
    .data_in   (out_data_core[6]),
    .scan_in   (scan_out[6]),
    .test_mode (test_mode_core),
    .data_out  (out_data_selected[6])
  );

  scan_mux u_scan_mux_7 (
    .data_in   (out_data_core[7]),
    .scan_in   (scan_out[7]),
    .test_mode (test_mode_core),
    .data_out  (out_data_selected[7])
  );

  scan_mux u_scan_mux_8 (
    .data_in   (out_data_core[8]),
    .scan_in   (scan_out[8]),
    .test_mode (test_mode_core),
    .data_out  (out_data_selected[8])
  );

  scan_mux u_scan_mux_9 (
    .data_in   (out_data_core[9]),
    .scan_in   (scan_out[9]),
    .test_mode (test_mode_core),
    .data_out  (out_data_selected[9])
  );

  // supply pads
  pad_vdd u_pad_vdd_0 ();
  pad_vdd u_pad_vdd_1 ();
  pad_vdd u_pad_vdd_2 ();
  pad_vdd u_pad_vdd_3 ();
  pad_vdd u_pad_vdd_4 ();

  pad_vss u_pad_vss_0 ();
  pad_vss u_pad_vss_1 ();
  pad_vss u_pad_vss_2 ();
  pad_vss u_pad_vss_3 ();
  pad_vss u_pad_vss_4 ();

  pad_iovdd u_pad_iovdd_0 ();
  pad_iovdd u_pad_iovdd_1 ();
  pad_iovdd u_pad_iovdd_2 ();
  pad_iovdd u_pad_iovdd_3 ();

  pad_iovss u_pad_iovss_0 ();
  pad_iovss u_pad_iovss_1 ();
  pad_iovss u_pad_iovss_2 ();
  pad_iovss u_pad_iovss_3 ();

  pcp_core #(
    .LANES (LANES)
  ) u_core (
    .core_clk  (core_clk_core),
    .adc_clk   (adc_clk_core),
    .ring_clk  (ring_clk_core),
    .rst_n     (rst_n_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .fire      (fire_core),
    .adc_frame (adc_frame_core),
    .adc_data  (adc_data_core),
    .ring_din  (ring_din_core),
    .ring_dout (ring_dout_core),
    .out_clk   (out_clk_core),
    .out_data  (out_data_core),
    .out_frame (out_frame_core),
    .out_valid (out_valid_core),
    .scan_in   (adc_data_core[9:0]),
    .scan_out  (scan_out)
  );

endmodule
