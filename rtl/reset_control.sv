module reset_control (
  input  logic core_clk,
  input  logic adc_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic ctrl_core_rst,
  input  logic ctrl_cap_rst,
  input  logic ring_rst_req,
  output logic rst_ctrl_n,
  output logic rst_dp_n,
  output logic rst_fifo_n,
  output logic rst_cap_n,
  output logic rst_ring_n,
  output logic rst_fwd_n
);

  logic datapath_n;
  logic capture_n;
  logic ring_n;

  // reset sources
  assign datapath_n = rst_n & ~ctrl_core_rst;
  assign capture_n = rst_n & ~ctrl_core_rst & ~ctrl_cap_rst;
  assign ring_n = rst_n & ~ring_rst_req;

  // core domain
  reset_sync u_sync_ctrl (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ctrl_n)
  );

  reset_sync u_sync_dp (
    .clk       (core_clk),
    .rst_in_n  (datapath_n),
    .test_mode (test_mode),
    .rst_out_n (rst_dp_n)
  );

  reset_sync u_sync_fifo (
    .clk       (core_clk),
    .rst_in_n  (capture_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fifo_n)
  );

  // converter domain
  reset_sync u_sync_cap (
    .clk       (adc_clk),
    .rst_in_n  (capture_n),
    .test_mode (test_mode),
    .rst_out_n (rst_cap_n)
  );

  // ring domain
  reset_sync u_sync_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_n)
  );

  reset_sync u_sync_fwd (
    .clk       (ring_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fwd_n)
  );

endmodule
