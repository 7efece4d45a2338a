`timescale 1ns/1ps

module stream_engine_tb;

  logic clk = 1'b0;
  logic rst_ctrl_n = 1'b0;
  logic rst_dp_n = 1'b0;

  always #4.348 clk = !clk;

  logic             scan_en = 1'b0;

  // phase estimator, which owns the shared multiplier
  logic             est_start = 1'b0;
  logic             est_finish = 1'b0;
  logic             est_abort = 1'b0;
  logic [7:0]       pair_elem_en = 8'hff;
  logic [3:0]       xp_valid = 4'd0;
  logic [3:0][63:0] xp_a = '0;
  logic [3:0][63:0] xp_b = '0;
  logic             rot_valid;
  logic [15:0]      rot_bi;
  logic [15:0]      rot_bq;
  logic             rot_out_valid;
  logic [17:0]      rot_bri;
  logic [17:0]      rot_brq;
  logic             est_done;
  logic [15:0]      rc;
  logic [15:0]      rs;
  logic [15:0]      phase;

  phase_estimator u_phase (
    .clk           (clk),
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
    .rc            (rc),
    .rs            (rs),
    .phase         (phase)
  );

  // stream engine
  logic             stream_start = 1'b0;
  logic [3:0]       lb_rd_req;
  logic [8:0]       lb_rd_addr;
  logic [3:0]       lb_rd_gnt;
  logic [3:0]       lb_rd_valid = 4'd0;
  logic [3:0][63:0] lb_rd_data = '0;
  logic             out_phase;
  logic             word_valid;
  logic             word_first;
  logic             word_last;
  logic [11:0]      word_data;
  logic             streaming;
  logic             stream_first_word;
  logic [3:0]       stream_bands;

  stream_engine dut (
    .clk               (clk),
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

  // output port
  logic        frame_sent;
  logic        out_clk;
  logic [11:0] out_data;
  logic        out_frame;
  logic        out_valid;

  output_port u_out (
    .clk        (clk),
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

  longint cycle = 0;
  int     errors = 0;
  bit     print_results = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // line buffers with a port that refuses some requests

  logic [63:0] line [4][512];
  logic [3:0]  refuse = 4'd0;
  int          refuse_mode = 0;
  int          refuse_phase [4];
  logic [3:0]  stage_valid = 4'd0;
  logic [8:0]  stage_addr [4];

  assign lb_rd_gnt = lb_rd_req & ~refuse;

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      refuse_phase[k] = (refuse_phase[k] + 1) % 37;
      case (refuse_mode)
        1: refuse[k] <= refuse_phase[k] < 2;
        2: refuse[k] <= $urandom_range(0, 9) == 0;
        default: refuse[k] <= 1'b0;
      endcase
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int k = 0; k < 4; k++) begin
      stage_valid[k] <= lb_rd_req[k] && lb_rd_gnt[k];
      stage_addr[k] <= lb_rd_addr;
      lb_rd_valid[k] <= stage_valid[k];
      lb_rd_data[k] <= stage_valid[k] ? line[k][stage_addr[k]] : {$urandom(), $urandom()};
      if (lb_rd_req[k] && !stream_bands[k]) begin
        fail($sformatf("read of band %0d, which the stream does not use", k));
      end
    end
  end

  // expected frame

  logic [11:0] expected [$];
  int          word_index = 0;
  bit          frame_open = 1'b0;
  int          frames_seen = 0;
  int          first_words = 0;
  int          frames_sent = 0;
  int          saturations = 0;

  function automatic longint sx(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic logic [15:0] limit(input longint value);
    if (value > 32767) begin
      saturations++;
      return 16'h7fff;
    end else if (value < -32768) begin
      saturations++;
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  task automatic build_frame(input logic [7:0] elements);
    logic bits [$];
    logic [31:0] value;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [15:0] ai;
    logic [15:0] aq;
    logic [15:0] bi;
    logic [15:0] bq;
    longint bri;
    longint brq;
    logic [11:0] word;
    expected.delete();
    for (int n = 0; n < 256; n++) begin
      for (int e = 0; e < 8; e++) begin
        if (elements[e]) begin
          word_a = line[e / 2][n];
          word_b = line[e / 2][256 + n];
          ai = word_a[32 * (e % 2) +: 16];
          aq = word_a[32 * (e % 2) + 16 +: 16];
          bi = word_b[32 * (e % 2) +: 16];
          bq = word_b[32 * (e % 2) + 16 +: 16];
          bri = (sx(bi) * sx(rc) - sx(bq) * sx(rs)) >>> 14;
          brq = (sx(bi) * sx(rs) + sx(bq) * sx(rc)) >>> 14;
          value = {limit((sx(aq) + brq) >>> 1), limit((sx(ai) + bri) >>> 1)};
          for (int b = 0; b < 32; b++) begin
            bits.push_back(value[b]);
          end
        end
      end
    end
    while (bits.size() % 12 != 0) begin
      bits.push_back(1'b0);
    end
    for (int w = 0; w < bits.size() / 12; w++) begin
      for (int b = 0; b < 12; b++) begin
        word[b] = bits[12 * w + b];
      end
      expected.push_back(word);
    end
  endtask

  // the receiver samples between rising edges of out_clk
  always @(negedge out_clk) begin
    if (out_valid) begin
      if (word_index >= expected.size()) begin
        fail("word after the end of the frame");
      end else begin
        if (out_frame != (word_index == 0)) begin
          fail($sformatf("out_frame %0d with word %0d", out_frame, word_index));
        end
        if (out_data != expected[word_index]) begin
          fail($sformatf("word %0d is %h, expected %h", word_index, out_data, expected[word_index]));
        end
      end
      frame_open = 1'b1;
      word_index++;
      if (word_index == expected.size()) begin
        frames_seen++;
        frame_open = 1'b0;
      end
    end else begin
      if ((out_data != 12'd0) || out_frame) begin
        fail("data between frames");
      end
      if (frame_open) begin
        fail($sformatf("gap after word %0d", word_index));
        frame_open = 1'b0;
      end
    end
  end

  // outputs change only on the core edge that raises out_clk
  logic [13:0] last_out = 14'd0;
  longint      start_at = 0;
  int          first_word_worst = 0;

  always @(posedge clk) begin
    if (rst_ctrl_n && ({out_data, out_frame, out_valid} != last_out) && !out_clk) begin
      fail($sformatf("output changed on a falling out_clk: %h to %h", last_out, {out_data, out_frame, out_valid}));
    end
    last_out <= {out_data, out_frame, out_valid};
    if (!rst_ctrl_n && out_clk) begin
      fail("out_clk high in reset");
    end
    if (stream_start) begin
      start_at = cycle;
    end
    if (out_frame && (last_out[0] == 1'b0) && print_results) begin
      $display("FIRST %0d", cycle - start_at);
    end
    if (out_frame && (last_out[0] == 1'b0) && (cycle - start_at > first_word_worst)) begin
      first_word_worst = int'(cycle - start_at);
    end
    if (stream_first_word) begin
      first_words++;
    end
    if (frame_sent) begin
      frames_sent++;
    end
  end

  // estimate from random cross products to set rc and rs
  task automatic estimate(input int samples);
    est_start = 1'b1;
    @(negedge clk);
    est_start = 1'b0;
    for (int n = 0; n < samples; n++) begin
      xp_valid = 4'hf;
      for (int k = 0; k < 4; k++) begin
        xp_a[k] = {$urandom(), $urandom()};
        xp_b[k] = {$urandom(), $urandom()};
      end
      @(negedge clk);
      xp_valid = 4'd0;
      repeat (10) @(negedge clk);
    end
    est_finish = 1'b1;
    @(negedge clk);
    est_finish = 1'b0;
    while (!est_done) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // C on the positive real axis gives rc = 16383, rs = 4, a rotation gain
  // just above one
  task automatic estimate_small_turn();
    est_start = 1'b1;
    @(negedge clk);
    est_start = 1'b0;
    xp_valid = 4'hf;
    for (int k = 0; k < 4; k++) begin
      xp_a[k] = 64'h0000_7fff_0000_7fff;
      xp_b[k] = 64'h0000_7fff_0000_7fff;
    end
    @(negedge clk);
    xp_valid = 4'd0;
    repeat (10) @(negedge clk);
    est_finish = 1'b1;
    @(negedge clk);
    est_finish = 1'b0;
    while (!est_done) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic fill_lines(input int kind);
    for (int k = 0; k < 4; k++) begin
      for (int a = 0; a < 512; a++) begin
        if (kind == 1) begin
          for (int h = 0; h < 4; h++) begin
            line[k][a][16 * h +: 16] = ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7fff;
          end
        end else if (kind == 2) begin
          // A within 16 of either limit, B at the limits, so that some sums
          // land exactly on the edge of the limiter
          for (int h = 0; h < 4; h++) begin
            if (a < 256) begin
              line[k][a][16 * h +: 16] = ($urandom_range(0, 1) == 1) ? 16'h8000 + 16'($urandom_range(0, 16)) : 16'h7fff - 16'($urandom_range(0, 16));
            end else begin
              line[k][a][16 * h +: 16] = ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7fff;
            end
          end
        end else begin
          line[k][a] = {$urandom(), $urandom()};
        end
      end
    end
  endtask

  task automatic run_frame(input logic [7:0] elements, input int mode, input string where);
    int frames_before;
    int limit_cycles;
    frames_before = frames_seen;
    refuse_mode = mode;
    pair_elem_en = elements;
    build_frame(elements);
    if (print_results) begin
      $display("FRAME %h %0d %0d", elements, signed'(rc), signed'(rs));
      for (int k = 0; k < 4; k++) begin
        for (int a = 0; a < 512; a++) begin
          $display("LINE %0d %0d %h", k, a, line[k][a]);
        end
      end
      for (int w = 0; w < expected.size(); w++) begin
        $display("WORD %0d %h", w, expected[w]);
      end
    end
    word_index = 0;
    stream_start = 1'b1;
    @(negedge clk);
    stream_start = 1'b0;
    limit_cycles = 2 * expected.size() + 400;
    for (int t = 0; t < limit_cycles; t++) begin
      @(negedge clk);
      if (!streaming && (t > 10)) begin
        break;
      end
    end
    repeat (8) @(negedge clk);
    if ((frames_seen != frames_before + 1) || streaming || (stream_bands != 4'd0)) begin
      fail($sformatf("%s: frame not sent whole (%0d of %0d words)", where, word_index, expected.size()));
    end
    if ((first_words != frames_seen) || (frames_sent != frames_seen)) begin
      fail($sformatf("%s: %0d first-word and %0d frame_sent pulses for %0d frames", where, first_words, frames_sent, frames_seen));
    end
    $display("%s: %0d words, rc %0d rs %0d", where, expected.size(), signed'(rc), signed'(rs));
  endtask

  // gap between two frames, in core cycles
  bit watch_gap = 1'b0;
  int streaming_low = 0;
  int valid_low = 0;

  always @(negedge clk) begin
    if (watch_gap) begin
      streaming_low += int'(!streaming);
      valid_low += int'(!out_valid);
    end
  end

  // a second stream_start aimed at the end of a frame, offset 0 being the
  // emit that finds nothing left and raises frame_done
  task automatic start_at_frame_end(input int offset, input string where);
    int     frames_before;
    int     sent_before;
    int     firsts_before;
    longint end_cycle;
    frames_before = frames_seen;
    sent_before = frames_sent;
    firsts_before = first_words;
    refuse_mode = 0;
    pair_elem_en = 8'h01;
    build_frame(8'h01);
    word_index = 0;
    stream_start = 1'b1;
    @(negedge clk);
    stream_start = 1'b0;

    while (!(dut.emit && (dut.values_left == 12'd0) && (dut.nibbles == 4'd0))) begin
      @(negedge clk);
    end
    end_cycle = cycle;
    streaming_low = 0;
    valid_low = 0;
    watch_gap = 1'b1;
    repeat (offset) @(negedge clk);
    stream_start = 1'b1;
    @(negedge clk);
    stream_start = 1'b0;

    // the first frame's last word reaches the receiver before the next frame
    for (int t = 0; (t < 8) && (frames_seen == frames_before); t++) begin
      @(negedge clk);
    end
    if (frames_seen != frames_before + 1) begin
      fail($sformatf("%s: first frame cut at word %0d of %0d", where, word_index, expected.size()));
    end
    word_index = 0;
    while (!out_frame && (cycle < end_cycle + 100)) begin
      @(negedge clk);
    end
    watch_gap = 1'b0;
    for (int t = 0; t < 2 * expected.size() + 400; t++) begin
      @(negedge clk);
      if (!streaming) begin
        break;
      end
    end
    repeat (8) @(negedge clk);

    if (frames_seen != frames_before + 2) begin
      fail($sformatf("%s: second frame not sent whole (%0d of %0d words)", where, word_index, expected.size()));
    end
    if ((first_words - firsts_before != 2) || (frames_sent - sent_before != 2)) begin
      fail($sformatf("%s: %0d first-word and %0d frame_sent pulses for %0d frames sent whole", where,
                     first_words - firsts_before, frames_sent - sent_before, frames_seen - frames_before));
    end
    $display("%s: %0d words twice, %0d frame_sent pulses, streaming low %0d cycles, out_valid low %0d cycles between the frames",
             where, expected.size(), frames_sent - sent_before, streaming_low, valid_low);
  endtask

  initial begin
    print_results = $test$plusargs("print");
    for (int k = 0; k < 4; k++) begin
      refuse_phase[k] = 9 * k;
    end
    repeat (4) @(negedge clk);
    rst_ctrl_n = 1'b1;
    rst_dp_n = 1'b1;
    repeat (4) @(negedge clk);

    // unit rotation from an empty estimate
    fill_lines(0);
    estimate(0);
    run_frame(8'hff, 0, "eight elements, unit rotation");

    estimate(3);
    run_frame(8'h0f, 1, "elements 0 to 3");
    run_frame(8'h55, 1, "even elements");
    run_frame(8'hff, 1, "eight elements");
    estimate(5);
    run_frame(8'h80, 2, "element 7 alone");
    run_frame(8'h3c, 2, "elements 2 to 5");

    // full-scale samples limit the sum
    fill_lines(1);
    estimate(2);
    run_frame(8'hff, 1, "full scale");
    run_frame(8'h81, 0, "full scale, elements 0 and 7");
    if (saturations == 0) begin
      fail("no sample was limited");
    end
    fill_lines(2);
    estimate_small_turn();
    run_frame(8'hff, 1, "sums at the limits");
    estimate(3);
    run_frame(8'h5a, 0, "sums at the limits, turned");

    // CORE_RST in mid-frame cuts the output at once
    fill_lines(0);
    pair_elem_en = 8'hff;
    build_frame(8'hff);
    word_index = 0;
    stream_start = 1'b1;
    @(negedge clk);
    stream_start = 1'b0;
    while (word_index < 1000) begin
      @(negedge clk);
    end
    @(negedge out_clk);
    #1;
    rst_dp_n = 1'b0;
    @(posedge out_clk);
    #1;
    if (out_valid || out_frame || (out_data != 12'd0)) begin
      fail("frame not cut at the first out_clk rise of the datapath reset");
    end
    frame_open = 1'b0;
    begin
      int rises;
      rises = 0;
      repeat (10) begin
        @(negedge clk);
        rises += out_clk;
      end
      if (rises != 5) begin
        fail("out_clk does not run in the datapath reset");
      end
    end
    rst_dp_n = 1'b1;
    repeat (4) @(negedge clk);
    first_words = frames_seen;
    estimate(4);
    run_frame(8'hff, 1, "after the datapath reset");

    // a stream start right after the last emit, then in it
    start_at_frame_end(1, "stream start a cycle after the last emit");
    start_at_frame_end(0, "stream start in the last emit cycle");

    $display("stream_engine_tb: %0d frames, %0d values limited, first word at most %0d cycles after the start",
             frames_seen, saturations, first_word_worst);
    // the first word leaves within 0.2 us of the end of ESTIMATE, a cycle
    // before stream_start reaches the stream
    if (first_word_worst > 22) begin
      fail("first word too late");
    end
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
