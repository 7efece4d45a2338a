module ddc_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mix_valid,
  input  logic        mix_first,
  input  logic [23:0] mix_data,
  input  logic [11:0] mix_cos,
  input  logic [11:0] mix_sin,
  output logic        dec_valid,
  output logic [63:0] dec_word
);

  // the mixer and integrator stages take one element per cycle, the even one
  // first; each integrator keeps both elements in a two-register ring that
  // turns once per element, so its adder needs no multiplexer

  localparam int STAGES = 5;
  localparam int MIX_SUM = 1;
  localparam int INTEG_1 = 2;
  localparam int INTEG_3 = 4;

  logic               capture_clk;
  logic [11:0]        x_even;
  logic [11:0]        x_odd;
  logic [11:0]        cosine;
  logic [11:0]        sine_neg;
  logic [2:0]         frame_index;
  logic               block_first;
  logic               frame_first;
  logic               frame_decimate;
  logic               frame_block_first;

  logic [STAGES-1:0]  slot_valid;
  logic [STAGES-1:0]  slot_odd;
  logic [STAGES-1:1]  slot_first;
  logic [STAGES-1:1]  slot_decimate;
  logic [STAGES-1:1]  slot_block_first;
  logic [STAGES-1:0]  stage_clk;
  logic [6:0]         comb_step;
  logic               comb_first;
  logic               comb_clk;
  logic               round_clk;

  logic [11:0]        x_slot;
  logic [12:0]        cosine_digits;
  logic [12:0]        sine_digits;
  logic [12:0]        term_i [6];
  logic [12:0]        term_q [6];
  logic [5:0]         negate_i;
  logic [5:0]         negate_q;
  logic signed [18:0] prod_i_high;
  logic signed [18:0] prod_i_low;
  logic signed [18:0] prod_q_high;
  logic signed [18:0] prod_q_low;
  logic signed [23:0] prod_i;
  logic signed [23:0] prod_q;
  logic signed [16:0] mixed_i;
  logic signed [16:0] mixed_q;

  logic [24:0]        integ_i [4];
  logic [24:0]        integ_q [4];
  logic [24:0]        comb_i;
  logic [24:0]        comb_q;

  logic [15:0]        round_i;
  logic [15:0]        round_q;
  logic [31:0]        word_newer;
  logic [31:0]        word_older;

  // converter samples and mixer coefficients of a frame
  clock_gate u_cg_capture (
    .clk     (clk),
    .en      (mix_valid),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_even <= '0;
      x_odd <= '0;
      cosine <= '0;
      sine_neg <= '0;
      frame_index <= '0;
      block_first <= 1'b0;
      frame_first <= 1'b0;
      frame_decimate <= 1'b0;
      frame_block_first <= 1'b0;
    end else begin
      x_even <= mix_data[11:0];
      x_odd <= mix_data[23:12];
      cosine <= mix_cos;
      sine_neg <= -mix_sin;
      if (mix_first) begin
        frame_index <= 3'd0;
        block_first <= 1'b1;
        frame_first <= 1'b1;
        frame_decimate <= 1'b0;
        frame_block_first <= 1'b0;
      end else begin
        frame_index <= frame_index + 3'd1;
        block_first <= block_first & (frame_index != 3'd7);
        frame_first <= 1'b0;
        frame_decimate <= frame_index == 3'd6;
        frame_block_first <= block_first & (frame_index == 3'd6);
      end
    end
  end

  // element slots through the stages; the frame flags of stage 0 are the
  // capture registers, which hold for both slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_odd <= '0;
      slot_first <= '0;
      slot_decimate <= '0;
      slot_block_first <= '0;
    end else begin
      slot_valid <= {slot_valid[STAGES-2:0], mix_valid | (slot_valid[0] & ~slot_odd[0])};
      slot_odd <= {slot_odd[STAGES-2:0], slot_valid[0] & ~slot_odd[0]};
      slot_first <= {slot_first[STAGES-2:1], frame_first};
      slot_decimate <= {slot_decimate[STAGES-2:1], frame_decimate};
      slot_block_first <= {slot_block_first[STAGES-2:1], frame_block_first};
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    clock_gate u_cg_stage (
      .clk     (clk),
      .en      (slot_valid[s]),
      .scan_en (scan_en),
      .gclk    (stage_clk[s])
    );
  end

  // mixer products from radix-4 Booth terms, the three low and the three
  // high digits summed apart
  assign x_slot = slot_odd[0] ? x_odd : x_even;
  assign cosine_digits = {cosine, 1'b0};
  assign sine_digits = {sine_neg, 1'b0};

  for (genvar k = 0; k < 6; k++) begin : g_booth
    booth_term u_term_i (
      .x      (x_slot),
      .digit  (cosine_digits[2*k+2:2*k]),
      .row    (term_i[k]),
      .negate (negate_i[k])
    );

    booth_term u_term_q (
      .x      (x_slot),
      .digit  (sine_digits[2*k+2:2*k]),
      .row    (term_q[k]),
      .negate (negate_q[k])
    );
  end

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      prod_i_high <= '0;
      prod_i_low <= '0;
      prod_q_high <= '0;
      prod_q_low <= '0;
    end else begin
      prod_i_low <= 19'($signed(term_i[0])) + (19'($signed(term_i[1])) <<< 2)
                     + (19'($signed(term_i[2])) <<< 4)
                     + 19'({negate_i[2], 1'b0, negate_i[1], 1'b0, negate_i[0]});
      prod_i_high <= 19'($signed(term_i[3])) + (19'($signed(term_i[4])) <<< 2)
                      + (19'($signed(term_i[5])) <<< 4)
                      + 19'({negate_i[5], 1'b0, negate_i[4], 1'b0, negate_i[3]});
      prod_q_low <= 19'($signed(term_q[0])) + (19'($signed(term_q[1])) <<< 2)
                     + (19'($signed(term_q[2])) <<< 4)
                     + 19'({negate_q[2], 1'b0, negate_q[1], 1'b0, negate_q[0]});
      prod_q_high <= 19'($signed(term_q[3])) + (19'($signed(term_q[4])) <<< 2)
                      + (19'($signed(term_q[5])) <<< 4)
                      + 19'({negate_q[5], 1'b0, negate_q[4], 1'b0, negate_q[3]});
    end
  end

  assign prod_i = (24'(prod_i_high) <<< 6) + 24'(prod_i_low);
  assign prod_q = (24'(prod_q_high) <<< 6) + 24'(prod_q_low);

  always_ff @(posedge stage_clk[MIX_SUM] or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      mixed_i <= 17'(prod_i >>> 7);
      mixed_q <= 17'(prod_q >>> 7);
    end
  end

  // integrators, modulo 2^25, cleared by frame 0
  assign integ_i[0] = 25'(mixed_i);
  assign integ_q[0] = 25'(mixed_q);

  for (genvar n = 0; n < 3; n++) begin : g_integrator
    cic_integrator u_integ_i (
      .clk   (stage_clk[INTEG_1+n]),
      .rst_n (rst_n),
      .clear (slot_first[INTEG_1+n]),
      .in    (integ_i[n]),
      .sum   (integ_i[n+1])
    );

    cic_integrator u_integ_q (
      .clk   (stage_clk[INTEG_1+n]),
      .rst_n (rst_n),
      .clear (slot_first[INTEG_1+n]),
      .in    (integ_q[n]),
      .sum   (integ_q[n+1])
    );
  end

  // combs at the decimated rate, six steps from the even element's last
  // integrator value, cleared for the first decimated sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_step <= '0;
      comb_first <= 1'b0;
    end else begin
      comb_step <= {comb_step[5:0], slot_valid[INTEG_3] & ~slot_odd[INTEG_3] & slot_decimate[INTEG_3]};
      if (comb_step == 7'd0) begin
        comb_first <= slot_block_first[INTEG_3];
      end
    end
  end

  clock_gate u_cg_comb (
    .clk     (clk),
    .en      (|comb_step[5:0]),
    .scan_en (scan_en),
    .gclk    (comb_clk)
  );

  cic_comb u_comb_i (
    .clk        (comb_clk),
    .rst_n      (rst_n),
    .clear      (comb_first),
    .load       (comb_step[0] | comb_step[1]),
    .in         (integ_i[3]),
    .difference (comb_i)
  );

  cic_comb u_comb_q (
    .clk        (comb_clk),
    .rst_n      (rst_n),
    .clear      (comb_first),
    .load       (comb_step[0] | comb_step[1]),
    .in         (integ_q[3]),
    .difference (comb_q)
  );

  // output rounding, even element after step 5, odd after step 6, held for
  // the history write
  cic_round u_round_i (
    .value   (comb_i),
    .rounded (round_i)
  );

  cic_round u_round_q (
    .value   (comb_q),
    .rounded (round_q)
  );

  clock_gate u_cg_round (
    .clk     (clk),
    .en      (comb_step[5] | comb_step[6]),
    .scan_en (scan_en),
    .gclk    (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_newer <= '0;
      word_older <= '0;
    end else begin
      word_newer <= {round_q, round_i};
      word_older <= word_newer;
    end
  end

  assign dec_word = {word_newer, word_older};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= comb_step[6];
    end
  end

endmodule
