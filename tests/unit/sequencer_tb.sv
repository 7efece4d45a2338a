`timescale 1ns/1ps

module sequencer_tb;

  localparam int IDLE     = 0;
  localparam int A_RUN    = 1;
  localparam int WAIT_B   = 2;
  localparam int B_RUN    = 3;
  localparam int ESTIMATE = 4;

  // environment timing
  localparam int NCO_LATENCY = 24;
  localparam int EST_LATENCY = 45;
  localparam int FIRST_WORD  = 20;
  localparam int LINE_DRAIN  = 32;

  // 13.6 us and 13.4 us in core cycles
  localparam real ACCEPT_CYCLES = 1564.0;
  localparam real DROP_CYCLES   = 1541.0;

  // two firings of 8 x (35 + 256) frames at 4.6 cycles a frame, the least
  // that can separate two streams
  localparam int STREAM_SPACING_MIN = 21417;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = !clk;

  logic        scan_en = 1'b0;
  logic        fifo_empty = 1'b1;
  logic [96:0] fifo_data = '0;
  logic        fifo_pop;
  logic [7:0]  ctrl_elem_en = 8'hff;
  logic        ctrl_cap_rst = 1'b0;
  logic        ctrl_mbist_en = 1'b0;
  logic [8:0]  gate_delay = 9'd35;
  logic [31:0] nco_freq = 32'h1234_5678;
  logic [2:0]  ref_a = 3'd1;
  logic [2:0]  ref_b = 3'd2;
  logic [3:0]  shift = 4'd3;
  logic        cmd_restart;
  logic        coef_req = 1'b0;
  logic        mbist_busy = 1'b0;
  logic        frm_valid;
  logic        frm_first;
  logic [95:0] frm_data;
  logic [3:0]  dec_valid = 4'd0;
  logic        hist_we;
  logic [5:0]  hist_waddr;
  logic        tap_busy = 1'b0;
  logic        tap_last = 1'b0;
  logic        tap_start;
  logic [5:0]  tap_newest;
  logic [2:0]  tap_ref;
  logic        tap_line_we;
  logic [8:0]  tap_line_addr;
  logic        tap_xprod;
  logic        capture_req;
  logic [3:0]  band_clk_en;
  logic        ref_clk_en;
  logic        front_clk_en;
  logic        comb_clk_en;
  logic [7:0]  pair_elem_en;
  logic [3:0]  pair_shift;
  logic [31:0] pair_nco_freq;
  logic        est_start;
  logic        est_finish;
  logic        est_abort;
  logic        est_done = 1'b0;
  logic        stream_start;
  logic        streaming = 1'b0;
  logic        stream_first_word = 1'b0;
  logic [3:0]  stream_bands = 4'd0;
  logic [2:0]  seq_state;
  logic        next_code;
  logic        fire_drop;
  logic        pair_drop;

  assign cmd_restart = cmd_restart_task || cmd_restart_bench;

  sequencer dut (.*);

  longint cycle = 0;
  int     errors = 0;
  bit     verbose = 1'b0;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // root gate registers as the core has them
  logic [3:0] band_q = 4'd0;
  logic       front_q = 1'b0;
  logic       ref_q = 1'b0;
  logic       comb_q = 1'b0;

  function automatic logic [3:0] bands_of(input logic [7:0] elements);
    return {elements[7] | elements[6], elements[5] | elements[4], elements[3] | elements[2], elements[1] | elements[0]};
  endfunction

  // frame fifo of four words
  logic [96:0] fifo_q[$];
  longint      fifo_t[$];
  int          frame_phase = 0;
  bit          mark_next = 1'b0;
  bit          frames_on = 1'b1;
  bit          inject = 1'b0;
  bit          inject_restart = 1'b0;
  bit          restart_after_group = 1'b0;
  int          quick_restart = 0;
  logic        cmd_restart_bench = 1'b0;
  logic        cmd_restart_task = 1'b0;
  int          strobes_seen = 0;
  logic [31:0] serial = 32'd0;
  logic [31:0] popped_serial = 32'd0;
  logic [31:0] accepted_serial = 32'd0;
  logic [31:0] frame_serial = 32'd0;

  // expected pair configuration
  logic [7:0]  exp_elem_en = 8'd0;
  logic [8:0]  exp_gate_delay = 9'd0;
  logic [31:0] exp_nco_freq = 32'd0;
  logic [2:0]  exp_ref_a = 3'd0;
  logic [2:0]  exp_ref_b = 3'd0;
  logic [3:0]  exp_shift = 4'd0;

  // values seen at the previous edge, which the sequencer decided on
  logic [2:0]  prev_state = 3'd0;
  logic        prev_code = 1'b0;
  logic        prev_mbist_en = 1'b0;
  logic        prev_mbist_busy = 1'b0;
  logic [7:0]  prev_elem_en = 8'd0;
  logic [8:0]  prev_gate_delay = 9'd0;
  logic [31:0] prev_nco_freq = 32'd0;
  logic [2:0]  prev_ref_a = 3'd0;
  logic [2:0]  prev_ref_b = 3'd0;
  logic [3:0]  prev_shift = 4'd0;
  logic        prev_stream_busy = 1'b0;

  // counters as the register file keeps them
  int fire_drops = 0;
  int pair_drops = 0;
  int est_aborts = 0;
  int streams = 0;
  int firings_done = 0;

  // stream model
  int     stream_length = 10924;
  longint stream_t0 = -1;
  longint first_word_at = -1;
  longint first_word_due = -1;
  longint stream_end_due = -1;
  longint last_stream_at = -1;
  longint stream_spacing = -1;

  // estimate model
  longint est_due = -1;
  bit     est_open = 1'b0;
  bit     cap_with_done = 1'b0;

  // decimated samples
  int     frame_index = 0;
  longint dec_due[$];
  int     dec_firing[$];
  int     firing_id = 0;
  int     firing_decs = 0;

  // tap scheduler model
  int     tap_left = 0;
  logic [3:0] tap_bands = 4'd0;
  longint line_write_due = -1;
  longint stream_fell_at = -100;
  longint stream_read_from = 0;

  // firing monitor
  bit     firing_on = 1'b0;
  bit     firing_b = 1'b0;
  int     firing_gd = 0;
  int     firing_frames = 0;
  int     firing_hist = 0;
  int     firing_taps = 0;
  longint last_frame_at = -100;
  longint last_hist_at = -100;
  longint last_tap_last_at = -100;
  bit     watch_upper_bands = 1'b0;
  bit     upper_bands_seen = 1'b0;

  function automatic int rule_outcome(input longint pushed_at, input int delay);
    real margin;
    longint fw;
    if (!prev_stream_busy) begin
      return 1;
    end
    fw = (first_word_at >= 0) ? first_word_at : first_word_due;
    // frame start about five cycles before the push, first word on the pins
    // a cycle before the pulse
    margin = real'(pushed_at - 5) + real'(delay) * 36.8 - real'(fw - 1);
    if (margin >= ACCEPT_CYCLES) begin
      return 1;
    end else if (margin < DROP_CYCLES) begin
      return 0;
    end
    return 2;
  endfunction

  task automatic check_strobe(input longint pushed_at);
    int  rule;
    bit  ok;
    int  want_state [2];
    bit  want_fire [2];
    bit  want_pair [2];
    bit  matched;
    int  delay;
    strobes_seen++;
    delay = prev_code ? int'(exp_gate_delay) : int'(prev_gate_delay);
    rule = rule_outcome(pushed_at, delay);
    for (int outcome = 0; outcome < 2; outcome++) begin
      ok = !prev_mbist_en && !prev_mbist_busy && (outcome == 1);
      if (!prev_code) begin
        if ((prev_state == IDLE) && ok && (prev_elem_en != 0)) begin
          want_state[outcome] = A_RUN;
          want_fire[outcome] = 0;
          want_pair[outcome] = 0;
        end else begin
          want_state[outcome] = prev_state;
          want_fire[outcome] = 1;
          want_pair[outcome] = 1;
        end
      end else if (prev_state == A_RUN) begin
        want_state[outcome] = IDLE;
        want_fire[outcome] = 1;
        want_pair[outcome] = 1;
      end else if (prev_state == WAIT_B) begin
        want_state[outcome] = ok ? B_RUN : IDLE;
        want_fire[outcome] = !ok;
        want_pair[outcome] = !ok;
      end else begin
        want_state[outcome] = prev_state;
        want_fire[outcome] = 1;
        want_pair[outcome] = 0;
      end
    end
    if (verbose) begin
      $display("%0d: strobe in state %0d code %0d rule %0d gives state %0d fire_drop %0d pair_drop %0d",
               cycle, prev_state, prev_code, rule, seq_state, fire_drop, pair_drop);
    end
    matched = 0;
    for (int outcome = 0; outcome < 2; outcome++) begin
      if ((rule == 2) || (rule == outcome)) begin
        if ((want_fire[outcome] == fire_drop) && (want_pair[outcome] == pair_drop)
            && ((want_state[outcome] == int'(seq_state))
                || ((want_state[outcome] == int'(prev_state)) && (int'(seq_state) == ((prev_state == A_RUN) ? WAIT_B : (prev_state == B_RUN) ? ESTIMATE : IDLE))))) begin
          matched = 1;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("strobe: state %0d code %0d rule %0d gave state %0d fire_drop %0d pair_drop %0d",
                     prev_state, prev_code, rule, seq_state, fire_drop, pair_drop));
    end
    if (next_code == prev_code) begin
      fail("code did not advance on a strobe");
    end
    if (((int'(seq_state) == A_RUN) && (int'(prev_state) != A_RUN)) || ((int'(seq_state) == B_RUN) && (int'(prev_state) != B_RUN))) begin
      accepted_serial = popped_serial;
    end
    if ((int'(seq_state) == A_RUN) && (int'(prev_state) != A_RUN)) begin
      exp_elem_en = prev_elem_en;
      exp_gate_delay = prev_gate_delay;
      exp_nco_freq = prev_nco_freq;
      exp_ref_a = prev_ref_a;
      exp_ref_b = prev_ref_b;
      exp_shift = prev_shift;
      if ((pair_elem_en != exp_elem_en) || (pair_shift != exp_shift) || (pair_nco_freq != exp_nco_freq)) begin
        fail("pair configuration not sampled at code A acceptance");
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      fifo_q.delete();
      fifo_t.delete();
    end else begin
      // fifo
      if (fifo_pop) begin
        if (fifo_q.size() == 0) begin
          fail("pop of an empty fifo");
        end else begin
          if (fifo_q[0][96]) begin
            popped_serial = fifo_q[0][31:0];
            check_strobe(fifo_t[0]);
          end
          void'(fifo_q.pop_front());
          void'(fifo_t.pop_front());
        end
      end
      if (ctrl_cap_rst) begin
        fifo_q.delete();
        fifo_t.delete();
        frame_phase = 0;
      end else if (frames_on) begin
        frame_phase = frame_phase + 5;
        if (frame_phase >= 23) begin
          frame_phase = frame_phase - 23;
          fifo_q.push_back({mark_next, $urandom(), $urandom(), serial});
          serial++;
          fifo_t.push_back(cycle);
          mark_next = 1'b0;
          if (fifo_q.size() > 4) begin
            fail("fifo overflow");
          end
        end
      end

      // clocks used at this edge
      if (frm_valid && !front_q) begin
        fail("frame passed while the front clock is off");
      end
      if (hist_we && ((bands_of(pair_elem_en) & ~band_q) != 4'd0)) begin
        fail("history write while a band clock is off");
      end
      if (tap_start && (!front_q || !ref_q)) begin
        fail("tap run while the front or reference clock is off");
      end
      if ((est_start || est_finish || est_abort || stream_start) && !comb_q) begin
        fail("estimate or stream control while the comb clock is off");
      end
      if (watch_upper_bands && (band_clk_en[3:2] != 2'b00) && !upper_bands_seen) begin
        $display("%0d: upper bands on, state %0d pair %h stream %b", cycle, seq_state, pair_elem_en, stream_bands);
        upper_bands_seen = 1'b1;
      end

      // counters
      if (fire_drop) begin
        fire_drops++;
      end
      if (pair_drop) begin
        pair_drops++;
      end

      // frames and decimated samples
      if (frm_valid) begin
        if (cycle - last_frame_at < 3) begin
          fail("frames closer than three cycles");
        end
        last_frame_at = cycle;
        if (frm_first) begin
          frame_serial = accepted_serial;
        end else begin
          frame_serial = frame_serial + 32'd1;
        end
        if (frm_data[31:0] != frame_serial) begin
          fail($sformatf("frame %0d passed, frame %0d expected", frm_data[31:0], frame_serial));
        end
        if (frm_first) begin
          firing_id++;
          firing_decs = 0;
          frame_index = 0;
          firing_on = 1'b1;
          firing_b = int'(seq_state) == B_RUN;
          firing_gd = int'(exp_gate_delay);
          firing_frames = 1;
          firing_hist = 0;
          firing_taps = 0;
        end else begin
          frame_index++;
          firing_frames++;
        end
        if (frame_index % 8 == 7) begin
          dec_due.push_back(cycle + NCO_LATENCY);
          dec_firing.push_back(firing_id);
          if (restart_after_group && (frame_index > 100)) begin
            restart_after_group = 1'b0;
            quick_restart = 1;
          end
        end
      end
      if ((dec_due.size() != 0) && (dec_due[0] == cycle)) begin
        void'(dec_due.pop_front());
        if (dec_firing.pop_front() == firing_id) begin
          firing_decs++;
        end
        if ((bands_of(pair_elem_en) & ~band_q) != 4'd0) begin
          fail("decimated sample from a band whose clock is off");
        end
        dec_valid <= bands_of(pair_elem_en) & band_q;
      end else begin
        dec_valid <= 4'd0;
      end

      // history writes and tap runs
      if (hist_we && firing_on && (firing_hist >= firing_decs)) begin
        fail("history write without a decimated sample of this firing");
      end
      if (hist_we && firing_on) begin
        if (int'(hist_waddr) != firing_hist % 64) begin
          fail($sformatf("history address %0d for sample %0d", hist_waddr, firing_hist));
        end
        firing_hist++;
        last_hist_at = cycle;
      end
      if (tap_start) begin
        if (tap_left != 0) begin
          fail("tap run started while busy");
        end
        if (cycle - last_hist_at != 1) begin
          fail("tap run does not follow its history write");
        end
        if ((firing_hist - 1 < firing_gd) || (int'(tap_newest) != (firing_hist - 1) % 64)
            || (tap_line_addr != {firing_b, 8'(firing_hist - 1 - firing_gd)}) || !tap_line_we
            || (tap_xprod != firing_b) || (tap_ref != (firing_b ? exp_ref_b : exp_ref_a))) begin
          fail($sformatf("tap run for sample %0d: newest %0d line %0d ref %0d xprod %0d",
                         firing_hist - 1, tap_newest, tap_line_addr, tap_ref, tap_xprod));
        end
        firing_taps++;
        tap_left = 32;
        tap_bands = bands_of(pair_elem_en);
        tap_busy <= 1'b1;
        tap_last <= 1'b0;
      end else if (!front_q) begin
        tap_busy <= tap_busy;
      end else if (tap_left > 1) begin
        tap_left--;
        tap_last <= tap_left == 1;
      end else if (tap_left == 1) begin
        tap_left = 0;
        tap_busy <= 1'b0;
        tap_last <= 1'b0;
        last_tap_last_at = cycle - 1;
        line_write_due = cycle + 16;
      end
      if ((tap_left != 0) && (!front_q || !ref_q)) begin
        fail("front or reference clock stopped during a tap run");
      end
      if (((tap_left != 0) || (cycle <= line_write_due)) && ((band_q & tap_bands) != tap_bands)) begin
        fail("band clock stopped before the line write");
      end

      // the stream reads its bands from the second edge after its start
      if (streaming && (cycle >= stream_read_from) && ((band_q & stream_bands) != stream_bands)) begin
        fail($sformatf("band clock off while the stream reads it: band_q %b stream %b from %0d", band_q, stream_bands, stream_read_from));
      end

      // the output registers clear after a stream
      if ((cycle - stream_fell_at >= 1) && (cycle - stream_fell_at <= 4) && !comb_q) begin
        fail("comb clock stopped before the output registers cleared");
      end

      // end of a firing
      if ((int'(prev_state) == A_RUN && int'(seq_state) == WAIT_B) || (int'(prev_state) == B_RUN && int'(seq_state) == ESTIMATE)) begin
        firings_done++;
        if (!firing_on || (firing_frames != 8 * (firing_gd + 256)) || (firing_hist != firing_gd + 256) || (firing_taps != 256)) begin
          fail($sformatf("firing ended with %0d frames, %0d samples, %0d tap runs", firing_frames, firing_hist, firing_taps));
        end
        if (cycle - last_tap_last_at < LINE_DRAIN) begin
          fail("firing ended before its last line write");
        end
        firing_on = 1'b0;
      end
      if ((int'(seq_state) == IDLE) && (int'(prev_state) != IDLE)) begin
        firing_on = 1'b0;
      end

      // estimate
      if (est_start) begin
        est_open = 1'b1;
      end
      if (est_finish) begin
        if (!est_open || (int'(seq_state) != ESTIMATE)) begin
          fail("estimate finished outside ESTIMATE");
        end
        est_due = cycle + EST_LATENCY;
      end
      if (est_abort) begin
        est_aborts++;
        est_open = 1'b0;
        est_due = -1;
      end
      est_done <= cycle == est_due;
      if (cap_with_done && (cycle == est_due)) begin
        ctrl_cap_rst <= 1'b1;
      end
      if (verbose && (est_done || ctrl_cap_rst || est_finish || stream_start)) begin
        $display("%0d: est_done %0d cap_rst %0d est_finish %0d stream_start %0d state %0d", cycle, est_done, ctrl_cap_rst, est_finish, stream_start, seq_state);
      end
      if (cycle == est_due) begin
        est_open = 1'b0;
      end

      // stream
      if (stream_start) begin
        if (streaming) begin
          fail("stream started twice");
        end
        streams++;
        if ((last_stream_at >= 0) && ((stream_spacing < 0) || (cycle - last_stream_at < stream_spacing))) begin
          stream_spacing = cycle - last_stream_at;
        end
        last_stream_at = cycle;
        stream_t0 = cycle;
        stream_read_from = cycle + 2;
        first_word_at = -1;
        first_word_due = cycle + FIRST_WORD;
        stream_end_due = cycle + stream_length;
        streaming <= 1'b1;
        stream_bands <= bands_of(pair_elem_en);
      end
      stream_first_word <= cycle == first_word_due;
      if (cycle == first_word_due) begin
        first_word_at = cycle + 1;
      end
      if (cycle == stream_end_due) begin
        stream_fell_at = cycle + 1;
        streaming <= 1'b0;
        stream_bands <= 4'd0;
        stream_end_due = -1;
        first_word_due = -1;
        first_word_at = -1;
      end
    end

    // RESTART just after a decimation group, then a strobe at once, so
    // that the old group's sample comes after the new frame 0
    if (quick_restart == 1) begin
      inject_restart = 1'b1;
      quick_restart = 2;
    end else if (quick_restart == 2) begin
      frames_on = 1'b0;
      fifo_q.delete();
      fifo_t.delete();
      fifo_q.push_back({1'b1, 64'd0, serial});
      fifo_t.push_back(cycle);
      serial++;
      quick_restart = 3;
    end else if (quick_restart == 3) begin
      frames_on = 1'b1;
      quick_restart = 0;
    end

    // a marked frame with RESTART in the cycle it reaches the head
    cmd_restart_bench <= inject || inject_restart;
    inject_restart = 1'b0;
    if (inject) begin
      fifo_q.push_back({1'b1, 64'd0, serial});
      serial++;
      fifo_t.push_back(cycle);
      inject = 1'b0;
    end

    fifo_empty <= fifo_q.size() == 0;
    fifo_data <= (fifo_q.size() != 0) ? fifo_q[0] : 97'd0;
    band_q <= band_clk_en;
    front_q <= front_clk_en;
    ref_q <= ref_clk_en;
    comb_q <= comb_clk_en;

    prev_state = seq_state;
    prev_code = next_code;
    prev_mbist_en = ctrl_mbist_en;
    prev_mbist_busy = mbist_busy;
    prev_elem_en = ctrl_elem_en;
    prev_gate_delay = gate_delay;
    prev_nco_freq = nco_freq;
    prev_ref_a = ref_a;
    prev_ref_b = ref_b;
    prev_shift = shift;
    prev_stream_busy = streaming || stream_start;
  end

  // pair configuration holds through the pair
  always @(posedge clk) begin
    if (rst_n && (int'(seq_state) != IDLE) && (int'(prev_state) != IDLE)) begin
      if ((pair_elem_en != exp_elem_en) || (pair_shift != exp_shift) || (pair_nco_freq != exp_nco_freq)) begin
        fail("pair configuration changed during a pair");
      end
    end
  end

  // scenario helpers

  task automatic step(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic fire();
    int seen;
    seen = strobes_seen;
    mark_next = 1'b1;
    for (int t = 0; t < 200; t++) begin
      @(negedge clk);
      if (strobes_seen != seen) begin
        step(2);
        return;
      end
    end
    fail("strobe not taken");
  endtask

  task automatic wait_state(input int target, input int limit);
    for (int t = 0; t < limit; t++) begin
      if (int'(seq_state) == target) begin
        return;
      end
      @(negedge clk);
    end
    fail($sformatf("state %0d not reached, state is %0d", target, seq_state));
  endtask

  task automatic wait_stream_end();
    step(5);
    for (int t = 0; t < 20000; t++) begin
      if (!streaming) begin
        step(20);
        return;
      end
      @(negedge clk);
    end
    fail("stream did not end");
  endtask

  task automatic restart();
    cmd_restart_task <= 1'b1;
    @(negedge clk);
    cmd_restart_task <= 1'b0;
    step(3);
  endtask

  task automatic expect_counts(input int fires, input int pairs, input string where);
    if ((fire_drops != fires) || (pair_drops != pairs)) begin
      fail($sformatf("%s: FIRE_DROPS %0d PAIR_DROPS %0d, expected %0d and %0d", where, fire_drops, pair_drops, fires, pairs));
    end
  endtask

  task automatic expect_quiet(input string where);
    step(80);
    if ((band_clk_en != 4'd0) || front_clk_en || ref_clk_en || comb_clk_en || capture_req) begin
      fail($sformatf("%s: clocks still requested (band %b front %b ref %b comb %b capture %b)",
                     where, band_clk_en, front_clk_en, ref_clk_en, comb_clk_en, capture_req));
    end
  endtask

  task automatic full_pair(input string where);
    int frames_before;
    frames_before = streams;
    fire();
    wait_state(A_RUN, 10);
    wait_state(WAIT_B, 15000);
    fire();
    wait_state(B_RUN, 10);
    wait_state(ESTIMATE, 15000);
    wait_state(IDLE, 200);
    step(5);
    if (streams != frames_before + 1) begin
      fail($sformatf("%s: no stream after the pair", where));
    end
  endtask

  int fires;
  int pairs;

  initial begin
    step(5);
    rst_n <= 1'b1;
    step(20);
    expect_quiet("after reset");

    // a normal pair, with register writes during it
    full_pair("normal pair");
    expect_counts(0, 0, "normal pair");
    wait_stream_end();
    expect_quiet("after the first frame");

    fire();
    wait_state(A_RUN, 10);
    step(3000);
    gate_delay <= 9'd50;
    ctrl_elem_en <= 8'h0f;
    nco_freq <= 32'h0bad_cafe;
    ref_a <= 3'd6;
    ref_b <= 3'd7;
    shift <= 4'd9;
    wait_state(WAIT_B, 15000);
    step(2);
    if (front_clk_en || ref_clk_en || capture_req) begin
      fail("front, reference or capture clock requested in WAIT_B");
    end
    fire();
    wait_state(ESTIMATE, 15000);
    wait_state(IDLE, 200);
    expect_counts(0, 0, "pair with register writes");
    wait_stream_end();

    // half aperture at a longer gate delay
    watch_upper_bands = 1'b1;
    full_pair("half aperture");
    wait_stream_end();
    watch_upper_bands = 1'b0;
    if (upper_bands_seen) begin
      fail("clock of an unused band requested");
    end
    gate_delay <= 9'd35;
    ctrl_elem_en <= 8'hff;
    ref_a <= 3'd1;
    ref_b <= 3'd2;
    expect_counts(0, 0, "half aperture");

    // code B during A_RUN abandons the A firing, then a new pair runs from
    // a strobe taken during the flush
    fire();
    wait_state(A_RUN, 10);
    step(2500);
    fire();
    if (int'(seq_state) != IDLE) begin
      fail("A firing not abandoned");
    end
    expect_counts(1, 1, "code B in A_RUN");
    step(30);
    full_pair("pair after an abandoned A");
    wait_stream_end();
    expect_counts(1, 1, "pair after an abandoned A");
    expect_quiet("after an abandoned A");

    // code A during B_RUN is dropped and the pair goes on; the next strobe
    // is code B in IDLE
    fire();
    wait_state(WAIT_B, 15000);
    fire();
    wait_state(B_RUN, 10);
    step(4000);
    fire();
    expect_counts(2, 2, "code A in B_RUN");
    if (int'(seq_state) != B_RUN) begin
      fail("pair lost after a dropped code A");
    end
    wait_state(ESTIMATE, 15000);
    wait_state(IDLE, 200);
    wait_stream_end();
    if (next_code != 1'b1) begin
      fail("next code is not B");
    end
    fire();
    expect_counts(3, 2, "code B in IDLE");

    // RESTART in each state
    fire();
    wait_state(A_RUN, 10);
    step(1000);
    restart();
    if ((int'(seq_state) != IDLE) || next_code) begin
      fail("RESTART in A_RUN");
    end
    expect_counts(3, 3, "RESTART in A_RUN");
    step(100);
    fire();
    wait_state(WAIT_B, 15000);
    restart();
    if ((int'(seq_state) != IDLE) || next_code) begin
      fail("RESTART in WAIT_B");
    end
    expect_counts(3, 4, "RESTART in WAIT_B");
    fire();
    wait_state(WAIT_B, 15000);
    fire();
    wait_state(B_RUN, 10);
    step(200);
    restart();
    if ((int'(seq_state) != IDLE) || next_code || (est_aborts != 1)) begin
      fail("RESTART in B_RUN");
    end
    expect_counts(3, 5, "RESTART in B_RUN");
    expect_quiet("after RESTART in B_RUN");
    fire();
    wait_state(WAIT_B, 15000);
    fire();
    wait_state(ESTIMATE, 15000);
    step(5);
    restart();
    wait_state(IDLE, 100);
    step(5);
    if ((streams != 6) || next_code) begin
      fail("RESTART in ESTIMATE");
    end
    expect_counts(3, 5, "RESTART in ESTIMATE");
    wait_stream_end();

    // CAP_RST in each state of a pair
    for (int where = A_RUN; where <= ESTIMATE; where++) begin
      fire();
      if (where >= WAIT_B) begin
        wait_state(WAIT_B, 15000);
      end
      if (where >= B_RUN) begin
        fire();
      end
      wait_state(where, 15000);
      step((where == ESTIMATE) ? 5 : 300);
      ctrl_cap_rst <= 1'b1;
      step(3);
      if (int'(seq_state) != IDLE) begin
        fail($sformatf("CAP_RST in state %0d", where));
      end
      step(100);
      ctrl_cap_rst <= 1'b0;
      expect_counts(3, 6 + where - A_RUN, "CAP_RST");
      expect_quiet("after CAP_RST");
      if (next_code) begin
        restart();
      end
    end
    if ((streams != 6) || (est_aborts != 3)) begin
      fail("stream or estimate after CAP_RST");
    end

    // CAP_RST in the cycle that ends the estimate leaves the pair whole
    fire();
    wait_state(WAIT_B, 15000);
    fire();
    wait_state(ESTIMATE, 15000);
    cap_with_done = 1'b1;
    while (!ctrl_cap_rst) begin
      @(negedge clk);
    end
    cap_with_done = 1'b0;
    step(3);
    ctrl_cap_rst <= 1'b0;
    if (streams != 7) begin
      fail("no stream after CAP_RST at the end of the estimate");
    end
    expect_counts(3, 9, "CAP_RST with est_done");
    wait_stream_end();

    // MBIST and an empty element set
    ctrl_mbist_en <= 1'b1;
    step(2);
    fire();
    expect_counts(4, 10, "MBIST_EN");
    fire();
    expect_counts(5, 10, "code B in IDLE under MBIST_EN");
    ctrl_mbist_en <= 1'b0;
    fire();
    wait_state(WAIT_B, 15000);
    mbist_busy <= 1'b1;
    step(2);
    fire();
    if (int'(seq_state) != IDLE) begin
      fail("code B accepted while MBIST runs");
    end
    expect_counts(6, 11, "MBIST busy");
    mbist_busy <= 1'b0;
    ctrl_elem_en <= 8'h00;
    step(2);
    fire();
    expect_counts(7, 12, "no element enabled");
    ctrl_elem_en <= 8'hff;
    restart();

    // a strobe right after RESTART ignores the aborted firing's samples
    fire();
    wait_state(A_RUN, 10);
    restart_after_group = 1'b1;
    step(1500);
    if ((int'(seq_state) != A_RUN) || restart_after_group) begin
      fail("no firing after a fast RESTART");
    end
    expect_counts(7, 13, "fast RESTART");
    wait_state(WAIT_B, 15000);
    fire();
    wait_state(IDLE, 15000);
    wait_stream_end();

    // RESTART in the cycle of a code B strobe: the strobe is code B and
    // RESTART then ends the pair
    fire();
    wait_state(WAIT_B, 15000);
    frames_on = 1'b0;
    step(12);
    inject = 1'b1;
    step(2);
    frames_on = 1'b1;
    step(6);
    if ((int'(seq_state) != IDLE) || next_code || (est_aborts != 3)) begin
      fail("RESTART with a strobe in the same cycle");
    end
    expect_counts(7, 14, "RESTART with a strobe");

    // the 13.5 us rule against a running stream
    full_pair("pair before the rule");
    fires = fire_drops;
    pairs = pair_drops;
    gate_delay <= 9'd42;
    fire();
    restart();
    gate_delay <= 9'd35;
    while (first_word_at < 0) begin
      @(negedge clk);
    end
    step(215);
    fire();
    restart();
    step(70);
    fire();
    if (int'(seq_state) != A_RUN) begin
      fail("strobe with enough margin dropped");
    end
    expect_counts(fires + 2, pairs + 2, "13.5 us rule, first stream");
    wait_state(WAIT_B, 15000);
    fire();
    wait_state(IDLE, 15000);
    wait_stream_end();

    full_pair("pair before an early strobe");
    fires = fire_drops;
    pairs = pair_drops;
    gate_delay <= 9'd44;
    step(1);
    fire();
    if (int'(seq_state) != A_RUN) begin
      fail("strobe with a long gate delay dropped");
    end
    expect_counts(fires, pairs, "13.5 us rule, long delay");
    wait_state(WAIT_B, 15000);
    fire();
    wait_state(IDLE, 15000);
    gate_delay <= 9'd35;
    wait_stream_end();

    // a reference store access wakes its clock
    coef_req <= 1'b1;
    step(3);
    if (!ref_clk_en) begin
      fail("reference clock not requested for a ring access");
    end
    coef_req <= 1'b0;
    expect_quiet("end");

    if (firings_done < 20) begin
      fail($sformatf("only %0d firings completed", firings_done));
    end
    if (stream_spacing < STREAM_SPACING_MIN) begin
      fail($sformatf("two streams started %0d cycles apart", stream_spacing));
    end
    $display("sequencer_tb: %0d strobes, %0d firings, %0d streams, FIRE_DROPS %0d, PAIR_DROPS %0d, streams at least %0d cycles apart",
             strobes_seen, firings_done, streams, fire_drops, pair_drops, stream_spacing);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
