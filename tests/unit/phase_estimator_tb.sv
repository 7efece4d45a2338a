`timescale 1ns/1ps

module phase_estimator_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.348 clk = !clk;

  logic             scan_en = 1'b0;
  logic             est_start = 1'b0;
  logic             est_finish = 1'b0;
  logic             est_abort = 1'b0;
  logic [7:0]       pair_elem_en = 8'hff;
  logic [3:0]       xp_valid = 4'd0;
  logic [3:0][63:0] xp_a = '0;
  logic [3:0][63:0] xp_b = '0;
  logic             rot_valid = 1'b0;
  logic [15:0]      rot_bi = 16'd0;
  logic [15:0]      rot_bq = 16'd0;
  logic             rot_out_valid;
  logic [17:0]      rot_bri;
  logic [17:0]      rot_brq;
  logic             est_done;
  logic [15:0]      rc;
  logic [15:0]      rs;
  logic [15:0]      phase;

  phase_estimator dut (.*);

  int     errors = 0;
  bit     print_results = 1'b0;
  int     estimates = 0;
  int     rotations = 0;
  int     worst_latency = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // reference: the interface's seven steps

  int atan_table [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  task automatic cordic(input longint ci, input longint cq, output int ref_rc, output int ref_rs, output int ref_phase);
    longint x;
    longint y;
    longint z;
    longint u;
    longint v;
    longint t;
    int     s;
    bit     flip;
    bit     up [14];
    if ((ci == 0) && (cq == 0)) begin
      ref_rc = 16384;
      ref_rs = 0;
      ref_phase = 0;
      return;
    end
    // the one scale, negative for a weak product, that puts both parts in
    // 23 signed bits and one of them outside 22
    s = 99;
    for (int k = -22; k <= 44; k++) begin
      x = (k >= 0) ? (ci >>> k) : (ci <<< -k);
      y = (k >= 0) ? (cq >>> k) : (cq <<< -k);
      if ((x >= -(64'sd1 <<< 22)) && (x < (64'sd1 <<< 22)) && (y >= -(64'sd1 <<< 22)) && (y < (64'sd1 <<< 22))
          && ((x < -(64'sd1 <<< 21)) || (x >= (64'sd1 <<< 21)) || (y < -(64'sd1 <<< 21)) || (y >= (64'sd1 <<< 21)))) begin
        if (s != 99) begin
          fail("two scales fit");
        end
        s = k;
      end
    end
    x = (s >= 0) ? (ci >>> s) : (ci <<< -s);
    y = (s >= 0) ? (cq >>> s) : (cq <<< -s);
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
      flip = 1;
    end else begin
      z = 0;
      flip = 0;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        up[i] = 1;
        t = x + (y >>> i);
        y = y - (x >>> i);
        x = t;
        z = z + atan_table[i];
      end else begin
        up[i] = 0;
        t = x - (y >>> i);
        y = y + (x >>> i);
        x = t;
        z = z - atan_table[i];
      end
    end
    ref_phase = int'(z & 64'hffff);
    u = 9949;
    v = 0;
    for (int i = 0; i < 14; i++) begin
      if (up[i]) begin
        t = u - (v >>> i);
        v = v + (u >>> i);
        u = t;
      end else begin
        t = u + (v >>> i);
        v = v - (u >>> i);
        u = t;
      end
    end
    if (flip) begin
      u = -u;
      v = -v;
    end
    ref_rc = int'(u);
    ref_rs = int'(v);
  endtask

  function automatic longint sx(input logic [15:0] value);
    return longint'(signed'(value));
  endfunction

  // one estimate from a list of element samples

  typedef struct {
    logic [15:0] ai;
    logic [15:0] aq;
    logic [15:0] bi;
    logic [15:0] bq;
  } sample_t;

  longint sum_i;
  longint sum_q;

  task automatic pulse_start();
    est_start <= 1'b1;
    @(negedge clk);
    est_start <= 1'b0;
  endtask

  // xp words for all four bands; disabled elements carry random data that
  // must not be counted
  task automatic send_sample(input sample_t values [8], input logic [3:0] valid_bands);
    for (int k = 0; k < 4; k++) begin
      xp_a[k] <= {values[2 * k + 1].aq, values[2 * k + 1].ai, values[2 * k].aq, values[2 * k].ai};
      xp_b[k] <= {values[2 * k + 1].bq, values[2 * k + 1].bi, values[2 * k].bq, values[2 * k].bi};
      for (int e = 2 * k; e < 2 * k + 2; e++) begin
        if (valid_bands[k] && pair_elem_en[e]) begin
          sum_i += sx(values[e].ai) * sx(values[e].bi) + sx(values[e].aq) * sx(values[e].bq);
          sum_q += sx(values[e].aq) * sx(values[e].bi) - sx(values[e].ai) * sx(values[e].bq);
        end
      end
    end
    xp_valid <= valid_bands;
    @(negedge clk);
    xp_valid <= 4'd0;
    xp_a <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    xp_b <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endtask

  task automatic finish_and_check(input int gap, input string where);
    int want_rc;
    int want_rs;
    int want_phase;
    int latency;
    repeat (gap) @(negedge clk);
    est_finish <= 1'b1;
    @(negedge clk);
    est_finish <= 1'b0;
    latency = 0;
    while (!est_done) begin
      @(negedge clk);
      latency++;
      if (latency > 200) begin
        fail($sformatf("%s: no est_done", where));
        return;
      end
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    cordic(sum_i, sum_q, want_rc, want_rs, want_phase);
    estimates++;
    if (print_results) begin
      $display("ESTIMATE %0d %0d %0d %0d %0d", sum_i, sum_q, signed'(rc), signed'(rs), phase);
    end
    if ((int'(signed'(rc)) != want_rc) || (int'(signed'(rs)) != want_rs) || (int'(phase) != want_phase)) begin
      fail($sformatf("%s: C = %0d %0d gave rc %0d rs %0d phase %0d, expected %0d %0d %0d", where, sum_i, sum_q,
                     signed'(rc), signed'(rs), phase, want_rc, want_rs, want_phase));
    end
  endtask

  function automatic sample_t random_sample(input int kind);
    sample_t value;
    case (kind)
      0: begin
        value.ai = 16'h8000;
        value.aq = 16'h8000;
        value.bi = 16'h8000;
        value.bq = 16'h8000;
      end
      1: begin
        value.ai = 16'(int'($urandom_range(0, 64)) - 32);
        value.aq = 16'(int'($urandom_range(0, 64)) - 32);
        value.bi = 16'(int'($urandom_range(0, 64)) - 32);
        value.bq = 16'(int'($urandom_range(0, 64)) - 32);
      end
      2: begin
        value.ai = 16'h8000 + 16'($urandom_range(0, 3));
        value.aq = 16'h7fff - 16'($urandom_range(0, 3));
        value.bi = ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7fff;
        value.bq = ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7fff;
      end
      default: begin
        value.ai = 16'($urandom());
        value.aq = 16'($urandom());
        value.bi = 16'($urandom());
        value.bq = 16'($urandom());
      end
    endcase
    return value;
  endfunction

  task automatic random_estimate(input int samples, input int kind, input int spacing, input string where);
    sample_t values [8];
    logic [3:0] bands;
    pulse_start();
    sum_i = 0;
    sum_q = 0;
    bands = {pair_elem_en[7] | pair_elem_en[6], pair_elem_en[5] | pair_elem_en[4], pair_elem_en[3] | pair_elem_en[2], pair_elem_en[1] | pair_elem_en[0]};
    repeat ($urandom_range(1, 5)) @(negedge clk);
    for (int n = 0; n < samples; n++) begin
      for (int e = 0; e < 8; e++) begin
        values[e] = random_sample(kind);
      end
      // a band whose elements are all off has its clock gated and sends
      // nothing, but a stray pulse must be ignored too
      send_sample(values, ($urandom_range(0, 3) == 0) ? 4'hf : bands);
      repeat (spacing + $urandom_range(0, 4)) @(negedge clk);
    end
    finish_and_check($urandom_range(0, 3), where);
  endtask

  // directed sums: element e of one sample carries A = (a, q), B = (b, 0)
  task automatic directed(input longint terms [8][3], input string where);
    sample_t values [8];
    pulse_start();
    sum_i = 0;
    sum_q = 0;
    for (int e = 0; e < 8; e++) begin
      values[e].ai = 16'(terms[e][0]);
      values[e].aq = 16'(terms[e][1]);
      values[e].bi = 16'(terms[e][2]);
      values[e].bq = 16'd0;
    end
    repeat (3) @(negedge clk);
    send_sample(values, 4'hf);
    finish_and_check(0, where);
  endtask

  task automatic rotate(input int count, input bit extreme);
    logic [15:0] bi [$];
    logic [15:0] bq [$];
    longint want_i;
    longint want_q;
    int sent;
    int seen;
    sent = 0;
    seen = 0;
    for (int t = 0; (seen < count) && (t < 20 * count + 50); t++) begin
      // the multiplier takes a request every other cycle
      if ((sent < count) && !rot_valid && ($urandom_range(0, 2) != 0)) begin
        rot_valid = 1'b1;
        rot_bi = extreme ? (($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7fff) : 16'($urandom());
        rot_bq = extreme ? (($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7fff) : 16'($urandom());
        bi.push_back(rot_bi);
        bq.push_back(rot_bq);
        sent++;
      end else begin
        rot_valid = 1'b0;
      end
      @(negedge clk);
      if (rot_out_valid) begin
        want_i = (sx(bi[0]) * sx(rc) - sx(bq[0]) * sx(rs)) >>> 14;
        want_q = (sx(bi[0]) * sx(rs) + sx(bq[0]) * sx(rc)) >>> 14;
        if ((longint'(signed'(rot_bri)) != want_i) || (longint'(signed'(rot_brq)) != want_q)) begin
          fail($sformatf("rotation of %0d %0d by %0d %0d gave %0d %0d, expected %0d %0d", sx(bi[0]), sx(bq[0]),
                         signed'(rc), signed'(rs), signed'(rot_bri), signed'(rot_brq), want_i, want_q));
        end
        void'(bi.pop_front());
        void'(bq.pop_front());
        seen++;
        rotations++;
      end
    end
    rot_valid <= 1'b0;
    if (seen != count) begin
      fail("rotations lost");
    end
  endtask

  longint terms [8][3];

  initial begin
    print_results = $test$plusargs("print");
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    // a cross product with nothing in it
    pulse_start();
    sum_i = 0;
    sum_q = 0;
    finish_and_check(2, "empty");

    // stray cross products outside an estimate are ignored
    begin
      sample_t values [8];
      for (int e = 0; e < 8; e++) begin
        values[e] = random_sample(3);
      end
      send_sample(values, 4'hf);
      repeat (20) @(negedge clk);
    end
    pulse_start();
    sum_i = 0;
    sum_q = 0;
    finish_and_check(1, "stray products");

    // weak products, scaled up
    terms = '{default: '{default: 0}};
    terms[0] = '{1, 0, 1};
    directed(terms, "C = 1");
    terms[0] = '{-1, 0, 1};
    directed(terms, "C = -1");
    terms[0] = '{0, 1, 1};
    directed(terms, "C = j");
    terms[0] = '{0, -1, 1};
    directed(terms, "C = -j");
    terms[0] = '{3, -5, 1};
    directed(terms, "C = 3 - 5j");
    terms[0] = '{32767, 0, 64};
    terms[1] = '{63, 0, 1};
    directed(terms, "CI = 2^21 - 1");
    terms[1] = '{0, 0, 0};
    terms[0] = '{-32768, 0, -64};
    directed(terms, "CI = 2^21");
    terms[0] = '{-32768, 0, 64};
    directed(terms, "CI = -2^21");
    terms[1] = '{-1, 0, 1};
    directed(terms, "CI = -2^21 - 1");
    terms[1] = '{0, 0, 0};
    terms[0] = '{-1, 32767, 64};
    directed(terms, "CQ near 2^21");

    // normalisation edges
    terms = '{default: '{default: 0}};
    terms[0] = '{32767, 0, 128};
    terms[1] = '{127, 0, 1};
    directed(terms, "CI = 2^22 - 1");
    terms[1] = '{128, 0, 1};
    directed(terms, "CI = 2^22");
    terms = '{default: '{default: 0}};
    terms[0] = '{-32768, 0, 128};
    directed(terms, "CI = -2^22");
    terms[5] = '{-1, 0, 1};
    directed(terms, "CI = -2^22 - 1");
    terms = '{default: '{default: 0}};
    terms[3] = '{0, 5, 1};
    directed(terms, "CI = 0, CQ > 0");
    terms[3] = '{0, -5, 1};
    directed(terms, "CI = 0, CQ < 0");
    terms[3] = '{-7, 0, 1};
    directed(terms, "CI < 0, CQ = 0");
    terms[3] = '{-7, -1, 1};
    directed(terms, "CI < 0, CQ < 0");
    terms[3] = '{-32768, 0, -32768};
    terms[6] = '{-32768, 0, -32768};
    directed(terms, "CI = 2^31");

    // full scale over a whole gate of eight elements: CI = 2^42
    random_estimate(256, 0, 18, "full scale gate");
    rotate(40, 1'b1);

    // random estimates
    for (int n = 0; n < 300; n++) begin
      pair_elem_en <= ($urandom_range(0, 3) == 0) ? 8'hff : 8'($urandom_range(1, 255));
      @(negedge clk);
      random_estimate($urandom_range(1, 6), (n % 5 == 0) ? 1 : (n % 7 == 0) ? 2 : 3, 18, $sformatf("random %0d", n));
      if (n % 20 == 0) begin
        rotate(30, n % 40 == 0);
      end
    end

    // half aperture over a whole gate at the real sample spacing
    pair_elem_en <= 8'h0f;
    @(negedge clk);
    random_estimate(256, 3, 34, "half aperture gate");
    rotate(60, 1'b0);

    // an aborted estimate neither finishes nor changes the results
    begin
      logic [15:0] old_rc;
      logic [15:0] old_phase;
      old_rc = rc;
      old_phase = phase;
      for (int where = 0; where < 3; where++) begin
        sample_t values [8];
        pulse_start();
        for (int e = 0; e < 8; e++) begin
          values[e] = random_sample(3);
        end
        send_sample(values, 4'hf);
        if (where > 0) begin
          repeat (where * 12) @(negedge clk);
          est_finish <= 1'b1;
          @(negedge clk);
          est_finish <= 1'b0;
        end
        repeat (3) @(negedge clk);
        est_abort <= 1'b1;
        @(negedge clk);
        est_abort <= 1'b0;
        for (int t = 0; t < 150; t++) begin
          @(negedge clk);
          if (est_done) begin
            fail("est_done after est_abort");
          end
        end
        if ((rc != old_rc) || (phase != old_phase)) begin
          fail("results changed by an aborted estimate");
        end
      end
    end
    pair_elem_en <= 8'hff;
    @(negedge clk);
    random_estimate(4, 3, 18, "after aborts");

    $display("phase_estimator_tb: %0d estimates, %0d rotations, est_finish to est_done at most %0d cycles",
             estimates, rotations, worst_latency);
    if (worst_latency > 80) begin
      fail("estimate too slow");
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
