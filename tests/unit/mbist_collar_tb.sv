`timescale 1ns/1ps
module mbist_collar_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;

  // functional ports, one per wrapper: 0 history, 1 line buffer, 2 reference
  logic [2:0]  ce = '0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata [3];

  // MBIST bus
  logic [2:0]  bist_sel = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_wbg = 1'b0;
  logic        bist_ebg = 1'b0;
  logic        bist_clear = 1'b0;
  logic [2:0]  fail;

  int          errors = 0;
  int          cycle = 0;
  int          reads = 0;

  localparam int DEPTH [3] = '{64, 512, 256};
  localparam int WIDTH [3] = '{64, 64, 16};

  logic [15:0] rdata_ref;

  sram_64x64 u_hist (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .ce         (ce[0]),
    .we         (we),
    .addr       (addr[5:0]),
    .wdata      (wdata),
    .rdata      (rdata[0]),
    .bist_sel   (bist_sel[0]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[5:0]),
    .bist_wbg   (bist_wbg),
    .bist_ebg   (bist_ebg),
    .bist_clear (bist_clear),
    .mbist_fail (fail[0])
  );

  sram_512x64 u_line (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .ce         (ce[1]),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata[1]),
    .bist_sel   (bist_sel[1]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_wbg   (bist_wbg),
    .bist_ebg   (bist_ebg),
    .bist_clear (bist_clear),
    .mbist_fail (fail[1])
  );

  sram_256x16 u_ref (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .ce         (ce[2]),
    .we         (we),
    .addr       (addr[7:0]),
    .wdata      (wdata[15:0]),
    .rdata      (rdata_ref),
    .bist_sel   (bist_sel[2]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr[7:0]),
    .bist_wbg   (bist_wbg),
    .bist_ebg   (bist_ebg),
    .bist_clear (bist_clear),
    .mbist_fail (fail[2])
  );

  assign rdata[2] = {48'd0, rdata_ref};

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

  // no SRAM enable without an access, none at all in test_mode
  always @(posedge clk) begin
    if (u_hist.u_sram.A_MEN !== (ce[0] & ~test_mode) || u_line.u_sram.A_MEN !== (ce[1] & ~test_mode)
        || u_ref.u_sram.A_MEN !== (ce[2] & ~test_mode)) begin
      report_error("A_MEN differs from ce");
    end
    if (test_mode && (u_hist.u_sram.A_BIST_MEN || u_line.u_sram.A_BIST_MEN || u_ref.u_sram.A_BIST_MEN)) begin
      report_error("A_BIST_MEN high in test_mode");
    end
  end

  // ------------------------------------------------------------------
  // functional port: registers drive ce, we, addr and wdata; data two edges later

  logic [63:0] shadow [3][512];

  task automatic port_write(input int s, input int a, input logic [63:0] d);
    @(negedge clk);
    ce[s] = 1'b1;
    we = 1'b1;
    addr = 9'(a);
    wdata = d;
    @(negedge clk);
    ce[s] = 1'b0;
    we = 1'b0;
    wdata = ~d;
    if (!test_mode) begin
      shadow[s][a] = d & ((WIDTH[s] == 64) ? '1 : 64'hffff);
    end
  endtask

  task automatic port_read(input int s, input int a);
    logic [63:0] previous;
    @(negedge clk);
    ce[s] = 1'b1;
    we = 1'b0;
    addr = 9'(a);
    previous = rdata[s];
    @(negedge clk);
    ce[s] = 1'b0;
    addr = 9'($urandom);
    if (rdata[s] !== previous) begin
      report_error("read data changed at the SRAM edge");
    end
    @(negedge clk);
    if (rdata[s] !== shadow[s][a]) begin
      report_error($sformatf("SRAM %0d address %0d read %h, expected %h", s, a, rdata[s], shadow[s][a]));
    end
    reads++;
  endtask

  // ------------------------------------------------------------------
  // MBIST bus driven as the engine does, from registers

  task automatic bist_op(input bit write, input bit read, input int a, input bit background);
    @(negedge clk);
    bist_men = 1'b1;
    bist_wen = write;
    bist_ren = read;
    bist_addr = 9'(a);
    bist_wbg = background;
    bist_ebg = background;
  endtask

  task automatic bist_idle(input int cycles);
    @(negedge clk);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  task automatic march(input int s);
    int n;
    n = DEPTH[s];
    bist_idle(2);
    @(negedge clk);
    bist_sel[s] = 1'b1;
    bist_idle(3);
    for (int a = 0; a < n; a++) bist_op(1'b1, 1'b0, a, 1'b0);
    for (int a = 0; a < n; a++) begin
      bist_op(1'b0, 1'b1, a, 1'b0);
      bist_op(1'b1, 1'b0, a, 1'b1);
    end
    for (int a = 0; a < n; a++) begin
      bist_op(1'b0, 1'b1, a, 1'b1);
      bist_op(1'b1, 1'b0, a, 1'b0);
    end
    for (int a = n - 1; a >= 0; a--) begin
      bist_op(1'b0, 1'b1, a, 1'b0);
      bist_op(1'b1, 1'b0, a, 1'b1);
    end
    for (int a = n - 1; a >= 0; a--) begin
      bist_op(1'b0, 1'b1, a, 1'b1);
      bist_op(1'b1, 1'b0, a, 1'b0);
    end
    for (int a = 0; a < n; a++) bist_op(1'b0, 1'b1, a, 1'b0);
    bist_idle(3);
    @(negedge clk);
    bist_sel[s] = 1'b0;
    bist_idle(3);
  endtask

  // ------------------------------------------------------------------

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // functional port
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 200; k++) begin
        int a;
        a = $urandom_range(0, DEPTH[s] - 1);
        port_write(s, a, {$urandom, $urandom});
        if ($urandom_range(0, 1) == 0) begin
          port_read(s, a);
        end
        port_read(s, $urandom_range(0, DEPTH[s] - 1) & (k < 20 ? 0 : 511));
      end
    end

    // scan mode never writes the arrays
    test_mode = 1'b1;
    for (int s = 0; s < 3; s++) begin
      port_write(s, 0, {$urandom, $urandom});
    end
    test_mode = 1'b0;
    for (int s = 0; s < 3; s++) begin
      port_read(s, 0);
    end

    // March C- passes on every SRAM, one at a time
    for (int s = 0; s < 3; s++) begin
      march(s);
      if (fail !== 3'b000) begin
        report_error($sformatf("fail flags %b after March C- of SRAM %0d", fail, s));
      end
    end

    // a flipped bit is caught exactly four edges after the read is put on the bus
    for (int s = 0; s < 3; s++) begin
      int read_cycle;
      @(negedge clk);
      bist_sel[s] = 1'b1;
      bist_idle(3);
      bist_op(1'b1, 1'b0, 5, 1'b1);
      bist_idle(2);
      if (s == 0) begin
        u_hist.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[5][7] = 1'b0;
      end else if (s == 1) begin
        u_line.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[5][63] = 1'b0;
      end else begin
        u_ref.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[5][0] = 1'b0;
      end
      bist_op(1'b0, 1'b1, 5, 1'b1);
      read_cycle = cycle;
      bist_idle(1);
      @(negedge clk);
      while (!fail[s] && cycle < read_cycle + 10) @(negedge clk);
      if (cycle - read_cycle != 4) begin
        report_error($sformatf("SRAM %0d fail flag %0d cycles after the read command, expected 4", s, cycle - read_cycle));
      end
      bist_idle(5);
      if (!fail[s]) begin
        report_error("fail flag is not sticky");
      end
      @(negedge clk);
      bist_clear = 1'b1;
      @(negedge clk);
      bist_clear = 1'b0;
      if (!fail[s]) begin
        report_error("fail flag cleared one edge after bist_clear");
      end
      @(negedge clk);
      if (fail[s]) begin
        report_error("fail flag not cleared two edges after bist_clear");
      end
      @(negedge clk);
      bist_sel[s] = 1'b0;
      bist_idle(3);
    end

    // the functional port works again after MBIST
    for (int s = 0; s < 3; s++) begin
      port_write(s, 3, {$urandom, $urandom});
      port_read(s, 3);
    end

    $display("mbist_collar_tb: %0d functional reads, %0d errors", reads, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
