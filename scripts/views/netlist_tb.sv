`timescale 1ns / 1ps

module netlist_tb;

  localparam bit [7:0] ID = 8'h00;
  localparam bit [7:0] SCRATCH = 8'h0E;
  localparam bit [31:0] PATTERN = 32'hA5C3_1E69;
  localparam int LANES = 4;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic fire = 1'b0;
  logic ring_din = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic adc_frame = 1'b0;
  logic [23:0] adc_data = '0;
  wire ring_dout;
  wire out_clk;
  wire [11:0] out_data;
  wire out_frame;
  wire out_valid;

  lomond_pcp dut (
    .adc_clk   (adc_clk),
    .adc_frame (adc_frame),
    .adc_data  (adc_data),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .fire      (fire),
    .ring_clk  (ring_clk),
    .ring_din  (ring_din),
    .ring_dout (ring_dout),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_frame (out_frame),
    .out_valid (out_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // clocks
  always begin
    #4.347 core_clk = 1'b1;
    #4.348 core_clk = 1'b0;
  end

  always #10.0 adc_clk = ~adc_clk;

  always #25.0 ring_clk = ~ring_clk;

  int failures = 0;

  task automatic fail(string reason);
    failures++;
    $display("VIEWS_SIM error at %0.1f ns: %s", $realtime, reason);
  endtask

  // out_clk after the reset
  int out_clk_edges = 0;
  int core_cycles = 0;
  int unknown_samples = 0;
  bit counting = 1'b0;

  always @(posedge out_clk)
    if (counting)
      out_clk_edges++;

  always @(posedge core_clk)
    if (counting)
      core_cycles++;

  always @(negedge core_clk)
    // icarus reports a concatenation of these pad nets as unknown while each one is known, so each is tested alone
    if (counting && ($isunknown(out_clk) || $isunknown(out_valid) || $isunknown(out_frame) || $isunknown(out_data)
                     || $isunknown(ring_dout))) begin
      if (unknown_samples == 0)
        $display("VIEWS_SIM first unknown output at %0.1f ns: out_clk %b out_valid %b out_frame %b out_data %b ring_dout %b",
                 $realtime, out_clk, out_valid, out_frame, out_data, ring_dout);
      unknown_samples++;
    end

  // ring frames, first bit first, as the host sends them
  function automatic bit [61:0] ring_frame(bit write, bit [7:0] address, bit [31:0] data);
    bit [61:0] bits;
    bits = '0;
    bits[0] = 1'b1;
    bits[4] = write;
    bits[12:5] = address;
    bits[60:29] = data;
    return bits;
  endfunction

  // The part returns each bit one ring_clk cycle after it takes it.
  task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit [31:0] value, output bit ack);
    bit [61:0] sent;
    logic [61:0] received;
    sent = ring_frame(write, address, data);
    received = 'x;
    for (int n = 0; n < 62 + 16; n++) begin
      @(posedge ring_clk);
      #10.0;
      ring_din = n < 62 ? sent[n] : 1'b0;
      @(negedge ring_clk);
      if (n >= 1 && n - 1 < 62)
        received[n - 1] = ring_dout;
    end
    value = received[60:29];
    ack = received[61];
    $display("VIEWS_SIM ring %s %02h: sent %08h, returned START %b POS %0d DATA %08h ACK %b", write ? "write" : "read",
             address, data, received[0], received[3:1], value, ack);
    if ($isunknown(received))
      fail($sformatf("the frame to %02h came back with unknown bits", address));
    if (received[0] !== 1'b1 || received[3:1] !== 3'd7 || received[4] !== write || received[12:5] !== address)
      fail($sformatf("the frame to %02h came back with a wrong header", address));
  endtask

  initial begin
    bit [31:0] value;
    bit ack;

    // reset
    #5.0 rst_n = 1'b0;
    #200.0 rst_n = 1'b1;
    $display("VIEWS_SIM reset released at %0.1f ns", $realtime);
    repeat (4) @(posedge core_clk);
    counting = 1'b1;

    // 64 zeros before the first frame
    repeat (72) begin
      @(posedge ring_clk);
      #10.0 ring_din = 1'b0;
    end

    ring_access(1'b1, SCRATCH, PATTERN, value, ack);
    if (!ack)
      fail("the write to SCRATCH was not acknowledged");
    ring_access(1'b0, SCRATCH, 32'h0, value, ack);
    if (!ack || value !== PATTERN)
      fail($sformatf("SCRATCH reads %08h (ACK %b), %08h was written", value, ack, PATTERN));
    ring_access(1'b0, ID, 32'h0, value, ack);
    if (!ack || value !== {16'h4C50, 8'h01, 8'(LANES)})
      fail($sformatf("ID reads %08h (ACK %b)", value, ack));

    counting = 1'b0;
    $display("VIEWS_SIM out_clk rose %0d times in %0d core_clk cycles, unknown outputs in %0d samples",
             out_clk_edges, core_cycles, unknown_samples);
    if (out_clk_edges < core_cycles / 2 - 1 || out_clk_edges > core_cycles / 2 + 1)
      fail("out_clk does not run at half the core_clk rate");
    if (unknown_samples != 0)
      fail("an output was unknown after the reset");
    $display("VIEWS_SIM done at %0.1f ns, %0d errors", $realtime, failures);
    $finish;
  end

  initial begin
    #40000.0;
    fail("the bench timed out");
    $display("VIEWS_SIM done at %0.1f ns, %0d errors", $realtime, failures);
    $finish;
  end

endmodule
