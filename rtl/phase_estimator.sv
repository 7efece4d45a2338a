module phase_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             est_start,
  input  logic             est_finish,
  input  logic             est_abort,
  input  logic [7:0]       pair_elem_en,

  input  logic [3:0]       xp_valid,
  input  logic [3:0][63:0] xp_a,
  input  logic [3:0][63:0] xp_b,

  input  logic             rot_valid,
  input  logic [15:0]      rot_bi,
  input  logic [15:0]      rot_bq,
  output logic             rot_out_valid,
  output logic [17:0]      rot_bri,
  output logic [17:0]      rot_brq,

  output logic             est_done,
  output logic [15:0]      rc,
  output logic [15:0]      rs,
  output logic [15:0]      phase
);

  localparam logic [2:0] P_IDLE  = 3'd0;
  localparam logic [2:0] P_ACCUM = 3'd1;
  localparam logic [2:0] P_DRAIN = 3'd2;
  localparam logic [2:0] P_NORM  = 3'd3;
  localparam logic [2:0] P_PRE   = 3'd4;
  localparam logic [2:0] P_VEC   = 3'd5;
  localparam logic [2:0] P_ROT   = 3'd6;
  localparam logic [2:0] P_FLIP  = 3'd7;

  localparam logic signed [24:0] ROT_START = 25'sd9949;

  logic [2:0] state;
  logic       collecting;

  assign collecting = (state == P_ACCUM) || (state == P_DRAIN);

  // cross-product words, one buffer per band

  logic [3:0] band_en;
  logic [3:0] capture;

  assign band_en[0] = pair_elem_en[0] || pair_elem_en[1];
  assign band_en[1] = pair_elem_en[2] || pair_elem_en[3];
  assign band_en[2] = pair_elem_en[4] || pair_elem_en[5];
  assign band_en[3] = pair_elem_en[6] || pair_elem_en[7];
  assign capture = {4{collecting}} & xp_valid & band_en;

  logic [3:0][63:0] word_a;
  logic [3:0][63:0] word_b;

  for (genvar k = 0; k < 4; k++) begin : g_band
    logic        band_clk;
    logic [63:0] held_a;
    logic [63:0] held_b;

    clock_gate u_cg_band (
      .clk     (clk),
      .en      (capture[k]),
      .scan_en (scan_en),
      .gclk    (band_clk)
    );

    always_ff @(posedge band_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_a <= 64'd0;
        held_b <= 64'd0;
      end else begin
        held_a <= xp_a[k];
        held_b <= xp_b[k];
      end
    end

    assign word_a[k] = held_a;
    assign word_b[k] = held_b;
  end

  // one element every other cycle into the multiplier, lowest first

  // The lowest pending element is kept one hot in its own register, so that
  // the word select across the four bands starts from a flop and not from
  // the priority search.
  logic [7:0] pend;
  logic [7:0] pick;
  logic [7:0] pend_next;
  logic [7:0] pick_next;
  logic       xp_issue;
  logic       mul_ready;

  assign xp_issue = (pick != 8'd0) && mul_ready;

  logic [7:0] capture_mask;

  assign capture_mask = {{2{capture[3]}}, {2{capture[2]}}, {2{capture[1]}}, {2{capture[0]}}} & pair_elem_en;
  assign pend_next = (pend & ~({8{xp_issue}} & pick)) | capture_mask;
  assign pick_next = pend_next & (~pend_next + 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend <= 8'd0;
      pick <= 8'd0;
    end else if (!collecting) begin
      pend <= 8'd0;
      pick <= 8'd0;
    end else begin
      pend <= pend_next;
      pick <= pick_next;
    end
  end

  logic [31:0] pick_a;
  logic [31:0] pick_b;

  always_comb begin
    pick_a = 32'd0;
    pick_b = 32'd0;
    for (int e = 0; e < 8; e++) begin
      pick_a = pick_a | ({32{pick[e]}} & word_a[e / 2][32 * (e % 2) +: 32]);
      pick_b = pick_b | ({32{pick[e]}} & word_b[e / 2][32 * (e % 2) +: 32]);
    end
  end

  // shared multiplier: cross products while collecting, rotations from the
  // stream otherwise; the two never overlap, because a stream ends before
  // the next B gate opens

  logic        mul_cross;
  logic [32:0] mul_re;
  logic [32:0] mul_im;

  complex_multiplier u_mul (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_cross    (xp_issue),
    .in_product  (rot_valid),
    .xi          (xp_issue ? pick_a[15:0] : rot_bi),
    .xq          (xp_issue ? pick_a[31:16] : rot_bq),
    .yi          (xp_issue ? pick_b[15:0] : rc),
    .yq          (xp_issue ? pick_b[31:16] : rs),
    .in_ready    (mul_ready),
    .out_cross   (mul_cross),
    .out_product (rot_out_valid),
    .out_re      (mul_re),
    .out_im      (mul_im)
  );

  assign rot_bri = mul_re[31:14];
  assign rot_brq = mul_im[31:14];

  logic [3:0] xp_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xp_open <= 4'd0;
    end else if (xp_issue && !mul_cross) begin
      xp_open <= xp_open + 4'd1;
    end else if (!xp_issue && mul_cross) begin
      xp_open <= xp_open - 4'd1;
    end
  end

  // 44-bit sums, each split in two halves with the carry kept for a cycle

  logic [21:0] sum_i_low;
  logic [21:0] sum_i_high;
  logic [21:0] sum_q_low;
  logic [21:0] sum_q_high;
  logic        carry_i;
  logic        carry_q;

  logic [32:0] add_re;
  logic [32:0] add_im;
  logic [22:0] next_i_low;
  logic [22:0] next_q_low;
  logic [21:0] next_i_high;
  logic [21:0] next_q_high;

  assign add_re = (mul_cross && collecting) ? mul_re : 33'd0;
  assign add_im = (mul_cross && collecting) ? mul_im : 33'd0;
  assign next_i_low = {1'b0, sum_i_low} + {1'b0, add_re[21:0]};
  assign next_q_low = {1'b0, sum_q_low} + {1'b0, add_im[21:0]};
  assign next_i_high = sum_i_high + {{11{add_re[32]}}, add_re[32:22]} + {21'd0, carry_i};
  assign next_q_high = sum_q_high + {{11{add_im[32]}}, add_im[32:22]} + {21'd0, carry_q};

  // normalisation, down or up, four bits at a time while that cannot pass
  // the target of 23 signed bits with one part outside 22

  logic signed [43:0] norm_i;
  logic signed [43:0] norm_q;
  logic               norm_zero;
  logic               fit_23;
  logic               fit_27;
  logic               fit_22;
  logic               fit_18;
  logic [43:0]        moved_i;
  logic [43:0]        moved_q;

  function automatic logic fits(input logic [43:0] value, input int bits);
    logic [43:0] top;
    top = value >> (bits - 1);
    fits = (top == 44'd0) || (top == (44'hfff_ffff_ffff >> (bits - 1)));
  endfunction

  assign norm_i = {sum_i_high, sum_i_low};
  assign norm_q = {sum_q_high, sum_q_low};
  assign norm_zero = (norm_i == 44'sd0) && (norm_q == 44'sd0);
  assign fit_27 = fits(norm_i, 27) && fits(norm_q, 27);
  assign fit_23 = fits(norm_i, 23) && fits(norm_q, 23);
  assign fit_22 = fits(norm_i, 22) && fits(norm_q, 22);
  assign fit_18 = fits(norm_i, 18) && fits(norm_q, 18);

  always_comb begin
    if (!fit_27) begin
      moved_i = 44'(norm_i >>> 4);
      moved_q = 44'(norm_q >>> 4);
    end else if (!fit_23) begin
      moved_i = 44'(norm_i >>> 1);
      moved_q = 44'(norm_q >>> 1);
    end else if (fit_18) begin
      moved_i = 44'(norm_i <<< 4);
      moved_q = 44'(norm_q <<< 4);
    end else begin
      moved_i = 44'(norm_i <<< 1);
      moved_q = 44'(norm_q <<< 1);
    end
  end

  logic norm_done;

  assign norm_done = fit_23 && !fit_22;

  // The sums change only on a cross product, a held carry, a clear or a
  // normalising shift. In any other cycle the adder feeds them back unchanged.
  // Like the root gates, the local gates below also open while rst_n is low,
  // so that a reset held from power-up reaches their flops in simulation.
  logic sum_load;
  logic sum_clk;

  assign sum_load = !rst_n || est_start || (state == P_NORM) || (mul_cross && collecting) || carry_i || carry_q;

  clock_gate u_cg_sum (
    .clk     (clk),
    .en      (sum_load),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_low <= 22'd0;
      sum_i_high <= 22'd0;
      sum_q_low <= 22'd0;
      sum_q_high <= 22'd0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
    end else if (est_start) begin
      sum_i_low <= 22'd0;
      sum_i_high <= 22'd0;
      sum_q_low <= 22'd0;
      sum_q_high <= 22'd0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
    end else if (state == P_NORM) begin
      if (!norm_done) begin
        {sum_i_high, sum_i_low} <= moved_i;
        {sum_q_high, sum_q_low} <= moved_q;
      end
    end else begin
      sum_i_low <= next_i_low[21:0];
      sum_q_low <= next_q_low[21:0];
      carry_i <= next_i_low[22];
      carry_q <= next_q_low[22];
      sum_i_high <= next_i_high;
      sum_q_high <= next_q_high;
    end
  end

  // cordic, one step per cycle, vectoring and rotation sharing x and y; the
  // step is one hot so that each shifter is a single and-or level

  logic signed [24:0] x;
  logic signed [24:0] y;
  logic [15:0]        z;
  logic [13:0]        turn;
  logic [13:0]        step;
  logic               flip;

  logic signed [24:0] x_shift;
  logic signed [24:0] y_shift;
  logic               vec_up;
  logic               add_x;
  logic [15:0]        angle;

  // atan(2^-i) in 65536ths of a turn, i = 13 down to 0
  localparam logic [223:0] ATAN = {16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
                                   16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192};

  logic signed [24:0] x_by [14];
  logic signed [24:0] y_by [14];

  always_comb begin
    x_shift = 25'sd0;
    y_shift = 25'sd0;
    angle = 16'd0;
    for (int i = 0; i < 14; i++) begin
      x_by[i] = x >>> i;
      y_by[i] = y >>> i;
      x_shift = x_shift | ({25{step[i]}} & x_by[i]);
      y_shift = y_shift | ({25{step[i]}} & y_by[i]);
      angle = angle | ({16{step[i]}} & ATAN[16 * i +: 16]);
    end
  end

  // the decisions shift through turn, so the one in use is always turn[0]
  logic vectoring;

  assign vec_up = !y[24];
  assign add_x = vectoring ? vec_up : !turn[0];

  logic signed [24:0] x_next;
  logic signed [24:0] y_next;

  assign x_next = x + (add_x ? y_shift : ~y_shift) + 25'(!add_x);
  assign y_next = y + (add_x ? ~x_shift : x_shift) + 25'(add_x);

  logic signed [24:0] pre_x;
  logic signed [24:0] pre_y;

  assign pre_x = 25'(signed'({sum_i_high[0], sum_i_low}));
  assign pre_y = 25'(signed'({sum_q_high[0], sum_q_low}));

  // estimate control

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= P_IDLE;
      est_done <= 1'b0;
    end else begin
      est_done <= 1'b0;
      if (est_abort) begin
        state <= P_IDLE;
      end else if (est_start) begin
        state <= P_ACCUM;
      end else begin
        case (state)
          P_ACCUM: begin
            if (est_finish) begin
              state <= P_DRAIN;
            end
          end
          P_DRAIN: begin
            if ((pend == 8'd0) && (capture == 4'd0) && (xp_open == 4'd0) && !mul_cross) begin
              state <= P_NORM;
            end
          end
          P_NORM: begin
            if (norm_zero) begin
              est_done <= 1'b1;
              state <= P_IDLE;
            end else if (norm_done) begin
              state <= P_PRE;
            end
          end
          P_PRE: begin
            state <= P_VEC;
          end
          P_VEC: begin
            if (step[13]) begin
              state <= P_ROT;
            end
          end
          P_ROT: begin
            if (step[13]) begin
              state <= P_FLIP;
            end
          end
          P_FLIP: begin
            est_done <= 1'b1;
            state <= P_IDLE;
          end
          default: begin
            state <= P_IDLE;
          end
        endcase
      end
    end
  end

  // cordic and result registers, written only from P_NORM to P_FLIP

  logic cordic_on;
  logic cordic_clk;

  assign cordic_on = !rst_n || (state >= P_NORM);

  clock_gate u_cg_cordic (
    .clk     (clk),
    .en      (cordic_on),
    .scan_en (scan_en),
    .gclk    (cordic_clk)
  );

  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= 25'sd0;
      y <= 25'sd0;
      z <= 16'd0;
      turn <= 14'd0;
      step <= 14'd1;
      flip <= 1'b0;
      vectoring <= 1'b0;
      rc <= 16'd16384;
      rs <= 16'd0;
      phase <= 16'd0;
    end else if (!est_abort && !est_start) begin
      if ((state == P_NORM) && norm_zero) begin
        rc <= 16'd16384;
        rs <= 16'd0;
        phase <= 16'd0;
      end else if (state == P_PRE) begin
        flip <= pre_x < 0;
        x <= (pre_x < 0) ? -pre_x : pre_x;
        y <= (pre_x < 0) ? -pre_y : pre_y;
        z <= (pre_x < 0) ? 16'd32768 : 16'd0;
        step <= 14'd1;
        vectoring <= 1'b1;
      end else if (state == P_VEC) begin
        z <= vec_up ? z + angle : z - angle;
        turn <= {vec_up, turn[13:1]};
        step <= {step[12:0], step[13]};
        if (step[13]) begin
          x <= ROT_START;
          y <= 25'sd0;
          vectoring <= 1'b0;
        end else begin
          x <= x_next;
          y <= y_next;
        end
      end else if (state == P_ROT) begin
        x <= x_next;
        y <= y_next;
        turn <= {1'b0, turn[13:1]};
        step <= {step[12:0], step[13]};
      end else if (state == P_FLIP) begin
        rc <= flip ? 16'(-x) : x[15:0];
        rs <= flip ? 16'(-y) : y[15:0];
        phase <= z;
      end
    end
  end

endmodule
