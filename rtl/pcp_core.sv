module pcp_core #(
  parameter int LANES = 8
) (
  input  logic        core_clk,
  input  logic        adc_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        fire,
  input  logic        adc_frame,
  input  logic [23:0] adc_data,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        out_clk,
  output logic [11:0] out_data,
  output logic        out_frame,
  output logic        out_valid,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // resets
  logic             rst_ctrl_n;
  logic             rst_dp_n;
  logic             rst_fifo_n;
  logic             rst_cap_n;
  logic             rst_ring_n;
  logic             rst_fwd_n;
  logic             ring_rst_req;

  // clocks
  logic [3:0]       band_clk;
  logic             ref_clk;
  logic             front_clk;
  logic             comb_clk;
  logic             mbist_clk;
  logic             cap_clk;

  // capture and fifo
  logic             cap_we;
  logic [96:0]      cap_word;
  logic             fifo_pop;
  logic [96:0]      fifo_word;
  logic             fifo_empty;

  // ring and registers
  logic             ring_req;
  logic             ring_we;
  logic [7:0]       ring_addr;
  logic [31:0]      ring_wdata;
  logic             reg_ack;
  logic             reg_ok;
  logic [31:0]      reg_rdata;
  logic             coef_lock;
  logic [7:0]       ctrl_elem_en;
  logic             ctrl_core_rst;
  logic             ctrl_cap_rst;
  logic             ctrl_mbist_en;
  logic [8:0]       gate_delay;
  logic [31:0]      nco_freq;
  logic [2:0]       ref_a;
  logic [2:0]       ref_b;
  logic [3:0]       shift;
  logic             cmd_restart;
  logic             cmd_clear;
  logic             cmd_mbist_start;
  logic             coef_req;
  logic             coef_we;
  logic [7:0]       coef_addr;
  logic [15:0]      coef_wdata;
  logic             coef_ack;
  logic [15:0]      coef_rdata;

  // sequencer
  logic             frm_valid;
  logic             frm_first;
  logic [95:0]      frm_data;
  logic [3:0]       dec_valid;
  logic             hist_we;
  logic [5:0]       hist_waddr;
  logic             tap_start;
  logic [5:0]       tap_newest;
  logic [2:0]       tap_ref;
  logic             start_line_we;
  logic [8:0]       start_line_addr;
  logic             start_xprod;
  logic             capture_req;
  logic [3:0]       band_clk_en;
  logic             ref_clk_en;
  logic             front_clk_en;
  logic             comb_clk_en;
  logic [7:0]       pair_elem_en;
  logic [3:0]       pair_shift;
  logic [31:0]      pair_nco_freq;
  logic             est_start;
  logic             est_finish;
  logic             est_abort;
  logic             stream_start;
  logic [2:0]       seq_state;
  logic             next_code;
  logic             fire_drop;
  logic             pair_drop;

  // nco and tap bus
  logic             mix_valid;
  logic             mix_first;
  logic [95:0]      mix_data;
  logic [11:0]      mix_cos;
  logic [11:0]      mix_sin;
  logic             tap_busy;
  logic             tap_valid;
  logic             tap_first;
  logic             tap_last;
  logic [5:0]       tap_hist_addr;
  logic [7:0]       tap_ref_addr;
  logic             tap_elem;
  logic             tap_line_we;
  logic [8:0]       tap_line_addr;
  logic             tap_xprod;
  logic [7:0]       ref_tap;

  // bands to phase estimate and stream
  logic [3:0]       xp_valid;
  logic [3:0][63:0] xp_a;
  logic [3:0][63:0] xp_b;
  logic [3:0]       lb_rd_req;
  logic [8:0]       lb_rd_addr;
  logic [3:0]       lb_rd_gnt;
  logic [3:0]       lb_rd_valid;
  logic [3:0][63:0] lb_rd_data;
  logic             rot_valid;
  logic [15:0]      rot_bi;
  logic [15:0]      rot_bq;
  logic             rot_out_valid;
  logic [17:0]      rot_bri;
  logic [17:0]      rot_brq;
  logic             est_done;
  logic [15:0]      est_rc;
  logic [15:0]      est_rs;
  logic [15:0]      phase;
  logic             out_phase;
  logic             word_valid;
  logic             word_first;
  logic             word_last;
  logic [11:0]      word_data;
  logic             streaming;
  logic             stream_first_word;
  logic             frame_sent;
  logic [3:0]       stream_bands;

  // mbist
  logic [8:0]       bist_sel;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic             bist_wbg;
  logic             bist_ebg;
  logic             bist_clear;
  logic [8:0]       sram_fail;
  logic [8:0]       mbist_clk_req;
  logic             mbist_busy;
  logic             mbist_done;
  logic [8:0]       mbist_fail;

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // resets
  reset_control u_resets (
    .core_clk      (core_clk),
    .adc_clk       (adc_clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .ctrl_core_rst (ctrl_core_rst),
    .ctrl_cap_rst  (ctrl_cap_rst),
    .ring_rst_req  (ring_rst_req),
    .rst_ctrl_n    (rst_ctrl_n),
    .rst_dp_n      (rst_dp_n),
    .rst_fifo_n    (rst_fifo_n),
    .rst_cap_n     (rst_cap_n),
    .rst_ring_n    (rst_ring_n),
    .rst_fwd_n     (rst_fwd_n)
  );

  // root clock gates
  root_gate u_cg_band_0 (
    .clk     (core_clk),
    .rst_n   (rst_ctrl_n),
    .en_next (band_clk_en[0] | mbist_clk_req[0] | mbist_clk_req[5]),
    .scan_en (scan_en),
    .gclk    (band_clk[0])
  );

  root_gate u_cg_band_1 (
    .clk     (core_clk),
    .rst_n   (rst_ctrl_n),
    .en_next (band_clk_en[1] | mbist_clk_req[1] | mbist_clk_req[6]),
    .scan_en (scan_en),
    .gclk    (band_clk[1])
  );

  root_gate u_cg_band_2 (
    .clk     (core_clk),
    .rst_n   (rst_ctrl_n),
    .en_next (band_clk_en[2] | mbist_clk_req[2] | mbist_clk_req[7]),
    .scan_en (scan_en),
    .gclk    (band_clk[2])
  );

  root_gate u_cg_band_3 (
    .clk     (core_clk),
    .rst_n   (rst_ctrl_n),
    .en_next (band_clk_en[3] | mbist_clk_req[3] | mbist_clk_req[8]),
    .scan_en (scan_en),
    .gclk    (band_clk[3])
  );

  root_gate u_cg_ref (
    .clk     (core_clk),
    .rst_n   (rst_ctrl_n),
    .en_next (ref_clk_en | mbist_clk_req[4]),
    .scan_en (scan_en),
    .gclk    (ref_clk)
  );

  root_gate u_cg_front (
    .clk     (core_clk),
    .rst_n   (rst_ctrl_n),
    .en_next (front_clk_en),
    .scan_en (scan_en),
    .gclk    (front_clk)
  );

  root_gate u_cg_comb (
    .clk     (core_clk),
    .rst_n   (rst_ctrl_n),
    .en_next (comb_clk_en),
    .scan_en (scan_en),
    .gclk    (comb_clk)
  );

  // the engine keeps its own clock while a test runs, even if the enable is withdrawn
  root_gate u_cg_mbist (
    .clk     (core_clk),
    .rst_n   (rst_ctrl_n),
    .en_next (ctrl_mbist_en | mbist_busy),
    .scan_en (scan_en),
    .gclk    (mbist_clk)
  );

  // converter capture
  capture u_capture (
    .adc_clk     (adc_clk),
    .rst_cap_n   (rst_cap_n),
    .scan_en     (scan_en),
    .adc_data    (adc_data),
    .adc_frame   (adc_frame),
    .fire        (fire),
    .capture_req (capture_req),
    .cap_clk     (cap_clk),
    .cap_we      (cap_we),
    .cap_word    (cap_word)
  );

  frame_fifo u_fifo (
    .cap_clk    (cap_clk),
    .rst_cap_n  (rst_cap_n),
    .scan_en    (scan_en),
    .cap_we     (cap_we),
    .cap_word   (cap_word),
    .core_clk   (core_clk),
    .rst_fifo_n (rst_fifo_n),
    .fifo_pop   (fifo_pop),
    .fifo_word  (fifo_word),
    .fifo_empty (fifo_empty)
  );

  // configuration ring and registers
  ring_port u_ring (
    .ring_clk     (ring_clk),
    .rst_ring_n   (rst_ring_n),
    .rst_fwd_n    (rst_fwd_n),
    .scan_en      (scan_en),
    .ring_din     (ring_din),
    .reg_ack      (reg_ack),
    .reg_ok       (reg_ok),
    .reg_rdata    (reg_rdata),
    .coef_lock    (coef_lock),
    .ring_dout    (ring_dout),
    .ring_req     (ring_req),
    .ring_we      (ring_we),
    .ring_addr    (ring_addr),
    .ring_wdata   (ring_wdata),
    .ring_rst_req (ring_rst_req)
  );

  reg_file #(
    .LANES (LANES)
  ) u_regs (
    .core_clk        (core_clk),
    .rst_ctrl_n      (rst_ctrl_n),
    .scan_en         (scan_en),
    .ring_req        (ring_req),
    .ring_we         (ring_we),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .reg_ack         (reg_ack),
    .reg_ok          (reg_ok),
    .reg_rdata       (reg_rdata),
    .coef_lock       (coef_lock),
    .ctrl_elem_en    (ctrl_elem_en),
    .ctrl_core_rst   (ctrl_core_rst),
    .ctrl_cap_rst    (ctrl_cap_rst),
    .ctrl_mbist_en   (ctrl_mbist_en),
    .gate_delay      (gate_delay),
    .nco_freq        (nco_freq),
    .ref_a           (ref_a),
    .ref_b           (ref_b),
    .shift           (shift),
    .cmd_restart     (cmd_restart),
    .cmd_clear       (cmd_clear),
    .cmd_mbist_start (cmd_mbist_start),
    .coef_req        (coef_req),
    .coef_we         (coef_we),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .seq_state       (seq_state),
    .next_code       (next_code),
    .streaming       (streaming),
    .fire_drop       (fire_drop),
    .pair_drop       (pair_drop),
    .frame_sent      (frame_sent),
    .est_done        (est_done),
    .phase           (phase),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // firing sequence
  sequencer u_seq (
    .clk               (core_clk),
    .rst_n             (rst_dp_n),
    .scan_en           (scan_en),
    .fifo_empty        (fifo_empty),
    .fifo_data         (fifo_word),
    .fifo_pop          (fifo_pop),
    .ctrl_elem_en      (ctrl_elem_en),
    .ctrl_cap_rst      (ctrl_cap_rst),
    .ctrl_mbist_en     (ctrl_mbist_en),
    .gate_delay        (gate_delay),
    .nco_freq          (nco_freq),
    .ref_a             (ref_a),
    .ref_b             (ref_b),
    .shift             (shift),
    .cmd_restart       (cmd_restart),
    .coef_req          (coef_req),
    .mbist_busy        (mbist_busy),
    .frm_valid         (frm_valid),
    .frm_first         (frm_first),
    .frm_data          (frm_data),
    .dec_valid         (dec_valid),
    .hist_we           (hist_we),
    .hist_waddr        (hist_waddr),
    .tap_busy          (tap_busy),
    .tap_last          (tap_last),
    .tap_start         (tap_start),
    .tap_newest        (tap_newest),
    .tap_ref           (tap_ref),
    .tap_line_we       (start_line_we),
    .tap_line_addr     (start_line_addr),
    .tap_xprod         (start_xprod),
    .capture_req       (capture_req),
    .band_clk_en       (band_clk_en),
    .ref_clk_en        (ref_clk_en),
    .front_clk_en      (front_clk_en),
    .comb_clk_en       (comb_clk_en),
    .pair_elem_en      (pair_elem_en),
    .pair_shift        (pair_shift),
    .pair_nco_freq     (pair_nco_freq),
    .est_start         (est_start),
    .est_finish        (est_finish),
    .est_abort         (est_abort),
    .est_done          (est_done),
    .stream_start      (stream_start),
    .streaming         (streaming),
    .stream_first_word (stream_first_word),
    .stream_bands      (stream_bands),
    .seq_state         (seq_state),
    .next_code         (next_code),
    .fire_drop         (fire_drop),
    .pair_drop         (pair_drop)
  );

  // front end
  nco u_nco (
    .clk           (front_clk),
    .rst_n         (rst_dp_n),
    .scan_en       (scan_en),
    .frm_valid     (frm_valid),
    .frm_first     (frm_first),
    .frm_data      (frm_data),
    .pair_nco_freq (pair_nco_freq),
    .mix_valid     (mix_valid),
    .mix_first     (mix_first),
    .mix_data      (mix_data),
    .mix_cos       (mix_cos),
    .mix_sin       (mix_sin)
  );

  tap_scheduler #(
    .LANES (LANES)
  ) u_taps (
    .clk             (front_clk),
    .rst_n           (rst_dp_n),
    .scan_en         (scan_en),
    .tap_start       (tap_start),
    .tap_newest      (tap_newest),
    .tap_ref         (tap_ref),
    .start_line_we   (start_line_we),
    .start_line_addr (start_line_addr),
    .start_xprod     (start_xprod),
    .tap_busy        (tap_busy),
    .tap_valid       (tap_valid),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_hist_addr   (tap_hist_addr),
    .tap_ref_addr    (tap_ref_addr),
    .tap_elem        (tap_elem),
    .tap_line_we     (tap_line_we),
    .tap_line_addr   (tap_line_addr),
    .tap_xprod       (tap_xprod)
  );

  ref_store u_ref (
    .clk          (ref_clk),
    .rst_n        (rst_dp_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .tap_valid    (tap_valid),
    .tap_ref_addr (tap_ref_addr),
    .ref_tap      (ref_tap),
    .coef_req     (coef_req),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata),
    .bist_sel     (bist_sel[4]),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr[7:0]),
    .bist_wbg     (bist_wbg),
    .bist_ebg     (bist_ebg),
    .bist_clear   (bist_clear),
    .mbist_fail   (sram_fail[4])
  );

  // element pair bands
  pair_band #(
    .LANES (LANES)
  ) u_band_0 (
    .band_clk      (band_clk[0]),
    .rst_n         (rst_dp_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .mix_valid     (mix_valid),
    .mix_first     (mix_first),
    .mix_data      (mix_data[23:0]),
    .mix_cos       (mix_cos),
    .mix_sin       (mix_sin),
    .dec_valid     (dec_valid[0]),
    .hist_we       (hist_we),
    .hist_waddr    (hist_waddr),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_last      (tap_last),
    .tap_hist_addr (tap_hist_addr),
    .tap_elem      (tap_elem),
    .tap_line_we   (tap_line_we),
    .tap_line_addr (tap_line_addr),
    .tap_xprod     (tap_xprod),
    .ref_tap       (ref_tap),
    .pair_shift    (pair_shift),
    .xp_valid      (xp_valid[0]),
    .xp_a          (xp_a[0]),
    .xp_b          (xp_b[0]),
    .lb_rd_req     (lb_rd_req[0]),
    .lb_rd_addr    (lb_rd_addr),
    .lb_rd_gnt     (lb_rd_gnt[0]),
    .lb_rd_valid   (lb_rd_valid[0]),
    .lb_rd_data    (lb_rd_data[0]),
    .bist_sel      ({bist_sel[5], bist_sel[0]}),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_wbg      (bist_wbg),
    .bist_ebg      (bist_ebg),
    .bist_clear    (bist_clear),
    .mbist_fail    ({sram_fail[5], sram_fail[0]})
  );

  pair_band #(
    .LANES (LANES)
  ) u_band_1 (
    .band_clk      (band_clk[1]),
    .rst_n         (rst_dp_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .mix_valid     (mix_valid),
    .mix_first     (mix_first),
    .mix_data      (mix_data[47:24]),
    .mix_cos       (mix_cos),
    .mix_sin       (mix_sin),
    .dec_valid     (dec_valid[1]),
    .hist_we       (hist_we),
    .hist_waddr    (hist_waddr),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_last      (tap_last),
    .tap_hist_addr (tap_hist_addr),
    .tap_elem      (tap_elem),
    .tap_line_we   (tap_line_we),
    .tap_line_addr (tap_line_addr),
    .tap_xprod     (tap_xprod),
    .ref_tap       (ref_tap),
    .pair_shift    (pair_shift),
    .xp_valid      (xp_valid[1]),
    .xp_a          (xp_a[1]),
    .xp_b          (xp_b[1]),
    .lb_rd_req     (lb_rd_req[1]),
    .lb_rd_addr    (lb_rd_addr),
    .lb_rd_gnt     (lb_rd_gnt[1]),
    .lb_rd_valid   (lb_rd_valid[1]),
    .lb_rd_data    (lb_rd_data[1]),
    .bist_sel      ({bist_sel[6], bist_sel[1]}),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_wbg      (bist_wbg),
    .bist_ebg      (bist_ebg),
    .bist_clear    (bist_clear),
    .mbist_fail    ({sram_fail[6], sram_fail[1]})
  );

  pair_band #(
    .LANES (LANES)
  ) u_band_2 (
    .band_clk      (band_clk[2]),
    .rst_n         (rst_dp_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .mix_valid     (mix_valid),
    .mix_first     (mix_first),
    .mix_data      (mix_data[71:48]),
    .mix_cos       (mix_cos),
    .mix_sin       (mix_sin),
    .dec_valid     (dec_valid[2]),
    .hist_we       (hist_we),
    .hist_waddr    (hist_waddr),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_last      (tap_last),
    .tap_hist_addr (tap_hist_addr),
    .tap_elem      (tap_elem),
    .tap_line_we   (tap_line_we),
    .tap_line_addr (tap_line_addr),
    .tap_xprod     (tap_xprod),
    .ref_tap       (ref_tap),
    .pair_shift    (pair_shift),
    .xp_valid      (xp_valid[2]),
    .xp_a          (xp_a[2]),
    .xp_b          (xp_b[2]),
    .lb_rd_req     (lb_rd_req[2]),
    .lb_rd_addr    (lb_rd_addr),
    .lb_rd_gnt     (lb_rd_gnt[2]),
    .lb_rd_valid   (lb_rd_valid[2]),
    .lb_rd_data    (lb_rd_data[2]),
    .bist_sel      ({bist_sel[7], bist_sel[2]}),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_wbg      (bist_wbg),
    .bist_ebg      (bist_ebg),
    .bist_clear    (bist_clear),
    .mbist_fail    ({sram_fail[7], sram_fail[2]})
  );

  pair_band #(
    .LANES (LANES)
  ) u_band_3 (
    .band_clk      (band_clk[3]),
    .rst_n         (rst_dp_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .mix_valid     (mix_valid),
    .mix_first     (mix_first),
    .mix_data      (mix_data[95:72]),
    .mix_cos       (mix_cos),
    .mix_sin       (mix_sin),
    .dec_valid     (dec_valid[3]),
    .hist_we       (hist_we),
    .hist_waddr    (hist_waddr),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_last      (tap_last),
    .tap_hist_addr (tap_hist_addr),
    .tap_elem      (tap_elem),
    .tap_line_we   (tap_line_we),
    .tap_line_addr (tap_line_addr),
    .tap_xprod     (tap_xprod),
    .ref_tap       (ref_tap),
    .pair_shift    (pair_shift),
    .xp_valid      (xp_valid[3]),
    .xp_a          (xp_a[3]),
    .xp_b          (xp_b[3]),
    .lb_rd_req     (lb_rd_req[3]),
    .lb_rd_addr    (lb_rd_addr),
    .lb_rd_gnt     (lb_rd_gnt[3]),
    .lb_rd_valid   (lb_rd_valid[3]),
    .lb_rd_data    (lb_rd_data[3]),
    .bist_sel      ({bist_sel[8], bist_sel[3]}),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_wbg      (bist_wbg),
    .bist_ebg      (bist_ebg),
    .bist_clear    (bist_clear),
    .mbist_fail    ({sram_fail[8], sram_fail[3]})
  );

  // phase estimate, stream and output
  phase_estimator u_phase (
    .clk           (comb_clk),
    .rst_n         (rst_dp_n),
    .scan_en       (scan_en),
    .est_start     (est_start),
    .est_finish    (est_finish),
    .est_abort     (est_abort),
    .pair_elem_en  (pair_elem_en),
    .xp_valid      (xp_valid),
    .xp_a          (xp_a),
    .xp_b          (xp_b),
    .rot_valid     (rot_valid),
    .rot_bi        (rot_bi),
    .rot_bq        (rot_bq),
    .rot_out_valid (rot_out_valid),
    .rot_bri       (rot_bri),
    .rot_brq       (rot_brq),
    .est_done      (est_done),
    .rc            (est_rc),
    .rs            (est_rs),
    .phase         (phase)
  );

  stream_engine u_stream (
    .clk               (comb_clk),
    .rst_n             (rst_dp_n),
    .scan_en           (scan_en),
    .stream_start      (stream_start),
    .pair_elem_en      (pair_elem_en),
    .lb_rd_req         (lb_rd_req),
    .lb_rd_addr        (lb_rd_addr),
    .lb_rd_gnt         (lb_rd_gnt),
    .lb_rd_valid       (lb_rd_valid),
    .lb_rd_data        (lb_rd_data),
    .rot_valid         (rot_valid),
    .rot_bi            (rot_bi),
    .rot_bq            (rot_bq),
    .rot_out_valid     (rot_out_valid),
    .rot_bri           (rot_bri),
    .rot_brq           (rot_brq),
    .out_phase         (out_phase),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_data         (word_data),
    .streaming         (streaming),
    .stream_first_word (stream_first_word),
    .stream_bands      (stream_bands)
  );

  output_port u_out (
    .clk        (core_clk),
    .rst_n      (rst_ctrl_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_last  (word_last),
    .word_data  (word_data),
    .out_phase  (out_phase),
    .frame_sent (frame_sent),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .out_frame  (out_frame),
    .out_valid  (out_valid)
  );

  // memory test
  mbist_engine u_mbist (
    .clk             (mbist_clk),
    .rst_n           (rst_ctrl_n),
    .cmd_mbist_start (cmd_mbist_start),
    .ctrl_mbist_en   (ctrl_mbist_en),
    .ctrl_core_rst   (ctrl_core_rst),
    .seq_state       (seq_state),
    .stream_busy     (streaming | stream_start),
    .sram_fail       (sram_fail),
    .bist_sel        (bist_sel),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wbg        (bist_wbg),
    .bist_ebg        (bist_ebg),
    .bist_clear      (bist_clear),
    .mbist_clk_req   (mbist_clk_req),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

endmodule
