module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fifo_empty,
  input  logic [96:0] fifo_data,
  output logic        fifo_pop,

  input  logic [7:0]  ctrl_elem_en,
  input  logic        ctrl_cap_rst,
  input  logic        ctrl_mbist_en,
  input  logic [8:0]  gate_delay,
  input  logic [31:0] nco_freq,
  input  logic [2:0]  ref_a,
  input  logic [2:0]  ref_b,
  input  logic [3:0]  shift,
  input  logic        cmd_restart,
  input  logic        coef_req,
  input  logic        mbist_busy,

  output logic        frm_valid,
  output logic        frm_first,
  output logic [95:0] frm_data,

  input  logic [3:0]  dec_valid,
  output logic        hist_we,
  output logic [5:0]  hist_waddr,

  input  logic        tap_busy,
  input  logic        tap_last,
  output logic        tap_start,
  output logic [5:0]  tap_newest,
  output logic [2:0]  tap_ref,
  output logic        tap_line_we,
  output logic [8:0]  tap_line_addr,
  output logic        tap_xprod,

  output logic        capture_req,
  output logic [3:0]  band_clk_en,
  output logic        ref_clk_en,
  output logic        front_clk_en,
  output logic        comb_clk_en,

  output logic [7:0]  pair_elem_en,
  output logic [3:0]  pair_shift,
  output logic [31:0] pair_nco_freq,

  output logic        est_start,
  output logic        est_finish,
  output logic        est_abort,
  input  logic        est_done,
  output logic        stream_start,

  input  logic        streaming,
  input  logic        stream_first_word,
  input  logic [3:0]  stream_bands,

  output logic [2:0]  seq_state,
  output logic        next_code,
  output logic        fire_drop,
  output logic        pair_drop
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] A_RUN    = 3'd1;
  localparam logic [2:0] WAIT_B   = 3'd2;
  localparam logic [2:0] B_RUN    = 3'd3;
  localparam logic [2:0] ESTIMATE = 3'd4;

  // 13.5 us is 1552.5 cycles, plus 11 from the marked frame to the head of
  // the fifo. gate_delay x 36.8 is taken as gate_delay x 37 - 8, exact to a
  // cycle for the delays of 35 to 42 where the rule can fail. before the
  // first word has left, time counts from the end of ESTIMATE, and the first
  // word is taken to leave 21 cycles after it.
  localparam logic [15:0] STREAM_MARGIN       = 16'd1571;
  localparam logic [15:0] STREAM_MARGIN_EARLY = 16'd1592;

  // tap_last of the last sample to the end of a firing: the line write
  // (16 cycles) and the cross-product read behind it
  localparam logic [5:0] LINE_DRAIN = 6'd32;

  // clocks stay on this long after an abort so that the pipelines empty
  localparam logic [5:0] FLUSH = 6'd63;

  logic [2:0]  state;
  logic [2:0]  pop_wait;
  logic [1:0]  first_wait;
  logic        first_done;
  logic [12:0] frames;
  logic        intake_done;
  logic        dec_arm;
  logic        dec_seen;
  logic [3:0]  pair_bands;
  logic        sample_pend;
  logic [9:0]  sample;
  logic        last_issued;
  logic        tap_go;
  logic [1:0]  tap_guard;
  logic        line_wait;
  logic        draining;
  logic [5:0]  drain;
  logic [1:0]  est_wait;
  logic [5:0]  flush;
  logic [3:0]  flush_bands;
  logic [2:0]  comb_tail;
  logic        restart_pend;
  logic        first_word_seen;
  logic [8:0]  stream_elapsed;

  logic [8:0]  pair_gate_delay;
  logic [2:0]  pair_ref_a;
  logic [2:0]  pair_ref_b;

  assign seq_state = state;

  // head of the fifo

  logic running;
  logic head_ready;
  logic strobe;
  logic intake;

  assign running = (state == A_RUN) || (state == B_RUN);
  assign head_ready = !fifo_empty && (pop_wait == 3'd0) && !ctrl_cap_rst && !restart_pend;
  assign strobe = head_ready && fifo_data[96];
  assign intake = running && first_done && !intake_done;

  // acceptance

  logic [8:0]  check_delay;
  logic [15:0] check_span;
  logic [15:0] check_sum;
  logic        stream_busy;
  logic        stream_ok;
  logic        common_ok;
  logic        accept_a;
  logic        accept_b;
  logic        accept;
  logic        drop;

  assign check_delay = next_code ? pair_gate_delay : gate_delay;
  assign check_span = {2'b00, check_delay, 5'b00000} + {5'b00000, check_delay, 2'b00} + {7'b0000000, check_delay};
  assign check_sum = check_span + {7'b0000000, stream_elapsed};
  assign stream_busy = streaming || stream_start;

  always_comb begin
    if (!stream_busy) begin
      stream_ok = 1'b1;
    end else if (first_word_seen) begin
      stream_ok = check_sum >= STREAM_MARGIN;
    end else begin
      stream_ok = check_sum >= STREAM_MARGIN_EARLY;
    end
  end

  assign common_ok = !ctrl_mbist_en && !mbist_busy && stream_ok;
  // WAIT_B is only ever entered with code B next, so code A is taken from
  // IDLE alone
  assign accept_a = strobe && !next_code && (state == IDLE) && common_ok && (ctrl_elem_en != 8'd0);
  assign accept_b = strobe && next_code && (state == WAIT_B) && common_ok;
  assign accept = accept_a || accept_b;
  assign drop = strobe && !accept;

  // aborts

  logic restart_now;
  logic abort_restart;
  logic abort_cap;
  logic abort_b_strobe;
  logic abort;
  logic pass;

  assign restart_now = (cmd_restart || restart_pend) && !strobe;
  assign abort_restart = restart_now && ((state == A_RUN) || (state == WAIT_B) || (state == B_RUN));
  assign abort_cap = ctrl_cap_rst && (state != IDLE) && !((state == ESTIMATE) && est_done);
  assign abort_b_strobe = drop && next_code && (state == A_RUN);
  assign abort = abort_restart || abort_cap || abort_b_strobe;

  // a dropped strobe inside a running firing is still one of its frames
  assign pass = head_ready && intake && (!fifo_data[96] || (drop && !abort_b_strobe));

  // firing progress

  logic [12:0] frames_last;
  logic [9:0]  sample_last;
  logic        in_gate;
  logic [7:0]  line_index;
  logic        issue;
  logic        firing_end;

  assign frames_last = {pair_gate_delay + 10'd255, 3'b111};
  assign sample_last = {1'b0, pair_gate_delay} + 10'd255;
  assign in_gate = sample >= {1'b0, pair_gate_delay};
  assign line_index = 8'(sample - {1'b0, pair_gate_delay});
  assign issue = running && sample_pend && !tap_busy && (tap_guard == 2'd0) && !tap_go && !hist_we;
  assign firing_end = running && draining && (drain == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (abort) begin
      state <= IDLE;
    end else if (accept_a) begin
      state <= A_RUN;
    end else if (accept_b) begin
      state <= B_RUN;
    end else if (drop && next_code && (state == WAIT_B)) begin
      state <= IDLE;
    end else if (firing_end) begin
      state <= (state == A_RUN) ? WAIT_B : ESTIMATE;
    end else if ((state == ESTIMATE) && est_done) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_code <= 1'b0;
      restart_pend <= 1'b0;
    end else begin
      if (restart_now) begin
        next_code <= 1'b0;
      end else if (strobe) begin
        next_code <= !next_code;
      end
      restart_pend <= (cmd_restart || restart_pend) && strobe;
    end
  end

  // status pulses

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_drop <= 1'b0;
      pair_drop <= 1'b0;
      est_abort <= 1'b0;
      stream_start <= 1'b0;
    end else begin
      fire_drop <= drop;
      pair_drop <= abort || (drop && (!next_code || (state == WAIT_B)));
      // an estimate that has not been started needs no abort
      est_abort <= (est_wait == 2'd0) && ((abort_cap && ((state == B_RUN) || (state == ESTIMATE))) || (abort_restart && (state == B_RUN)));
      stream_start <= (state == ESTIMATE) && est_done;
    end
  end

  // frame intake

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_pop <= 1'b0;
      pop_wait <= 3'd0;
    end else begin
      fifo_pop <= head_ready;
      if (accept) begin
        pop_wait <= 3'd6;
      end else if (head_ready) begin
        pop_wait <= 3'd2;
      end else if (pop_wait != 3'd0) begin
        pop_wait <= pop_wait - 3'd1;
      end
    end
  end

  // frame 0 goes out three cycles after acceptance, once the front and band
  // clocks run; the next frame follows four cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_valid <= 1'b0;
      frm_first <= 1'b0;
      first_wait <= 2'd0;
      first_done <= 1'b0;
      frames <= 13'd0;
      intake_done <= 1'b0;
      dec_arm <= 1'b0;
    end else if (abort) begin
      frm_valid <= 1'b0;
      frm_first <= 1'b0;
      first_wait <= 2'd0;
      first_done <= 1'b0;
      intake_done <= 1'b1;
      dec_arm <= 1'b0;
    end else if (accept) begin
      frm_valid <= 1'b0;
      frm_first <= 1'b0;
      first_wait <= 2'd3;
      first_done <= 1'b0;
      frames <= 13'd0;
      intake_done <= 1'b0;
      dec_arm <= 1'b0;
    end else begin
      frm_valid <= pass || (first_wait == 2'd1);
      frm_first <= first_wait == 2'd1;
      if (first_wait != 2'd0) begin
        first_wait <= first_wait - 2'd1;
      end
      if (first_wait == 2'd1) begin
        first_done <= 1'b1;
        frames <= 13'd1;
      end else if (pass) begin
        frames <= frames + 13'd1;
        if (frames == frames_last) begin
          intake_done <= 1'b1;
        end
        // a decimated sample before frame 7 has gone out is left over from
        // an aborted firing
        if (frames == 13'd7) begin
          dec_arm <= 1'b1;
        end
      end
    end
  end

  logic frame_load;

  assign frame_load = accept || pass;

  logic frame_clk;

  clock_gate u_cg_frame (
    .clk     (clk),
    .en      (frame_load),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_data <= 96'd0;
    end else begin
      frm_data <= fifo_data[95:0];
    end
  end

  // pair configuration, sampled at code A acceptance

  logic pair_clk;

  clock_gate u_cg_pair (
    .clk     (clk),
    .en      (accept_a),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_elem_en <= 8'd0;
      pair_shift <= 4'd0;
      pair_nco_freq <= 32'd0;
      pair_gate_delay <= 9'd0;
      pair_ref_a <= 3'd0;
      pair_ref_b <= 3'd0;
    end else begin
      pair_elem_en <= ctrl_elem_en;
      pair_shift <= shift;
      pair_nco_freq <= nco_freq;
      pair_gate_delay <= gate_delay;
      pair_ref_a <= ref_a;
      pair_ref_b <= ref_b;
    end
  end

  // decimated samples, history writes and tap runs
  // A band outside the pair may have had its clock stopped while its dec_valid was high, so only the pair's
  // own bands are read.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_seen <= 1'b0;
    end else begin
      dec_seen <= |(dec_valid & pair_bands);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pend <= 1'b0;
      sample <= 10'd0;
      last_issued <= 1'b0;
      tap_go <= 1'b0;
      tap_guard <= 2'd0;
      hist_we <= 1'b0;
      hist_waddr <= 6'd0;
      tap_start <= 1'b0;
      tap_newest <= 6'd0;
      tap_ref <= 3'd0;
      tap_line_we <= 1'b0;
      tap_line_addr <= 9'd0;
      tap_xprod <= 1'b0;
    end else if (accept || abort) begin
      sample_pend <= 1'b0;
      sample <= 10'd0;
      last_issued <= 1'b0;
      tap_go <= 1'b0;
      hist_we <= 1'b0;
      tap_start <= 1'b0;
    end else begin
      if (issue) begin
        sample_pend <= 1'b0;
      end else if (running && dec_seen && dec_arm && !last_issued) begin
        sample_pend <= 1'b1;
      end
      hist_we <= issue;
      tap_start <= tap_go;
      tap_go <= issue && in_gate;
      if (tap_go) begin
        tap_guard <= 2'd3;
      end else if (tap_guard != 2'd0) begin
        tap_guard <= tap_guard - 2'd1;
      end
      if (issue) begin
        sample <= sample + 10'd1;
        last_issued <= sample == sample_last;
        hist_waddr <= sample[5:0];
        tap_newest <= sample[5:0];
        tap_ref <= (state == B_RUN) ? pair_ref_b : pair_ref_a;
        tap_line_we <= in_gate;
        tap_line_addr <= {state == B_RUN, line_index};
        tap_xprod <= (state == B_RUN) && in_gate;
      end
    end
  end

  // end of a firing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_wait <= 1'b0;
      draining <= 1'b0;
      drain <= 6'd0;
      est_finish <= 1'b0;
    end else if (accept || abort) begin
      line_wait <= 1'b0;
      draining <= 1'b0;
      drain <= 6'd0;
      est_finish <= 1'b0;
    end else begin
      est_finish <= firing_end && (state == B_RUN);
      if (tap_go && last_issued) begin
        line_wait <= 1'b1;
      end else if (line_wait && tap_last) begin
        line_wait <= 1'b0;
        draining <= 1'b1;
        drain <= LINE_DRAIN - 6'd1;
      end else if (firing_end) begin
        draining <= 1'b0;
      end else if (draining) begin
        drain <= drain - 6'd1;
      end
    end
  end

  // the estimate starts once the comb clock runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_wait <= 2'd0;
      est_start <= 1'b0;
    end else if (abort) begin
      est_wait <= 2'd0;
      est_start <= 1'b0;
    end else if (accept_b) begin
      est_wait <= 2'd3;
      est_start <= 1'b0;
    end else begin
      est_start <= est_wait == 2'd1;
      if (est_wait != 2'd0) begin
        est_wait <= est_wait - 2'd1;
      end
    end
  end

  // time since the end of ESTIMATE, then since the first word

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word_seen <= 1'b0;
      stream_elapsed <= 9'd0;
    end else if (!stream_busy) begin
      first_word_seen <= 1'b0;
      stream_elapsed <= 9'd0;
    end else if (stream_first_word) begin
      first_word_seen <= 1'b1;
      stream_elapsed <= 9'd0;
    end else if (stream_elapsed != 9'h1ff) begin
      stream_elapsed <= stream_elapsed + 9'd1;
    end
  end

  // root clock enables

  assign pair_bands[0] = pair_elem_en[0] || pair_elem_en[1];
  assign pair_bands[1] = pair_elem_en[2] || pair_elem_en[3];
  assign pair_bands[2] = pair_elem_en[4] || pair_elem_en[5];
  assign pair_bands[3] = pair_elem_en[6] || pair_elem_en[7];

  logic flushing;
  logic comb_need;

  assign flushing = flush != 6'd0;
  assign comb_need = (state == B_RUN) || (state == ESTIMATE) || streaming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 6'd0;
      flush_bands <= 4'd0;
      comb_tail <= 3'd0;
    end else begin
      if (abort) begin
        flush <= FLUSH;
        flush_bands <= pair_bands;
      end else if (flushing) begin
        flush <= flush - 6'd1;
      end
      if (comb_need) begin
        comb_tail <= 3'd7;
      end else if (comb_tail != 3'd0) begin
        comb_tail <= comb_tail - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_clk_en <= 4'd0;
      front_clk_en <= 1'b0;
      ref_clk_en <= 1'b0;
      comb_clk_en <= 1'b0;
      capture_req <= 1'b0;
    end else begin
      // stream_start bridges the cycle between ESTIMATE and stream_bands
      band_clk_en <= ({4{running || (state == ESTIMATE) || stream_start}} & pair_bands) | ({4{flushing}} & flush_bands) | stream_bands;
      front_clk_en <= running || flushing;
      ref_clk_en <= running || flushing || coef_req;
      comb_clk_en <= comb_need || (comb_tail != 3'd0) || flushing;
      capture_req <= running && !intake_done;
    end
  end

endmodule
