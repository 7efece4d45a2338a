`timescale 1ns/1ps

module frame_fifo_tb;

  logic        cap_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_cap_n = 1'b0;
  logic        rst_fifo_n = 1'b0;
  logic        cap_we = 1'b0;
  logic [96:0] cap_word = '0;
  logic        fifo_pop = 1'b0;
  logic [96:0] fifo_word;
  logic        fifo_empty;

  frame_fifo dut (
    .cap_clk    (cap_clk),
    .rst_cap_n  (rst_cap_n),
    .scan_en    (1'b0),
    .cap_we     (cap_we),
    .cap_word   (cap_word),
    .core_clk   (core_clk),
    .rst_fifo_n (rst_fifo_n),
    .fifo_pop   (fifo_pop),
    .fifo_word  (fifo_word),
    .fifo_empty (fifo_empty)
  );

  real cap_half = 10.0;
  always #(cap_half) cap_clk = ~cap_clk;
  always #4.3475 core_clk = ~core_clk;

  logic [96:0] sent [$];
  int serial = 0;
  int received = 0;
  int errors = 0;
  int write_every = 2;
  int pop_percent = 100;
  int pop_gap = 2;
  logic writing = 1'b0;
  int since_pop = 0;
  int generation = 0;

  function automatic logic [96:0] make_word(int n, int g);
    logic [96:0] w;
    w = {$urandom, $urandom, $urandom, $urandom};
    w[31:0] = n;
    w[47:32] = g[15:0];
    return w;
  endfunction

  // writer: one word every write_every cycles, as the capture unit does
  int phase = 0;
  always @(posedge cap_clk) begin
    phase = (phase + 1) % write_every;
    if (writing && phase == 0 && rst_cap_n) begin
      logic [96:0] w;
      w = make_word(serial, generation);
      serial++;
      sent.push_back(w);
      cap_we <= 1'b1;
      cap_word <= w;
    end else begin
      cap_we <= 1'b0;
    end
  end

  // reader: pops at most once every pop_gap + 1 cycles
  always @(posedge core_clk) begin
    if (fifo_pop && !fifo_empty) begin
      logic found;
      found = 1'b0;
      // words dropped while full are skipped, never reordered or repeated
      while (sent.size() > 0 && !found) begin
        if (sent[0] == fifo_word) found = 1'b1;
        void'(sent.pop_front());
      end
      if (!found) begin
        $display("ERROR %t read %h, not in the written order", $time, fifo_word);
        errors++;
      end
      received++;
      since_pop = 0;
    end else begin
      since_pop++;
    end
    fifo_pop <= rst_fifo_n && since_pop >= pop_gap && ($urandom % 100) < pop_percent;
  end

  // strict check: with a fast reader nothing may be dropped
  int expected_next = -1;
  logic strict = 1'b0;
  always @(posedge core_clk) begin
    if (fifo_pop && !fifo_empty && strict) begin
      if (expected_next >= 0 && int'(fifo_word[31:0]) != expected_next) begin
        $display("ERROR %t read word %0d, expected %0d", $time, fifo_word[31:0], expected_next);
        errors++;
      end
      expected_next = int'(fifo_word[31:0]) + 1;
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic drain;
    writing = 1'b0;
    pop_percent = 100;
    run(60);
    if (!fifo_empty) begin
      $display("ERROR FIFO not empty after draining");
      errors++;
    end
  endtask

  // both resets together, each released in its own domain
  task automatic reset_both(input real offset);
    #(offset);
    rst_cap_n = 1'b0;
    rst_fifo_n = 1'b0;
    generation++;
    sent.delete();
    #1000;
    @(posedge core_clk);
    #1;
    rst_fifo_n = 1'b1;
    @(posedge cap_clk);
    #1;
    rst_cap_n = 1'b1;
  endtask

  int got;

  initial begin
    #50;
    @(posedge core_clk);
    #1;
    rst_fifo_n = 1'b1;
    @(posedge cap_clk);
    #1;
    rst_cap_n = 1'b1;

    // fast reader, nothing lost
    strict = 1'b1;
    writing = 1'b1;
    pop_gap = 2;
    pop_percent = 100;
    run(3000);
    got = received;
    $display("ok fast reader: %0d words", got);
    if (got < 600) begin
      $display("ERROR only %0d words read", got);
      errors++;
    end

    // converter clock drifting against the core
    cap_half = 9.83;
    run(2000);
    cap_half = 10.21;
    run(2000);
    cap_half = 10.0;
    drain();
    strict = 1'b0;
    expected_next = -1;
    $display("ok drifting clocks: %0d words", received - got);

    // slow and stalling reader: order kept, overflow drops whole words
    writing = 1'b1;
    for (int i = 0; i < 20; i++) begin
      pop_percent = (i % 4) * 10;
      pop_gap = i % 7;
      run(300);
    end
    drain();
    $display("ok slow reader: %0d words in total", received);

    // reset in mid-traffic at many phases
    for (int i = 0; i < 16; i++) begin
      writing = 1'b1;
      pop_percent = (i % 2) ? 100 : 20;
      pop_gap = 2;
      run(20 + i);
      reset_both(0.61 * i);
      if (!fifo_empty) begin
        $display("ERROR FIFO not empty after reset");
        errors++;
      end
      // the first word after reset must have been written after it
      pop_percent = 100;
      strict = 1'b1;
      expected_next = -1;
      run(200);
      strict = 1'b0;
      drain();
    end
    $display("ok resets in mid-traffic");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // words of an earlier generation must never be read after a reset
  always @(posedge core_clk) begin
    if (fifo_pop && !fifo_empty && int'(fifo_word[47:32]) != generation) begin
      $display("ERROR %t stale word of generation %0d read", $time, fifo_word[47:32]);
      errors++;
    end
  end

  initial begin
    #5000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
