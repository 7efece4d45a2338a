`timescale 1ns/1ps
module pair_band_tb #(
  parameter int LANES = 8
);

  localparam int TAPS = 4 * LANES;
  localparam int GATE_DELAY = 35;
  localparam int GATE_SAMPLES = 48;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // demodulator input
  logic        mix_valid = 1'b0;
  logic        mix_first = 1'b0;
  logic [23:0] mix_data = '0;
  logic [11:0] mix_cos = '0;
  logic [11:0] mix_sin = '0;
  logic        dec_valid;

  // sequencer side
  logic        hist_we = 1'b0;
  logic [5:0]  hist_waddr = '0;
  logic        tap_start = 1'b0;
  logic [5:0]  tap_newest = '0;
  logic [2:0]  tap_ref = '0;
  logic        start_line_we = 1'b0;
  logic [8:0]  start_line_addr = '0;
  logic        start_xprod = 1'b0;
  logic [3:0]  pair_shift = '0;

  // tap bus
  logic        tap_busy;
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic [5:0]  tap_hist_addr;
  logic [7:0]  tap_ref_addr;
  logic        tap_elem;
  logic        tap_line_we;
  logic [8:0]  tap_line_addr;
  logic        tap_xprod;
  logic [7:0]  ref_tap;

  // ring access
  logic        coef_req = 1'b0;
  logic        coef_we = 1'b0;
  logic [7:0]  coef_addr = '0;
  logic [15:0] coef_wdata = '0;
  logic        coef_ack;
  logic [15:0] coef_rdata;

  // line buffer ports
  logic        xp_valid;
  logic [63:0] xp_a;
  logic [63:0] xp_b;
  logic        lb_rd_req = 1'b0;
  logic [8:0]  lb_rd_addr = '0;
  logic        lb_rd_gnt;
  logic        lb_rd_valid;
  logic [63:0] lb_rd_data;
  logic [1:0]  band_fail;
  logic        ref_fail;

  int          errors = 0;
  int          cycle = 0;
  int          line_writes = 0;
  int          stream_reads = 0;
  int          xp_checks = 0;
  int          coef_reads = 0;
  int          saturated = 0;

  tap_scheduler #(
    .LANES (LANES)
  ) u_taps (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .tap_valid    (tap_valid),
    .tap_ref_addr (tap_ref_addr),
    .ref_tap      (ref_tap),
    .coef_req     (coef_req),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata),
    .bist_sel     (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (8'd0),
    .bist_wbg     (1'b0),
    .bist_ebg     (1'b0),
    .bist_clear   (1'b0),
    .mbist_fail   (ref_fail)
  );

  pair_band #(
    .LANES (LANES)
  ) dut (
    .band_clk      (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .mix_valid     (mix_valid),
    .mix_first     (mix_first),
    .mix_data      (mix_data),
    .mix_cos       (mix_cos),
    .mix_sin       (mix_sin),
    .dec_valid     (dec_valid),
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
    .xp_valid      (xp_valid),
    .xp_a          (xp_a),
    .xp_b          (xp_b),
    .lb_rd_req     (lb_rd_req),
    .lb_rd_addr    (lb_rd_addr),
    .lb_rd_gnt     (lb_rd_gnt),
    .lb_rd_valid   (lb_rd_valid),
    .lb_rd_data    (lb_rd_data),
    .bist_sel      (2'b00),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (9'd0),
    .bist_wbg      (1'b0),
    .bist_ebg      (1'b0),
    .bist_clear    (1'b0),
    .mbist_fail    (band_fail)
  );

  always #4.3475 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report_error(input string text);
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // ------------------------------------------------------------------
  // reference model

  logic [15:0] ref_model [256];
  logic [63:0] hist_model [64];
  logic [63:0] line_model [512];
  bit          line_written [512];
  logic [63:0] y_model [512];
  int          y_count = 0;

  logic [24:0] i1 [2][2];
  logic [24:0] i2 [2][2];
  logic [24:0] i3 [2][2];
  logic [24:0] d1 [2][2];
  logic [24:0] c1p [2][2];
  logic [24:0] c2p [2][2];
  int          frame = 0;

  function automatic logic [15:0] cic_out(input logic [24:0] c3);
    longint v;
    v = (longint'($signed(c3)) + 256) >>> 9;
    if (v > 32767) v = 32767;
    if (v < -32768) v = -32768;
    return 16'(v);
  endfunction

  function automatic logic [15:0] line_out(input longint acc, input int shift, inout bit clipped);
    longint v;
    v = acc + ((shift > 0) ? (longint'(1) <<< (shift - 1)) : 0);
    v = v >>> shift;
    if (v > 32767 || v < -32768) begin
      clipped = 1'b1;
    end
    if (v > 32767) v = 32767;
    if (v < -32768) v = -32768;
    return 16'(v);
  endfunction

  function automatic logic [63:0] filter_word(input int newest, input int ref_select, input int shift, output bit clipped);
    logic [63:0] word;
    clipped = 1'b0;
    for (int e = 0; e < 2; e++) begin
      longint acc_i;
      longint acc_q;
      acc_i = 0;
      acc_q = 0;
      for (int t = 0; t < TAPS; t++) begin
        logic [63:0] h;
        longint yi;
        longint yq;
        longint hi;
        longint hq;
        h = hist_model[(newest - TAPS + 1 + t) & 63];
        yi = longint'($signed(h[32 * e +: 16]));
        yq = longint'($signed(h[32 * e + 16 +: 16]));
        hi = longint'($signed(ref_model[32 * ref_select + t][3:0]));
        hq = longint'($signed(ref_model[32 * ref_select + t][7:4]));
        acc_i += yi * hi - yq * hq;
        acc_q += yi * hq + yq * hi;
      end
      word[32 * e +: 16] = line_out(acc_i, shift, clipped);
      word[32 * e + 16 +: 16] = line_out(acc_q, shift, clipped);
    end
    return word;
  endfunction

  // ------------------------------------------------------------------
  // demodulator input

  task automatic send_frame(input bit first, input int gap, input int mode);
    logic signed [11:0] x [2];
    logic signed [11:0] c;
    logic signed [11:0] s;
    @(negedge clk);
    if (mode == 0) begin
      x[0] = 12'($urandom);
      x[1] = 12'($urandom);
      c = 12'($signed($urandom_range(0, 4094)) - 2047);
      s = 12'($signed($urandom_range(0, 4094)) - 2047);
    end else begin
      x[0] = -12'sd2048;
      x[1] = 12'sd2047;
      c = -12'sd2047;
      s = 12'sd2047;
    end
    mix_valid = 1'b1;
    mix_first = first;
    mix_data = {x[1], x[0]};
    mix_cos = c;
    mix_sin = s;
    if (first) begin
      frame = 0;
      y_count = 0;
    end
    for (int e = 0; e < 2; e++) begin
      logic [24:0] m [2];
      m[0] = 25'((24'(x[e]) * 24'(c)) >>> 7);
      m[1] = 25'((24'(x[e]) * -24'(s)) >>> 7);
      for (int q = 0; q < 2; q++) begin
        if (first) begin
          i1[e][q] = '0;
          i2[e][q] = '0;
          i3[e][q] = '0;
          d1[e][q] = '0;
          c1p[e][q] = '0;
          c2p[e][q] = '0;
        end
        i1[e][q] = i1[e][q] + m[q];
        i2[e][q] = i2[e][q] + i1[e][q];
        i3[e][q] = i3[e][q] + i2[e][q];
      end
    end
    if (frame % 8 == 7) begin
      logic [15:0] y [2][2];
      for (int e = 0; e < 2; e++) begin
        for (int q = 0; q < 2; q++) begin
          logic [24:0] c1;
          logic [24:0] c2;
          c1 = i3[e][q] - d1[e][q];
          c2 = c1 - c1p[e][q];
          y[e][q] = cic_out(c2 - c2p[e][q]);
          d1[e][q] = i3[e][q];
          c1p[e][q] = c1;
          c2p[e][q] = c2;
        end
      end
      y_model[y_count] = {y[1][1], y[1][0], y[0][1], y[0][0]};
      y_count++;
    end
    frame++;
    @(negedge clk);
    mix_valid = 1'b0;
    mix_first = 1'b0;
    repeat (gap - 1) @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // sequencer: one history write and one tap run per decimated sample

  int          dec_count = 0;
  int          issued = 0;
  int          seq_state = 0;
  bit          code_b = 1'b0;
  int          ref_a = 0;
  int          ref_b = 1;

  typedef struct {
    int          addr;
    logic [63:0] word;
    bit          xprod;
    int          last_cycle;
    bit          clipped;
  } line_expect_t;
  line_expect_t line_expected [$];
  int          last_tap_last = 0;
  int          tightest = 1000;

  always @(posedge clk) begin
    hist_we <= 1'b0;
    tap_start <= 1'b0;
    if (mix_valid && mix_first) begin
      dec_count <= 0;
    end else if (dec_valid) begin
      dec_count <= dec_count + 1;
    end
    if (tap_last) begin
      last_tap_last <= cycle;
    end
    if (tap_first && cycle - last_tap_last < tightest) begin
      tightest <= cycle - last_tap_last;
    end
    case (seq_state)
      1: begin
        int j;
        bit in_gate;
        j = issued;
        in_gate = (j >= GATE_DELAY) && (j < GATE_DELAY + GATE_SAMPLES);
        tap_start <= 1'b1;
        tap_newest <= 6'(j);
        tap_ref <= 3'(code_b ? ref_b : ref_a);
        start_line_we <= in_gate;
        start_line_addr <= 9'((code_b ? 256 : 0) + j - GATE_DELAY);
        start_xprod <= in_gate && code_b;
        hist_model[j & 63] = y_model[j];
        if (in_gate) begin
          bit clipped;
          logic [63:0] word;
          word = filter_word(j, code_b ? ref_b : ref_a, int'(pair_shift), clipped);
          line_expected.push_back('{(code_b ? 256 : 0) + j - GATE_DELAY, word, code_b, 0, clipped});
        end
        issued <= issued + 1;
        seq_state <= 2;
      end
      2: begin
        seq_state <= 3;
      end
      default: begin
        if (mix_valid && mix_first) begin
          issued <= 0;
        end else if ((seq_state == 0 || tap_last || !tap_busy) && (dec_count + dec_valid) > issued) begin
          if (dec_count > issued + 1) begin
            report_error($sformatf("history write for sample %0d comes after the next sample", issued));
          end
          hist_we <= 1'b1;
          hist_waddr <= 6'(issued);
          seq_state <= 1;
        end else if (!tap_busy) begin
          seq_state <= 0;
        end
      end
    endcase
  end

  // the history word must be the decimator output of that sample
  always @(posedge clk) begin
    if (hist_we && dut.dec_word != y_model[issued]) begin
      report_error($sformatf("history word %h for sample %0d, expected %h", dut.dec_word, issued, y_model[issued]));
    end
  end

  // ------------------------------------------------------------------
  // line buffer writes, cross products and stream reads

  always @(posedge clk) begin
    if (dut.u_line.u_sram.A_MEN && dut.u_line.u_sram.A_WEN) begin
      line_expect_t e;
      int addr;
      addr = int'(dut.u_line.u_sram.A_ADDR);
      if (line_expected.size() == 0) begin
        report_error("line write with nothing expected");
      end else begin
        e = line_expected.pop_front();
        if (addr != e.addr || dut.u_line.u_sram.A_DIN !== e.word) begin
          report_error($sformatf("line write %0d %h, expected %0d %h", addr, dut.u_line.u_sram.A_DIN, e.addr, e.word));
        end
        if (cycle - last_tap_last > 16) begin
          report_error($sformatf("line write %0d cycles after the last tap", cycle - last_tap_last));
        end
        if (e.clipped) begin
          saturated++;
        end
      end
      line_model[addr] = dut.u_line.u_sram.A_DIN;
      line_written[addr] = 1'b1;
      line_writes++;
    end
  end

  // cross product: the A word read back and the B word just written
  int xp_due [$];
  always @(posedge clk) begin
    if (dut.u_line.u_sram.A_MEN && dut.u_line.u_sram.A_WEN && code_b) begin
      xp_due.push_back(cycle + 3);
    end
    if (xp_valid) begin
      int b_addr;
      b_addr = int'(dut.line_addr_held);
      if (xp_due.size() == 0 || xp_due[0] != cycle) begin
        report_error("xp_valid at an unexpected cycle");
      end else begin
        void'(xp_due.pop_front());
      end
      if (xp_b !== line_model[b_addr] || xp_a !== line_model[b_addr - 256]) begin
        report_error($sformatf("cross product words %h %h, expected %h %h", xp_a, xp_b, line_model[b_addr - 256], line_model[b_addr]));
      end
      xp_checks++;
    end
  end

  typedef struct {
    int          due;
    logic [63:0] word;
  } read_expect_t;
  read_expect_t reads_expected [$];

  always @(posedge clk) begin
    if (lb_rd_gnt && (dut.write_pending || dut.xp_pending)) begin
      report_error("stream read granted against a write or cross-product read");
    end
    if (lb_rd_gnt) begin
      reads_expected.push_back('{cycle + 2, line_model[lb_rd_addr]});
    end
    if (lb_rd_valid) begin
      if (reads_expected.size() == 0 || reads_expected[0].due != cycle) begin
        report_error("lb_rd_valid at an unexpected cycle");
      end else begin
        read_expect_t r;
        r = reads_expected.pop_front();
        if (lb_rd_data !== r.word) begin
          report_error($sformatf("stream read %h, expected %h", lb_rd_data, r.word));
        end
      end
      stream_reads++;
    end
  end

  bit streaming = 1'b0;

  // a stream that requests at random and holds each request until granted
  bit granted = 1'b0;

  always @(posedge clk) begin
    granted <= lb_rd_gnt;
  end

  initial begin
    forever begin
      @(negedge clk);
      if (lb_rd_req && !granted) begin
        continue;
      end
      lb_rd_req = 1'b0;
      if (streaming && $urandom_range(0, 2) == 0) begin
        int addr;
        addr = $urandom_range(0, 511);
        if (line_written[addr]) begin
          lb_rd_req = 1'b1;
          lb_rd_addr = 9'(addr);
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // ring access to the reference store

  task automatic coef_access(input bit write, input int addr, input logic [15:0] data);
    int waited;
    @(negedge clk);
    coef_req = 1'b1;
    coef_we = write;
    coef_addr = 8'(addr);
    coef_wdata = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!coef_ack);
    if (waited > 40) begin
      report_error($sformatf("ring access waited %0d cycles", waited));
    end
    if (!write) begin
      if (coef_rdata !== ref_model[addr]) begin
        report_error($sformatf("coefficient %0d read %h, expected %h", addr, coef_rdata, ref_model[addr]));
      end
      coef_reads++;
    end else begin
      ref_model[addr] = data;
    end
    @(negedge clk);
    coef_req = 1'b0;
    coef_wdata = 16'($urandom);
    if (coef_ack) begin
      report_error("coef_ack longer than one cycle");
    end
  endtask

  bit ring_busy = 1'b0;

  // reads of any word and writes to references the pair does not use
  initial begin
    forever begin
      @(negedge clk);
      if (ring_busy) begin
        int addr;
        addr = $urandom_range(0, 255);
        if ($urandom_range(0, 1) == 0) begin
          coef_access(1'b0, addr, 16'h0);
        end else if (addr / 32 != ref_a && addr / 32 != ref_b) begin
          coef_access(1'b1, addr, 16'($urandom));
        end
        repeat ($urandom_range(0, 20)) @(negedge clk);
      end
    end
  end

  // ------------------------------------------------------------------
  // firings

  task automatic firing(input bit b, input int mode);
    int frames;
    code_b = b;
    frames = 8 * (GATE_DELAY + GATE_SAMPLES);
    send_frame(1'b1, 4, mode);
    for (int k = 1; k < frames; k++) begin
      send_frame(1'b0, (k % 64 < 8) ? 3 : ($urandom_range(0, 4) < 2) ? 4 : 5, mode);
    end
    repeat (120) @(negedge clk);
    if (issued != GATE_DELAY + GATE_SAMPLES) begin
      report_error($sformatf("%0d tap runs for %0d samples", issued, GATE_DELAY + GATE_SAMPLES));
    end
    if (line_expected.size() != 0) begin
      report_error($sformatf("%0d line writes missing", line_expected.size()));
      line_expected.delete();
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // load and check the references
    for (int a = 0; a < 256; a++) begin
      coef_access(1'b1, a, 16'($urandom));
    end
    for (int a = 0; a < 256; a += 7) begin
      coef_access(1'b0, a, 16'h0);
    end

    // pairs of firings with their own references and shift
    for (int pair = 0; pair < 6; pair++) begin
      ref_a = $urandom_range(0, 7);
      ref_b = $urandom_range(0, 7);
      pair_shift = 4'((pair == 5) ? 0 : $urandom_range(0, 10));
      ring_busy = 1'b1;
      streaming = (pair > 0);
      firing(1'b0, (pair == 5) ? 1 : 0);
      firing(1'b1, (pair == 5) ? 1 : 0);
      ring_busy = 1'b0;
      streaming = 1'b0;
    end

    repeat (50) @(negedge clk);
    if (saturated == 0) begin
      report_error("no line sample reached the saturation limit");
    end
    if (tightest != 3) begin
      report_error($sformatf("closest tap runs %0d cycles apart, the test wants 3", tightest));
    end
    $display("pair_band_tb LANES=%0d: %0d line writes, %0d cross products, %0d stream reads, %0d coefficient reads, %0d saturated, %0d errors",
             LANES, line_writes, xp_checks, stream_reads, coef_reads, saturated, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
