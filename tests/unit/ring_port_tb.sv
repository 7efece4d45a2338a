`timescale 1ns/1ps

// three parts in a chain, each with its ring port, register file and reset control
module ring_port_tb;

  localparam int PARTS = 3;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic host_din = 1'b0;
  logic [PARTS:0] chain;

  always #4.3475 core_clk = ~core_clk;
  always #10 adc_clk = ~adc_clk;
  always #25 ring_clk = ~ring_clk;

  assign chain[0] = host_din;

  // core-side stimulus, common to every part
  logic [2:0]  seq_state = 3'd0;
  logic        next_code = 1'b0;
  logic        streaming = 1'b0;
  logic        fire_drop = 1'b0;
  logic        pair_drop = 1'b0;
  logic        frame_sent = 1'b0;
  logic        est_done = 1'b0;
  logic [15:0] phase = '0;
  logic        mbist_busy = 1'b0;
  logic        mbist_done = 1'b0;
  logic [8:0]  mbist_fail = '0;
  int          coef_delay = 0;

  // per-part observations
  logic [PARTS-1:0] cmd_restart;
  logic [PARTS-1:0] cmd_clear;
  logic [PARTS-1:0] cmd_mbist_start;
  logic [PARTS-1:0] rst_ctrl_n;
  logic [PARTS-1:0] rst_dp_n;
  logic [PARTS-1:0] rst_fifo_n;
  logic [PARTS-1:0] rst_cap_n;
  logic [PARTS-1:0] rst_ring_n;
  logic [PARTS-1:0] rst_fwd_n;
  logic [7:0]       elem_en [PARTS];
  logic [8:0]       gate_delay [PARTS];
  logic [31:0]      nco_freq [PARTS];
  logic [3:0]       shift [PARTS];
  logic [2:0]       ref_a [PARTS];
  logic [2:0]       ref_b [PARTS];
  logic [PARTS-1:0] mbist_en;
  int               coef_accesses [PARTS];

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic        ring_req;
    logic        ring_we;
    logic [7:0]  ring_addr;
    logic [31:0] ring_wdata;
    logic        reg_ack;
    logic        reg_ok;
    logic [31:0] reg_rdata;
    logic        coef_lock;
    logic        ring_rst_req;
    logic        ctrl_core_rst;
    logic        ctrl_cap_rst;
    logic        coef_req;
    logic        coef_we;
    logic [7:0]  coef_addr;
    logic [15:0] coef_wdata;
    logic        coef_ack = 1'b0;
    logic [15:0] coef_rdata = '0;
    logic [15:0] memory [256];
    int          waited = 0;

    reset_control u_resets (
      .core_clk      (core_clk),
      .adc_clk       (adc_clk),
      .ring_clk      (ring_clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .ctrl_core_rst (ctrl_core_rst),
      .ctrl_cap_rst  (ctrl_cap_rst),
      .ring_rst_req  (ring_rst_req),
      .rst_ctrl_n    (rst_ctrl_n[p]),
      .rst_dp_n      (rst_dp_n[p]),
      .rst_fifo_n    (rst_fifo_n[p]),
      .rst_cap_n     (rst_cap_n[p]),
      .rst_ring_n    (rst_ring_n[p]),
      .rst_fwd_n     (rst_fwd_n[p])
    );

    ring_port u_ring (
      .ring_clk     (ring_clk),
      .rst_ring_n   (rst_ring_n[p]),
      .rst_fwd_n    (rst_fwd_n[p]),
      .scan_en      (1'b0),
      .ring_din     (chain[p]),
      .reg_ack      (reg_ack),
      .reg_ok       (reg_ok),
      .reg_rdata    (reg_rdata),
      .coef_lock    (coef_lock),
      .ring_dout    (chain[p+1]),
      .ring_req     (ring_req),
      .ring_we      (ring_we),
      .ring_addr    (ring_addr),
      .ring_wdata   (ring_wdata),
      .ring_rst_req (ring_rst_req)
    );

    reg_file #(
      .LANES (8)
    ) u_regs (
      .core_clk        (core_clk),
      .rst_ctrl_n      (rst_ctrl_n[p]),
      .scan_en         (1'b0),
      .ring_req        (ring_req),
      .ring_we         (ring_we),
      .ring_addr       (ring_addr),
      .ring_wdata      (ring_wdata),
      .reg_ack         (reg_ack),
      .reg_ok          (reg_ok),
      .reg_rdata       (reg_rdata),
      .coef_lock       (coef_lock),
      .ctrl_elem_en    (elem_en[p]),
      .ctrl_core_rst   (ctrl_core_rst),
      .ctrl_cap_rst    (ctrl_cap_rst),
      .ctrl_mbist_en   (mbist_en[p]),
      .gate_delay      (gate_delay[p]),
      .nco_freq        (nco_freq[p]),
      .ref_a           (ref_a[p]),
      .ref_b           (ref_b[p]),
      .shift           (shift[p]),
      .cmd_restart     (cmd_restart[p]),
      .cmd_clear       (cmd_clear[p]),
      .cmd_mbist_start (cmd_mbist_start[p]),
      .coef_req        (coef_req),
      .coef_we         (coef_we),
      .coef_addr       (coef_addr),
      .coef_wdata      (coef_wdata),
      .coef_ack        (coef_ack),
      .coef_rdata      (coef_rdata),
      .seq_state       (seq_state),
      .next_code       (next_code),
      .streaming       (streaming),
      .fire_drop       (fire_drop),
      .pair_drop       (pair_drop),
      .frame_sent      (frame_sent),
      .est_done        (est_done),
      .phase           (phase),
      .mbist_busy      (mbist_busy),
      .mbist_done      (mbist_done),
      .mbist_fail      (mbist_fail)
    );

    // reference store stand-in: answers a level request after coef_delay cycles
    initial begin
      for (int a = 0; a < 256; a++) memory[a] = 16'(a * 7 + p);
      coef_accesses[p] = 0;
    end

    always @(posedge core_clk) begin
      coef_ack <= 1'b0;
      if (coef_req && !coef_ack) begin
        if (waited >= coef_delay) begin
          coef_ack <= 1'b1;
          coef_rdata <= memory[coef_addr];
          if (coef_we) memory[coef_addr] <= coef_wdata;
          waited = 0;
          coef_accesses[p]++;
        end else begin
          waited++;
        end
      end
    end
  end

  // host side of the ring
  logic returned [$];
  logic recording = 1'b0;
  int errors = 0;

  always @(posedge ring_clk) begin
    if (recording) returned.push_back(chain[PARTS]);
  end

  task automatic zeros(input int n);
    repeat (n) begin
      @(negedge ring_clk);
      host_din = 1'b0;
    end
  endtask

  task automatic ones(input int n);
    repeat (n) begin
      @(negedge ring_clk);
      host_din = 1'b1;
    end
  endtask

  function automatic logic [61:0] make_frame(int pos, bit wr, logic [7:0] addr, logic [31:0] data);
    logic [61:0] f;
    f = '0;
    f[0] = 1'b1;
    f[3:1] = pos[2:0];
    f[4] = wr;
    f[12:5] = addr;
    f[60:29] = data;
    return f;
  endfunction

  // sends one frame with a 16-zero gap after it and returns what left the chain
  task automatic exchange(input logic [61:0] sent, output logic [61:0] got, output bit seen);
    int start;
    returned.delete();
    recording = 1'b1;
    for (int k = 0; k < 62; k++) begin
      @(negedge ring_clk);
      host_din = sent[k];
    end
    zeros(16 + PARTS + 2);
    recording = 1'b0;
    start = -1;
    for (int k = 0; k < returned.size(); k++) begin
      if (start < 0 && returned[k] === 1'b1) start = k;
    end
    seen = (start >= 0) && (start + 62 <= returned.size());
    got = '0;
    if (seen) begin
      for (int k = 0; k < 62; k++) got[k] = returned[start + k];
    end
  endtask

  task automatic access(input int pos, input bit wr, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output bit ack);
    logic [61:0] sent;
    logic [61:0] got;
    bit seen;
    sent = make_frame(pos, wr, addr, data);
    exchange(sent, got, seen);
    rdata = got[60:29];
    ack = got[61];
    if (!seen) begin
      $display("ERROR frame to pos %0d addr %h did not return", pos, addr);
      errors++;
    end else if (got[3:1] != 3'(pos - PARTS)) begin
      $display("ERROR frame to pos %0d returned with POS %0d", pos, got[3:1]);
      errors++;
    end else if (got[28:4] != sent[28:4]) begin
      $display("ERROR frame to pos %0d changed WR, ADDR or GAP", pos);
      errors++;
    end else if (wr && got[60:29] != sent[60:29]) begin
      $display("ERROR write frame to pos %0d changed DATA", pos);
      errors++;
    end
  endtask

  task automatic write_reg(input int pos, input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit ack;
    access(pos, 1'b1, addr, data, rdata, ack);
    if (!ack) begin
      $display("ERROR write to part %0d addr %h not acknowledged", pos, addr);
      errors++;
    end
  endtask

  task automatic expect_read(input int pos, input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    bit ack;
    access(pos, 1'b0, addr, 32'd0, rdata, ack);
    if (!ack || rdata !== expected) begin
      $display("ERROR %s: part %0d addr %h read %h ack %0d, expected %h", name, pos, addr, rdata, ack, expected);
      errors++;
    end
  endtask

  task automatic expect_refused(input int pos, input bit wr, input logic [7:0] addr, input logic [31:0] data,
                                input string name);
    logic [31:0] rdata;
    bit ack;
    access(pos, wr, addr, data, rdata, ack);
    if (ack || (!wr && rdata !== 32'd0)) begin
      $display("ERROR %s: ack %0d data %h, expected a refusal", name, ack, rdata);
      errors++;
    end
  endtask

  // core-side stimulus changes on the falling edge, away from the gated clocks
  task automatic core_pulses(input int fire_n, input int pair_n, input int frame_n);
    int most;
    most = fire_n > pair_n ? fire_n : pair_n;
    most = frame_n > most ? frame_n : most;
    for (int k = 0; k < most; k++) begin
      @(negedge core_clk);
      fire_drop = (k < fire_n);
      pair_drop = (k < pair_n);
      frame_sent = (k < frame_n);
      @(negedge core_clk);
      fire_drop = 1'b0;
      pair_drop = 1'b0;
      frame_sent = 1'b0;
    end
  endtask

  int pulses_restart [PARTS];
  int pulses_clear [PARTS];
  int pulses_mbist [PARTS];

  always @(posedge core_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (rst_ctrl_n[p] && cmd_restart[p]) pulses_restart[p]++;
      if (rst_ctrl_n[p] && cmd_clear[p]) pulses_clear[p]++;
      if (rst_ctrl_n[p] && cmd_mbist_start[p]) pulses_mbist[p]++;
    end
  end

  // ring_dout must be high through rst_n
  always @(posedge ring_clk) begin
    if (!rst_n && !test_mode && chain[1] !== 1'b1) begin
      $display("ERROR ring_dout %b during rst_n", chain[1]);
      errors++;
    end
  end

  logic [61:0] sent_frame;
  logic [61:0] got_frame;
  bit seen;
  logic [31:0] value;
  bit ack;

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      pulses_restart[p] = 0;
      pulses_clear[p] = 0;
      pulses_mbist[p] = 0;
    end

    // chip reset at its minimum length
    #1;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;

    // a frame before 64 zeros passes unchanged, POS included
    zeros(20);
    sent_frame = make_frame(0, 1'b0, 8'h00, 32'd0);
    exchange(sent_frame, got_frame, seen);
    if (!seen || got_frame !== sent_frame) begin
      $display("ERROR frame before synchronization changed: %h", got_frame);
      errors++;
    end else begin
      $display("ok frame before synchronization forwarded unchanged");
    end
    zeros(64 + PARTS);

    // addressing along the chain
    for (int p = 0; p < 8; p++) begin
      access(p, 1'b0, 8'h00, 32'd0, value, ack);
      if (p < PARTS && (!ack || value !== 32'h4C50_0108)) begin
        $display("ERROR ID of part %0d: %h ack %0d", p, value, ack);
        errors++;
      end
      if (p >= PARTS && (ack || value !== 32'd0)) begin
        $display("ERROR POS %0d answered in a chain of %0d", p, PARTS);
        errors++;
      end
    end
    $display("ok addressing");

    // reset values
    expect_read(1, 8'h01, 32'h0000_00FF, "CTRL reset");
    expect_read(1, 8'h02, 32'h0000_0000, "CMD reads 0");
    expect_read(1, 8'h03, 32'd35, "GATE_DELAY reset");
    expect_read(1, 8'h04, 32'd0, "NCO_FREQ reset");
    expect_read(1, 8'h05, 32'h0000_0010, "FILTER reset");
    expect_read(1, 8'h06, 32'd0, "COEF_ADDR reset");
    expect_read(1, 8'h08, 32'd0, "STATUS");
    expect_read(1, 8'h09, 32'd0, "MBIST");
    expect_read(1, 8'h0A, 32'd0, "FIRE_DROPS reset");
    expect_read(1, 8'h0B, 32'd0, "PAIR_DROPS reset");
    expect_read(1, 8'h0C, 32'd0, "FRAMES reset");
    expect_read(1, 8'h0D, 32'd0, "PHASE reset");
    expect_read(1, 8'h0E, 32'd0, "SCRATCH reset");
    expect_read(1, 8'h0F, 32'd0, "unlisted address");
    expect_read(1, 8'hFF, 32'd0, "unlisted address");
    if (elem_en[1] !== 8'hFF || gate_delay[1] !== 9'd35 || nco_freq[1] !== 32'd0 || shift[1] !== 4'd0
        || ref_a[1] !== 3'd0 || ref_b[1] !== 3'd1 || mbist_en[1] !== 1'b0) begin
      $display("ERROR configuration outputs after reset");
      errors++;
    end
    $display("ok reset values");

    // read and write, one part at a time
    write_reg(1, 8'h04, 32'hDEAD_BEEF);
    expect_read(1, 8'h04, 32'hDEAD_BEEF, "NCO_FREQ");
    expect_read(0, 8'h04, 32'd0, "NCO_FREQ of another part");
    expect_read(2, 8'h04, 32'd0, "NCO_FREQ of another part");
    if (nco_freq[1] !== 32'hDEAD_BEEF) begin
      $display("ERROR nco_freq output");
      errors++;
    end
    write_reg(2, 8'h0E, 32'h1234_5678);
    expect_read(2, 8'h0E, 32'h1234_5678, "SCRATCH");
    write_reg(0, 8'h01, 32'hFFFF_F8A5);
    expect_read(0, 8'h01, 32'h0000_00A5, "CTRL upper bits");
    write_reg(0, 8'h01, 32'h0000_04FF);
    expect_read(0, 8'h01, 32'h0000_04FF, "CTRL MBIST_EN");
    if (mbist_en[0] !== 1'b1) begin
      $display("ERROR mbist_en output");
      errors++;
    end
    write_reg(0, 8'h01, 32'h0000_00FF);
    write_reg(1, 8'h06, 32'h0000_01C3);
    expect_read(1, 8'h06, 32'h0000_00C3, "COEF_ADDR");
    write_reg(1, 8'h00, 32'h0000_0000);
    expect_read(1, 8'h00, 32'h4C50_0108, "ID ignores writes");
    write_reg(1, 8'h08, 32'hFFFF_FFFF);
    write_reg(1, 8'h33, 32'hFFFF_FFFF);
    expect_read(1, 8'h33, 32'd0, "unlisted address after a write");

    // clamping
    write_reg(1, 8'h03, 32'd0);
    expect_read(1, 8'h03, 32'd35, "GATE_DELAY 0");
    write_reg(1, 8'h03, 32'd34);
    expect_read(1, 8'h03, 32'd35, "GATE_DELAY 34");
    write_reg(1, 8'h03, 32'd36);
    expect_read(1, 8'h03, 32'd36, "GATE_DELAY 36");
    // upper clamp at 356, per the interface, Registers
    write_reg(1, 8'h03, 32'd356);
    expect_read(1, 8'h03, 32'd356, "GATE_DELAY 356");
    write_reg(1, 8'h03, 32'd357);
    expect_read(1, 8'h03, 32'd356, "GATE_DELAY 357");
    write_reg(1, 8'h03, 32'd360);
    expect_read(1, 8'h03, 32'd356, "GATE_DELAY 360");
    write_reg(1, 8'h03, 32'd361);
    expect_read(1, 8'h03, 32'd356, "GATE_DELAY 361");
    write_reg(1, 8'h03, 32'h0001_FF45);
    expect_read(1, 8'h03, 32'd325, "GATE_DELAY upper bits");
    if (gate_delay[1] !== 9'd325) begin
      $display("ERROR gate_delay output");
      errors++;
    end
    write_reg(1, 8'h05, 32'hFFFF_FFFF);
    expect_read(1, 8'h05, 32'h0000_0A77, "FILTER all ones");
    write_reg(1, 8'h05, 32'h0000_0B25);
    expect_read(1, 8'h05, 32'h0000_0A25, "SHIFT 11");
    write_reg(1, 8'h05, 32'h0000_0A52);
    expect_read(1, 8'h05, 32'h0000_0A52, "SHIFT 10");
    write_reg(1, 8'h05, 32'h0000_0934);
    expect_read(1, 8'h05, 32'h0000_0934, "SHIFT 9");
    if (shift[1] !== 4'd9 || ref_a[1] !== 3'd4 || ref_b[1] !== 3'd3) begin
      $display("ERROR filter outputs");
      errors++;
    end
    $display("ok read, write and clamping");

    // an all-ones word is not a ring reset
    write_reg(0, 8'h0E, 32'hFFFF_FFFF);
    expect_read(0, 8'h0E, 32'hFFFF_FFFF, "SCRATCH all ones");
    if (rst_ring_n !== '1) begin
      $display("ERROR ring reset after an all-ones word");
      errors++;
    end
    $display("ok all-ones data");

    // command pulses
    write_reg(2, 8'h02, 32'h0000_0007);
    write_reg(2, 8'h02, 32'h0000_0001);
    write_reg(2, 8'h02, 32'h0000_0004);
    repeat (10) @(posedge core_clk);
    if (pulses_restart[2] != 2 || pulses_clear[2] != 1 || pulses_mbist[2] != 2
        || pulses_restart[1] != 0 || pulses_clear[0] != 0) begin
      $display("ERROR command pulses %0d %0d %0d", pulses_restart[2], pulses_clear[2], pulses_mbist[2]);
      errors++;
    end
    $display("ok command pulses");

    // status inputs
    seq_state = 3'd4;
    streaming = 1'b1;
    next_code = 1'b1;
    mbist_done = 1'b1;
    mbist_fail = 9'h1A5;
    expect_read(0, 8'h08, 32'h0000_001C, "STATUS");
    expect_read(0, 8'h09, 32'h0001_01A5, "MBIST");
    seq_state = 3'd2;
    streaming = 1'b0;
    next_code = 1'b0;
    mbist_done = 1'b0;
    mbist_fail = 9'h000;
    expect_read(0, 8'h08, 32'h0000_0002, "STATUS");

    // counters
    core_pulses(5, 3, 9);
    expect_read(2, 8'h0A, 32'd5, "FIRE_DROPS");
    expect_read(2, 8'h0B, 32'd3, "PAIR_DROPS");
    expect_read(2, 8'h0C, 32'd9, "FRAMES");
    write_reg(2, 8'h02, 32'h0000_0002);
    expect_read(2, 8'h0A, 32'd0, "FIRE_DROPS cleared");
    expect_read(2, 8'h0B, 32'd0, "PAIR_DROPS cleared");
    expect_read(2, 8'h0C, 32'd0, "FRAMES cleared");
    expect_read(1, 8'h0A, 32'd5, "FIRE_DROPS of another part");
    @(negedge core_clk);
    fire_drop = 1'b1;
    pair_drop = 1'b1;
    frame_sent = 1'b1;
    repeat (65539) @(negedge core_clk);
    fire_drop = 1'b0;
    pair_drop = 1'b0;
    frame_sent = 1'b0;
    expect_read(2, 8'h0A, 32'd65535, "FIRE_DROPS saturates");
    expect_read(2, 8'h0B, 32'd65535, "PAIR_DROPS saturates");
    expect_read(2, 8'h0C, 32'd3, "FRAMES wraps");
    write_reg(2, 8'h02, 32'h0000_0002);
    expect_read(2, 8'h0A, 32'd0, "FIRE_DROPS cleared");
    $display("ok counters");

    // phase estimate
    @(negedge core_clk);
    phase = 16'hBEEF;
    est_done = 1'b1;
    @(negedge core_clk);
    est_done = 1'b0;
    phase = 16'h1234;
    expect_read(1, 8'h0D, 32'h0000_BEEF, "PHASE");

    // reference store access with the longest wait
    coef_delay = 40;
    write_reg(1, 8'h06, 32'd254);
    write_reg(1, 8'h07, 32'h0000_1111);
    write_reg(1, 8'h07, 32'hFFFF_2222);
    write_reg(1, 8'h07, 32'h0000_3333);
    expect_read(1, 8'h06, 32'd1, "COEF_ADDR after three writes");
    if (g_part[1].memory[254] !== 16'h1111 || g_part[1].memory[255] !== 16'h2222 || g_part[1].memory[0] !== 16'h3333) begin
      $display("ERROR reference store contents after writes");
      errors++;
    end
    write_reg(1, 8'h06, 32'd254);
    expect_read(1, 8'h07, 32'h0000_1111, "COEF_DATA 254");
    expect_read(1, 8'h07, 32'h0000_2222, "COEF_DATA 255");
    expect_read(1, 8'h07, 32'h0000_3333, "COEF_DATA 0");
    expect_read(1, 8'h07, 32'd8, "COEF_DATA 1");
    expect_read(1, 8'h06, 32'd2, "COEF_ADDR after four reads");
    if (g_part[0].memory[254] !== 16'((254 * 7) & 16'hFFFF)) begin
      $display("ERROR another part's reference store was written");
      errors++;
    end
    $display("ok coefficient access");

    // MBIST refuses coefficient accesses
    mbist_busy = 1'b1;
    repeat (20) @(posedge ring_clk);
    expect_refused(1, 1'b0, 8'h07, 32'd0, "COEF_DATA read during MBIST");
    expect_refused(1, 1'b1, 8'h07, 32'h0000_5555, "COEF_DATA write during MBIST");
    expect_read(1, 8'h06, 32'd2, "COEF_ADDR after refusals");
    expect_read(1, 8'h09, 32'h0002_0000, "MBIST BUSY");
    write_reg(1, 8'h0E, 32'h0000_0042);
    mbist_busy = 1'b0;
    repeat (20) @(posedge ring_clk);
    if (g_part[1].memory[2] !== 16'd15) begin
      $display("ERROR refused write was performed");
      errors++;
    end
    expect_read(1, 8'h07, 32'd15, "COEF_DATA after MBIST");
    $display("ok refusal during MBIST");

    // a read that misses the GAP returns 0 without ACK, and the port stays busy until its handshake ends
    coef_delay = 150;
    expect_refused(0, 1'b0, 8'h07, 32'd0, "late COEF_DATA read");
    coef_delay = 0;
    repeat (40) @(posedge ring_clk);
    write_reg(0, 8'h06, 32'd10);
    expect_read(0, 8'h07, 32'd70, "COEF_DATA after a late read");
    coef_delay = 150;
    write_reg(0, 8'h07, 32'h0000_7777);
    expect_refused(0, 1'b0, 8'h0E, 32'd0, "frame while a write handshake is open");
    coef_delay = 0;
    repeat (40) @(posedge ring_clk);
    expect_read(0, 8'h0E, 32'hFFFF_FFFF, "SCRATCH after a refused frame");
    if (g_part[0].memory[11] !== 16'h7777) begin
      $display("ERROR slow write lost");
      errors++;
    end
    $display("ok busy port");

    // soft resets
    write_reg(0, 8'h01, 32'h0000_01FF);
    repeat (4) @(posedge core_clk);
    if (rst_dp_n[0] || rst_fifo_n[0] || rst_cap_n[0] || !rst_ctrl_n[0] || !rst_ring_n[0] || !rst_dp_n[1]) begin
      $display("ERROR CORE_RST outputs %b %b %b %b", rst_dp_n[0], rst_fifo_n[0], rst_cap_n[0], rst_ctrl_n[0]);
      errors++;
    end
    expect_read(0, 8'h0E, 32'hFFFF_FFFF, "SCRATCH during CORE_RST");
    write_reg(0, 8'h01, 32'h0000_02FF);
    repeat (4) @(posedge core_clk);
    if (!rst_dp_n[0] || rst_fifo_n[0] || rst_cap_n[0]) begin
      $display("ERROR CAP_RST outputs %b %b %b", rst_dp_n[0], rst_fifo_n[0], rst_cap_n[0]);
      errors++;
    end
    write_reg(0, 8'h01, 32'h0000_00FF);
    repeat (6) @(posedge adc_clk);
    if (rst_dp_n !== '1 || rst_fifo_n !== '1 || rst_cap_n !== '1) begin
      $display("ERROR soft resets not released");
      errors++;
    end
    $display("ok soft resets");

    // ring reset: one cycle short of it, then the full length
    ones(127);
    zeros(16);
    if (rst_ring_n !== '1) begin
      $display("ERROR ring reset after 127 ones");
      errors++;
    end
    expect_read(2, 8'h0E, 32'h1234_5678, "after 127 ones");
    ones(40);
    zeros(16);
    expect_read(2, 8'h0E, 32'h1234_5678, "after 40 ones");
    fork
      ones(128 + PARTS);
      begin
        // the POS field of the run is rewritten on its way, so the check starts after it
        repeat (PARTS + 6) @(posedge ring_clk);
        repeat (120) begin
          @(posedge ring_clk);
          if (chain[PARTS] !== 1'b1) begin
            $display("ERROR ring_dout does not follow a held ring_din");
            errors++;
          end
        end
      end
    join
    @(posedge ring_clk);
    if (rst_ring_n !== '0) begin
      $display("ERROR ring reset not asserted on every part: %b", rst_ring_n);
      errors++;
    end
    zeros(20);
    sent_frame = make_frame(1, 1'b0, 8'h0E, 32'd0);
    exchange(sent_frame, got_frame, seen);
    if (!seen || got_frame !== sent_frame) begin
      $display("ERROR frame right after a ring reset was not forwarded unchanged");
      errors++;
    end
    zeros(64 + PARTS);
    expect_read(2, 8'h0E, 32'h1234_5678, "registers keep their values through a ring reset");
    expect_read(1, 8'h04, 32'hDEAD_BEEF, "registers keep their values through a ring reset");
    $display("ok ring reset");

    // rst_n in the middle of a frame, then the first frame after it
    fork
      begin
        sent_frame = make_frame(0, 1'b1, 8'h0E, 32'hAAAA_5555);
        exchange(sent_frame, got_frame, seen);
      end
      begin
        repeat (30) @(posedge ring_clk);
        #7;
        rst_n = 1'b0;
        #200;
        rst_n = 1'b1;
      end
    join
    zeros(64 + PARTS);
    expect_read(0, 8'h0E, 32'd0, "SCRATCH after rst_n");
    expect_read(1, 8'h04, 32'd0, "NCO_FREQ after rst_n");
    $display("ok rst_n in mid-frame");

    // write frames that a run of ones ends: the run starts at bit first, the
    // frame ends at its 34th one, and a write is taken only if its last DATA
    // bit (bit 60) comes before
    for (int first = 25; first <= 28; first++) begin
      sent_frame = make_frame(0, 1'b1, 8'h0E, 32'd0);
      for (int k = 0; k < first; k++) begin
        @(negedge ring_clk);
        host_din = sent_frame[k];
      end
      ones(128 + PARTS);
      zeros(67);
      expect_read(0, 8'h0E, first == 28 ? 32'hFFFF_FFFF : 32'd0,
                  $sformatf("SCRATCH after a write frame with ones from bit %0d", first));
    end
    sent_frame = make_frame(1, 1'b1, 8'h01, 32'h0000_00FF);
    for (int k = 0; k < 27; k++) begin
      @(negedge ring_clk);
      host_din = sent_frame[k];
    end
    ones(128 + PARTS);
    zeros(67);
    expect_read(1, 8'h01, 32'h0000_00FF, "CTRL of part 1 after a write frame with ones from bit 27");
    if (rst_dp_n !== '1 || mbist_en !== '0) begin
      $display("ERROR soft reset or MBIST_EN set by a write frame that ones ended");
      errors++;
    end
    $display("ok write frames ended by ones");

    // test mode holds every reset released
    test_mode = 1'b1;
    rst_n = 1'b0;
    #100;
    if (rst_ctrl_n !== '1 || rst_dp_n !== '1 || rst_fifo_n !== '1 || rst_cap_n !== '1
        || rst_ring_n !== '1 || rst_fwd_n !== '1) begin
      $display("ERROR resets asserted in test mode");
      errors++;
    end
    test_mode = 1'b0;
    #20;
    if (rst_ctrl_n !== '0 || rst_dp_n !== '0 || rst_fifo_n !== '0 || rst_cap_n !== '0
        || rst_ring_n !== '0 || rst_fwd_n !== '0) begin
      $display("ERROR resets not asserted at once by rst_n");
      errors++;
    end
    $display("ok test mode");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
