`timescale 1ns / 1ps

module mbist_engine_tb;

  logic       clk;
  logic       rst_n;
  logic       cmd_mbist_start;
  logic       ctrl_mbist_en;
  logic       ctrl_core_rst;
  logic [2:0] seq_state;
  logic       stream_busy;
  logic [8:0] sram_fail;
  logic [8:0] bist_sel;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_wbg;
  logic       bist_ebg;
  logic       bist_clear;
  logic [8:0] mbist_clk_req;
  logic       mbist_busy;
  logic       mbist_done;
  logic [8:0] mbist_fail;

  logic       core_clk;
  logic       mbist_clk;
  logic [3:0] band_clk;
  logic       ref_clk;

  assign clk = core_clk;

  // the collars sit in the datapath reset, which CORE_RST holds
  logic       rst_dp_n;

  assign rst_dp_n = rst_n && !ctrl_core_rst;

  root_gate u_cg_mbist (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .en_next (ctrl_mbist_en | mbist_busy),
    .scan_en (1'b0),
    .gclk    (mbist_clk)
  );

  mbist_engine dut (
    .clk (mbist_clk),
    .*
  );

  // the nine SRAMs behind their clock gates, functional ports idle
  for (genvar k = 0; k < 4; k++) begin : g_band
    root_gate u_cg_band (
      .clk     (core_clk),
      .rst_n   (rst_n),
      .en_next (mbist_clk_req[k] | mbist_clk_req[k+5]),
      .scan_en (1'b0),
      .gclk    (band_clk[k])
    );

    sram_64x64 u_hist (
      .clk        (band_clk[k]),
      .rst_n      (rst_dp_n),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (6'd0),
      .wdata      (64'd0),
      .rdata      (),
      .bist_sel   (bist_sel[k]),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr[5:0]),
      .bist_wbg   (bist_wbg),
      .bist_ebg   (bist_ebg),
      .bist_clear (bist_clear),
      .mbist_fail (sram_fail[k])
    );

    sram_512x64 u_line (
      .clk        (band_clk[k]),
      .rst_n      (rst_dp_n),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (9'd0),
      .wdata      (64'd0),
      .rdata      (),
      .bist_sel   (bist_sel[k+5]),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_wbg   (bist_wbg),
      .bist_ebg   (bist_ebg),
      .bist_clear (bist_clear),
      .mbist_fail (sram_fail[k+5])
    );
  end

  root_gate u_cg_ref (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .en_next (mbist_clk_req[4]),
    .scan_en (1'b0),
    .gclk    (ref_clk)
  );

  sram_256x16 u_ref (
    .clk        (ref_clk),
    .rst_n      (rst_dp_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .ce         (1'b0),
    .we         (1'b0),
    .addr       (8'd0),
    .wdata      (16'd0),
    .rdata      (),
    .bist_sel   (bist_sel[4]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[7:0]),
    .bist_wbg   (bist_wbg),
    .bist_ebg   (bist_ebg),
    .bist_clear (bist_clear),
    .mbist_fail (sram_fail[4])
  );

  initial core_clk = 1'b0;
  always #4.3475 core_clk = !core_clk;

  int errors = 0;

  // expected march of one SRAM: op code 0 w0, 1 w1, 2 r0, 3 r1
  int exp_op[$];
  int exp_addr[$];

  task automatic build_march(input int words);
    exp_op.delete();
    exp_addr.delete();
    for (int a = 0; a < words; a++) begin
      exp_op.push_back(0);
      exp_addr.push_back(a);
    end
    for (int a = 0; a < words; a++) begin
      exp_op.push_back(2);
      exp_addr.push_back(a);
      exp_op.push_back(1);
      exp_addr.push_back(a);
    end
    for (int a = 0; a < words; a++) begin
      exp_op.push_back(3);
      exp_addr.push_back(a);
      exp_op.push_back(0);
      exp_addr.push_back(a);
    end
    for (int a = words - 1; a >= 0; a--) begin
      exp_op.push_back(2);
      exp_addr.push_back(a);
      exp_op.push_back(1);
      exp_addr.push_back(a);
    end
    for (int a = words - 1; a >= 0; a--) begin
      exp_op.push_back(3);
      exp_addr.push_back(a);
      exp_op.push_back(0);
      exp_addr.push_back(a);
    end
    for (int a = 0; a < words; a++) begin
      exp_op.push_back(2);
      exp_addr.push_back(a);
    end
  endtask

  function automatic int words_of(input int sram);
    if (sram < 4) begin
      return 64;
    end else if (sram == 4) begin
      return 256;
    end
    return 512;
  endfunction

  // bus monitor: march order, A_BIST_EN spacing and clock requests
  int          current = -1;
  int          index = 0;
  int          since_access = 100;
  int          since_sel_change = 100;
  logic [8:0]  sel_prev = '0;
  logic [8:0]  req_prev = '0;
  int          srams_done = 0;
  int          accesses = 0;
  bit          cutting = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (bist_sel != sel_prev) begin
        if (since_access < 2 && !cutting) begin
          $display("ERROR %0t: bist_sel changed %0d cycles after an access", $time, since_access);
          errors++;
        end
        since_sel_change = 0;
        if (bist_sel != 0) begin
          if ($countones(bist_sel) != 1) begin
            $display("ERROR %0t: bist_sel not one-hot: %b", $time, bist_sel);
            errors++;
          end
          current = $clog2(bist_sel);
          if (current != srams_done) begin
            $display("ERROR %0t: SRAM %0d selected, expected %0d", $time, current, srams_done);
            errors++;
          end
          build_march(words_of(current));
          index = 0;
        end else begin
          if (index != exp_op.size() && !cutting) begin
            $display("ERROR %0t: SRAM %0d released after %0d of %0d accesses", $time, current, index, exp_op.size());
            errors++;
          end
          srams_done++;
        end
      end else begin
        since_sel_change++;
      end

      if (bist_men) begin
        int op;
        accesses++;
        if (since_sel_change < 2) begin
          $display("ERROR %0t: access %0d cycles after bist_sel changed", $time, since_sel_change);
          errors++;
        end
        if (bist_sel == 0) begin
          $display("ERROR %0t: access with no SRAM selected", $time);
          errors++;
        end
        if (bist_wen == bist_ren) begin
          $display("ERROR %0t: enable without exactly one of write and read", $time);
          errors++;
        end
        if (!req_prev[current] || !mbist_clk_req[current]) begin
          $display("ERROR %0t: access to SRAM %0d without its clock request", $time, current);
          errors++;
        end
        op = bist_wen ? (bist_wbg ? 1 : 0) : (bist_ebg ? 3 : 2);
        if (index >= exp_op.size()) begin
          $display("ERROR %0t: extra access", $time);
          errors++;
        end else if (op != exp_op[index] || int'(bist_addr) != exp_addr[index]) begin
          $display("ERROR %0t: SRAM %0d access %0d is op %0d at %0d, expected op %0d at %0d", $time, current, index,
                   op, bist_addr, exp_op[index], exp_addr[index]);
          errors++;
        end
        index++;
        since_access = 0;
      end else begin
        since_access++;
      end

      if (((bist_sel | ({9{bist_clear}} & dut.current)) & ~req_prev) != 9'd0) begin
        $display("ERROR %0t: bus active without a clock request one cycle ahead", $time);
        errors++;
      end
      if ($countones(mbist_clk_req) > 1) begin
        $display("ERROR %0t: more than one SRAM clock requested", $time);
        errors++;
      end
    end
    sel_prev <= bist_sel;
    req_prev <= mbist_clk_req;
  end

  task automatic run_test(input logic [8:0] faults, input int max_us);
    realtime start;
    srams_done = 0;
    accesses = 0;
    @(posedge clk);
    cmd_mbist_start <= 1'b1;
    @(posedge clk);
    cmd_mbist_start <= 1'b0;
    @(posedge clk);
    if (!mbist_busy || mbist_done) begin
      $display("ERROR %0t: busy %b done %b after start", $time, mbist_busy, mbist_done);
      errors++;
    end
    start = $realtime;
    wait (mbist_done);
    $display("run took %0.1f us, %0d accesses", ($realtime - start) / 1000.0, accesses);
    if (($realtime - start) > max_us * 1000.0) begin
      $display("ERROR: MBIST took longer than %0d us", max_us);
      errors++;
    end
    if (mbist_fail != faults) begin
      $display("ERROR: flags %b, expected %b", mbist_fail, faults);
      errors++;
    end
    if (srams_done != 9) begin
      $display("ERROR: %0d SRAMs tested", srams_done);
      errors++;
    end
    if (mbist_busy || mbist_clk_req != 0) begin
      $display("ERROR: busy or clock request after done");
      errors++;
    end

    // the result holds until the next start
    repeat (10) @(posedge clk);
    if (!mbist_done || mbist_busy || (mbist_fail != faults)) begin
      $display("ERROR: 10 cycles after done: busy %b done %b flags %b, expected flags %b", mbist_busy, mbist_done,
               mbist_fail, faults);
      errors++;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    cmd_mbist_start = 1'b0;
    ctrl_mbist_en = 1'b0;
    ctrl_core_rst = 1'b0;
    seq_state = 3'd1;
    stream_busy = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // start without the enable is ignored
    cmd_mbist_start <= 1'b1;
    @(posedge clk);
    cmd_mbist_start <= 1'b0;
    repeat (3) @(posedge clk);
    if (mbist_busy) begin
      $display("ERROR: started without ctrl_mbist_en");
      errors++;
    end

    // start waits for the sequencer and the stream
    ctrl_mbist_en <= 1'b1;
    stream_busy <= 1'b1;
    fork
      run_test(9'h000, 300);
      begin
        repeat (50) @(posedge clk);
        if (bist_sel != 0 || mbist_clk_req != 0) begin
          $display("ERROR: MBIST ran while the sequencer was busy");
          errors++;
        end
        seq_state <= 3'd0;
        repeat (20) @(posedge clk);
        if (mbist_clk_req != 0) begin
          $display("ERROR: MBIST ran while a frame streamed");
          errors++;
        end
        stream_busy <= 1'b0;
      end
    join

    // stuck bits on the read data of three SRAMs, then flags cleared by the next start
    force g_band[1].u_line.dout[5] = 1'b0;
    force g_band[0].u_hist.dout[63] = 1'b1;
    force u_ref.dout[0] = 1'b1;
    run_test(9'h051, 300);
    release g_band[1].u_line.dout[5];
    release g_band[0].u_hist.dout[63];
    release u_ref.dout[0];
    force g_band[3].u_hist.dout[17] = 1'b0;
    run_test(9'h008, 300);
    release g_band[3].u_hist.dout[17];

    // a start that waits for a stream lapses when the enable is cleared
    seq_state <= 3'd0;
    stream_busy <= 1'b1;
    accesses = 0;
    @(posedge clk);
    cmd_mbist_start <= 1'b1;
    @(posedge clk);
    cmd_mbist_start <= 1'b0;
    repeat (100) @(posedge clk);
    if (!mbist_busy || mbist_done || (mbist_fail != 9'd0)) begin
      $display("ERROR: waiting start shows busy %b done %b flags %b", mbist_busy, mbist_done, mbist_fail);
      errors++;
    end
    // cleared between edges, so that the gated engine clock cannot see it early
    @(negedge clk);
    ctrl_mbist_en <= 1'b0;
    begin
      int cycles;
      cycles = 0;
      do begin
        @(negedge clk);
        cycles++;
      end while (mbist_busy && (cycles < 20));
      $display("lapse: busy %b done %b flags %b %0d cycles after the enable was cleared, %0d accesses",
               mbist_busy, mbist_done, mbist_fail, cycles, accesses);
      if (mbist_busy || mbist_done || (mbist_fail != 9'd0) || (cycles > 1)) begin
        $display("ERROR: lapsed start leaves busy %b done %b flags %b after %0d cycles", mbist_busy, mbist_done, mbist_fail,
                 cycles);
        errors++;
      end
    end
    if ((accesses != 0) || (bist_sel != 9'd0) || (mbist_clk_req != 9'd0)) begin
      $display("ERROR: lapsed start touched an SRAM (%0d accesses, sel %b, clock request %b)", accesses, bist_sel,
               mbist_clk_req);
      errors++;
    end

    // it does not resume when the enable returns, and a new start runs
    ctrl_mbist_en <= 1'b1;
    stream_busy <= 1'b0;
    repeat (50) @(posedge clk);
    if (mbist_busy || mbist_done || (accesses != 0)) begin
      $display("ERROR: lapsed start resumed");
      errors++;
    end
    run_test(9'h000, 300);

    // once the test has begun, clearing the enable does not stop it
    fork
      run_test(9'h000, 300);
      begin
        wait (bist_men);
        ctrl_mbist_en <= 1'b0;
      end
    join

    // withdrawing the enable cancels a start waiting for the sequencer
    ctrl_mbist_en <= 1'b1;
    repeat (2) @(posedge clk);
    seq_state <= 3'd3;
    @(posedge clk);
    cmd_mbist_start <= 1'b1;
    @(posedge clk);
    cmd_mbist_start <= 1'b0;
    repeat (3) @(posedge clk);
    ctrl_mbist_en <= 1'b0;
    repeat (3) @(posedge clk);
    if (mbist_busy || mbist_done) begin
      $display("ERROR: waiting start not cancelled");
      errors++;
    end

    // CORE_RST ends a running test at once, a start under it is ignored, and
    // the next test runs whole
    ctrl_mbist_en <= 1'b1;
    seq_state <= 3'd0;
    stream_busy <= 1'b0;
    srams_done = 0;
    accesses = 0;
    @(posedge clk);
    cmd_mbist_start <= 1'b1;
    @(posedge clk);
    cmd_mbist_start <= 1'b0;
    wait (accesses == 700);
    cutting = 1'b1;
    @(negedge clk);
    ctrl_core_rst = 1'b1;
    repeat (2) @(negedge clk);
    if (mbist_busy || mbist_done || (mbist_fail != 9'd0) || (bist_sel != 9'd0) || bist_men || bist_wen || bist_ren
        || bist_clear || (mbist_clk_req != 9'd0)) begin
      $display("ERROR: CORE_RST in a test leaves busy %b done %b flags %b sel %b men %b wen %b ren %b clear %b clock request %b",
               mbist_busy, mbist_done, mbist_fail, bist_sel, bist_men, bist_wen, bist_ren, bist_clear, mbist_clk_req);
      errors++;
    end
    cutting = 1'b0;
    @(posedge clk);
    cmd_mbist_start <= 1'b1;
    @(posedge clk);
    cmd_mbist_start <= 1'b0;
    repeat (20) @(posedge clk);
    if (mbist_busy || (bist_sel != 9'd0)) begin
      $display("ERROR: MBIST_START taken while CORE_RST is set");
      errors++;
    end
    @(negedge clk);
    ctrl_core_rst = 1'b0;
    repeat (50) @(posedge clk);
    if (mbist_busy || mbist_done || (bist_sel != 9'd0) || bist_clear) begin
      $display("ERROR: test resumed after CORE_RST (busy %b done %b sel %b clear %b)", mbist_busy, mbist_done, bist_sel,
               bist_clear);
      errors++;
    end
    run_test(9'h000, 300);

    // CORE_RST also ends a start that waits for the sequencer
    seq_state <= 3'd3;
    accesses = 0;
    @(posedge clk);
    cmd_mbist_start <= 1'b1;
    @(posedge clk);
    cmd_mbist_start <= 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    ctrl_core_rst = 1'b1;
    repeat (2) @(negedge clk);
    if (mbist_busy || mbist_done) begin
      $display("ERROR: CORE_RST leaves a waiting start busy %b done %b", mbist_busy, mbist_done);
      errors++;
    end
    @(negedge clk);
    ctrl_core_rst = 1'b0;
    seq_state <= 3'd0;
    repeat (50) @(posedge clk);
    if (mbist_busy || (accesses != 0)) begin
      $display("ERROR: waiting start resumed after CORE_RST");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS mbist_engine_tb");
    end else begin
      $display("FAIL mbist_engine_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL mbist_engine_tb: watchdog");
    $finish;
  end

endmodule
