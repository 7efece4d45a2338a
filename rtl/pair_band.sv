module pair_band #(
  parameter int LANES = 8
) (
  input  logic        band_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        mix_valid,
  input  logic        mix_first,
  input  logic [23:0] mix_data,
  input  logic [11:0] mix_cos,
  input  logic [11:0] mix_sin,
  output logic        dec_valid,
  input  logic        hist_we,
  input  logic [5:0]  hist_waddr,
  input  logic        tap_valid,
  input  logic        tap_first,
  input  logic        tap_last,
  input  logic [5:0]  tap_hist_addr,
  input  logic        tap_elem,
  input  logic        tap_line_we,
  input  logic [8:0]  tap_line_addr,
  input  logic        tap_xprod,
  input  logic [7:0]  ref_tap,
  input  logic [3:0]  pair_shift,
  output logic        xp_valid,
  output logic [63:0] xp_a,
  output logic [63:0] xp_b,
  input  logic        lb_rd_req,
  input  logic [8:0]  lb_rd_addr,
  output logic        lb_rd_gnt,
  output logic        lb_rd_valid,
  output logic [63:0] lb_rd_data,
  input  logic [1:0]  bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wbg,
  input  logic        bist_ebg,
  input  logic        bist_clear,
  output logic [1:0]  mbist_fail
);

  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    lanes_must_be_4_or_8 u_lanes_check ();
  end

  // history bits broadcast to the lanes: both elements, or the one in turn
  localparam int SAMPLE_BITS = (LANES == 8) ? 64 : 32;

  logic [63:0]            dec_word;

  logic                   hist_ce;
  logic [5:0]             hist_addr;
  logic [63:0]            hist_rdata;

  logic                   tap_valid_1;
  logic                   tap_first_1;
  logic                   tap_last_1;
  logic                   tap_elem_1;
  logic                   tap_valid_2;
  logic                   tap_first_2;
  logic                   tap_last_2;
  logic                   tap_elem_2;
  logic                   lane_valid;
  logic                   lane_first;
  logic                   lane_last;
  logic                   lane_elem;
  logic [7:4]             last_delay;

  logic                   broadcast_clk;
  logic [SAMPLE_BITS-1:0] hist_samples;
  logic [SAMPLE_BITS-1:0] lane_samples;
  logic [7:0]             lane_coefs;

  logic [25:0]            lane_0_i;
  logic [25:0]            lane_0_q;
  logic [25:0]            even_i;
  logic [25:0]            even_q;
  logic [25:0]            odd_i;
  logic [25:0]            odd_q;

  logic                   sum_clk;
  logic [26:0]            round_value;
  logic [26:0]            round_next;
  logic [3:0]             shift_local;
  logic                   scale_clk;
  logic [26:0]            sum_i;
  logic [26:0]            sum_q;
  logic [15:0]            scaled_i;
  logic [15:0]            scaled_q;
  logic                   word_even_clk;
  logic                   word_odd_clk;
  logic [31:0]            word_even;
  logic [31:0]            word_odd;
  logic [63:0]            line_word;

  logic                   line_clk;
  logic                   line_we_held;
  logic [8:0]             line_addr_held;
  logic                   xprod_held;
  logic                   write_pending;
  logic                   xp_pending;
  logic                   xp_read;
  logic                   stream_read;
  logic                   line_ce;
  logic [8:0]             line_addr;
  logic [63:0]            line_rdata;

  // demodulators and decimators
  ddc_pair u_ddc (
    .clk       (band_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .mix_valid (mix_valid),
    .mix_first (mix_first),
    .mix_data  (mix_data),
    .mix_cos   (mix_cos),
    .mix_sin   (mix_sin),
    .dec_valid (dec_valid),
    .dec_word  (dec_word)
  );

  // history port; the sequencer never writes while the taps read
  assign hist_ce = hist_we | tap_valid;
  assign hist_addr = hist_we ? hist_waddr : tap_hist_addr;

  sram_64x64 u_hist (
    .clk        (band_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .ce         (hist_ce),
    .we         (hist_we),
    .addr       (hist_addr),
    .wdata      (dec_word),
    .rdata      (hist_rdata),
    .bist_sel   (bist_sel[0]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[5:0]),
    .bist_wbg   (bist_wbg),
    .bist_ebg   (bist_ebg),
    .bist_clear (bist_clear),
    .mbist_fail (mbist_fail[0])
  );

  // tap controls, aligned with the SRAM data
  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid_1 <= 1'b0;
      tap_first_1 <= 1'b0;
      tap_last_1 <= 1'b0;
      tap_elem_1 <= 1'b0;
      tap_valid_2 <= 1'b0;
      tap_first_2 <= 1'b0;
      tap_last_2 <= 1'b0;
      tap_elem_2 <= 1'b0;
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_elem <= 1'b0;
      last_delay <= '0;
    end else begin
      tap_valid_1 <= tap_valid;
      tap_first_1 <= tap_first;
      tap_last_1 <= tap_last;
      tap_elem_1 <= tap_elem;
      tap_valid_2 <= tap_valid_1;
      tap_first_2 <= tap_first_1;
      tap_last_2 <= tap_last_1;
      tap_elem_2 <= tap_elem_1;
      lane_valid <= tap_valid_2;
      lane_first <= tap_first_2 | (tap_elem_2 & ~lane_elem);
      lane_last <= tap_last_2;
      lane_elem <= tap_elem_2;
      last_delay <= {last_delay[6:4], lane_last};
    end
  end

  // broadcast registers (edge 3)
  clock_gate u_cg_broadcast (
    .clk     (band_clk),
    .en      (tap_valid_2),
    .scan_en (scan_en),
    .gclk    (broadcast_clk)
  );

  if (LANES == 8) begin : g_both_elements
    assign hist_samples = hist_rdata;
  end else begin : g_element_in_turn
    assign hist_samples = tap_elem_2 ? hist_rdata[63:32] : hist_rdata[31:0];
  end

  always_ff @(posedge broadcast_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_samples <= '0;
      lane_coefs <= '0;
    end else begin
      lane_samples <= hist_samples;
      lane_coefs <= ref_tap;
    end
  end

  // lanes
  mac_lane u_lane_0 (
    .clk       (band_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .tap_valid (lane_valid),
    .tap_first (lane_first),
    .sample_i  (lane_samples[15:0]),
    .sample_q  (lane_samples[31:16]),
    .coef_i    (lane_coefs[3:0]),
    .coef_q    (lane_coefs[7:4]),
    .acc_i     (lane_0_i),
    .acc_q     (lane_0_q)
  );

  if (LANES == 8) begin : g_two_lanes
    mac_lane u_lane_1 (
      .clk       (band_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .tap_valid (lane_valid),
      .tap_first (lane_first),
      .sample_i  (lane_samples[SAMPLE_BITS-17 -: 16]),
      .sample_q  (lane_samples[SAMPLE_BITS-1 -: 16]),
      .coef_i    (lane_coefs[3:0]),
      .coef_q    (lane_coefs[7:4]),
      .acc_i     (odd_i),
      .acc_q     (odd_q)
    );

    assign even_i = lane_0_i;
    assign even_q = lane_0_q;
  end else begin : g_one_lane
    logic product_valid;
    logic product_first;
    logic product_elem;
    logic held_clk;

    always_ff @(posedge band_clk or negedge rst_n) begin
      if (!rst_n) begin
        product_valid <= 1'b0;
        product_first <= 1'b0;
        product_elem <= 1'b0;
      end else begin
        product_valid <= lane_valid;
        product_first <= lane_first;
        product_elem <= lane_elem;
      end
    end

    // the even element's sums move aside when lane 0 starts the odd element
    clock_gate u_cg_held (
      .clk     (band_clk),
      .en      (product_valid & product_first & product_elem),
      .scan_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        even_i <= '0;
        even_q <= '0;
      end else begin
        even_i <= lane_0_i;
        even_q <= lane_0_q;
      end
    end

    assign odd_i = lane_0_i;
    assign odd_q = lane_0_q;
  end

  // local copies of the pair's shift and rounding constant, loaded at the
  // start of each tap run, so that the rounding add starts from a register
  // beside it instead of the sequencer across the die
  always_comb begin
    if (pair_shift == 4'd0) begin
      round_next = '0;
    end else begin
      round_next = 27'd1 << (pair_shift - 4'd1);
    end
  end

  clock_gate u_cg_scale (
    .clk     (band_clk),
    .en      (tap_first),
    .scan_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_local <= '0;
      round_value <= '0;
    end else begin
      shift_local <= pair_shift;
      round_value <= round_next;
    end
  end

  // rounding: even element in the cycle after the last accumulate, odd in the next

  clock_gate u_cg_sum (
    .clk     (band_clk),
    .en      (last_delay[5] | last_delay[6]),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (last_delay[5]) begin
      sum_i <= {even_i[25], even_i} + round_value;
      sum_q <= {even_q[25], even_q} + round_value;
    end else begin
      sum_i <= {odd_i[25], odd_i} + round_value;
      sum_q <= {odd_q[25], odd_q} + round_value;
    end
  end

  shift_saturate u_scale_i (
    .value  (sum_i),
    .shift  (shift_local),
    .scaled (scaled_i)
  );

  shift_saturate u_scale_q (
    .value  (sum_q),
    .shift  (shift_local),
    .scaled (scaled_q)
  );

  clock_gate u_cg_word_even (
    .clk     (band_clk),
    .en      (last_delay[6]),
    .scan_en (scan_en),
    .gclk    (word_even_clk)
  );

  clock_gate u_cg_word_odd (
    .clk     (band_clk),
    .en      (last_delay[7]),
    .scan_en (scan_en),
    .gclk    (word_odd_clk)
  );

  always_ff @(posedge word_even_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_even <= '0;
    end else begin
      word_even <= {scaled_q, scaled_i};
    end
  end

  always_ff @(posedge word_odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_odd <= '0;
    end else begin
      word_odd <= {scaled_q, scaled_i};
    end
  end

  assign line_word = {word_odd, word_even};

  // line buffer port: rounding write, then cross-product read, then stream read
  clock_gate u_cg_line (
    .clk     (band_clk),
    .en      (tap_last),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_we_held <= 1'b0;
      line_addr_held <= '0;
      xprod_held <= 1'b0;
    end else begin
      line_we_held <= tap_line_we;
      line_addr_held <= tap_line_addr;
      xprod_held <= tap_xprod;
    end
  end

  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      xp_pending <= 1'b0;
      xp_read <= 1'b0;
      xp_valid <= 1'b0;
      stream_read <= 1'b0;
      lb_rd_valid <= 1'b0;
    end else begin
      write_pending <= last_delay[7] & line_we_held;
      xp_pending <= write_pending & xprod_held;
      xp_read <= xp_pending;
      xp_valid <= xp_read;
      stream_read <= lb_rd_gnt;
      lb_rd_valid <= stream_read;
    end
  end

  assign lb_rd_gnt = lb_rd_req & ~write_pending & ~xp_pending;
  assign line_ce = write_pending | xp_pending | lb_rd_req;

  always_comb begin
    if (write_pending) begin
      line_addr = line_addr_held;
    end else if (xp_pending) begin
      line_addr = line_addr_held - 9'd256;
    end else begin
      line_addr = lb_rd_addr;
    end
  end

  sram_512x64 u_line (
    .clk        (band_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .ce         (line_ce),
    .we         (write_pending),
    .addr       (line_addr),
    .wdata      (line_word),
    .rdata      (line_rdata),
    .bist_sel   (bist_sel[1]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wbg   (bist_wbg),
    .bist_ebg   (bist_ebg),
    .bist_clear (bist_clear),
    .mbist_fail (mbist_fail[1])
  );

  assign xp_a = line_rdata;
  assign xp_b = line_word;
  assign lb_rd_data = line_rdata;

endmodule
