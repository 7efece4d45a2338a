`timescale 1ns/1ps

module capture_tb;

  logic        adc_clk = 1'b0;
  logic        rst_cap_n = 1'b0;
  logic [23:0] adc_data = '0;
  logic        adc_frame = 1'b0;
  logic        fire = 1'b0;
  logic        capture_req = 1'b0;
  logic        cap_clk;
  logic        cap_we;
  logic [96:0] cap_word;

  capture dut (
    .adc_clk     (adc_clk),
    .rst_cap_n   (rst_cap_n),
    .scan_en     (1'b0),
    .adc_data    (adc_data),
    .adc_frame   (adc_frame),
    .fire        (fire),
    .capture_req (capture_req),
    .cap_clk     (cap_clk),
    .cap_we      (cap_we),
    .cap_word    (cap_word)
  );

  always #10 adc_clk = ~adc_clk;

  // the frame FIFO behind the capture unit, read as the sequencer does
  logic        core_clk = 1'b0;
  logic        fifo_pop = 1'b0;
  logic [96:0] fifo_word;
  logic        fifo_empty;

  always #4.3475 core_clk = ~core_clk;

  frame_fifo u_fifo (
    .cap_clk    (cap_clk),
    .rst_cap_n  (rst_cap_n),
    .scan_en    (1'b0),
    .cap_we     (cap_we),
    .cap_word   (cap_word),
    .core_clk   (core_clk),
    .rst_fifo_n (rst_cap_n),
    .fifo_pop   (fifo_pop),
    .fifo_word  (fifo_word),
    .fifo_empty (fifo_empty)
  );

  // rising edges are numbered; frame f is launched on rising edge launch_edge[f]
  int rise_count = 0;
  int launch_parity = 0;
  int frame_count = 0;
  int slot = 3;
  int launch_edge [4096];
  int errors = 0;

  function automatic logic [11:0] sample(int f, int e);
    return {f[8:0], e[2:0]};
  endfunction

  always @(posedge adc_clk) rise_count++;

  // converter bus, launched 3 ns after each edge
  always @(adc_clk) begin
    int f;
    #3;
    if (adc_clk && slot == 3 && (rise_count % 2) == launch_parity) begin
      slot = 0;
      frame_count++;
      launch_edge[frame_count] = rise_count;
    end else if (slot != 3) begin
      slot++;
    end else begin
      slot = 3;
    end
    f = frame_count;
    if (slot <= 3) begin
      adc_data = {sample(f, 4 + slot), sample(f, slot)};
      adc_frame = (slot == 0);
    end
  end

  // written words
  int written = 0;
  int marks = 0;
  int marks_at_pulse = 0;
  int last_mark_frame = -1;
  int open_run = 0;
  int last_frame = -1;
  logic cap_rose = 1'b0;

  always @(posedge cap_clk) cap_rose = 1'b1;


  always @(negedge adc_clk) begin
    if (cap_rose) begin
      open_run++;
    end else begin
      open_run = 0;
      last_frame = -1;
    end
    cap_rose = 1'b0;
  end

  always @(posedge cap_clk) begin
    if (cap_we && rst_cap_n) begin
      int f;
      logic good;
      f = int'(cap_word[11:3]);
      good = 1'b1;
      for (int e = 0; e < 8; e++) begin
        if (cap_word[12*e +: 12] != {f[8:0], e[2:0]}) good = 1'b0;
      end
      written++;
      // the first words after the gate opens may hold a stale partial frame
      if (open_run >= 3) begin
        if (!good) begin
          $display("ERROR word %h is not one frame", cap_word);
          errors++;
        end else if (last_frame >= 0 && f != ((last_frame + 1) % 512)) begin
          $display("ERROR frame %0d follows %0d", f, last_frame);
          errors++;
        end
        last_frame = good ? f : -1;
      end else begin
        last_frame = -1;
      end
      if (cap_word[96]) begin
        if (!good) begin
          $display("ERROR marked word %h is not one frame", cap_word);
          errors++;
        end
        marks++;
        last_mark_frame = f;
      end
    end
  end

  // every word written must be read back in order, marks included
  logic [96:0] in_flight [$];
  int popped = 0;
  int popped_marks = 0;
  int pop_wait = 0;

  always @(posedge cap_clk) begin
    if (cap_we && rst_cap_n) in_flight.push_back(cap_word);
  end

  always @(negedge core_clk) begin
    if (!rst_cap_n) begin
      in_flight.delete();
      fifo_pop = 1'b0;
    end else begin
      fifo_pop = !fifo_empty && pop_wait == 0;
    end
  end

  always @(posedge core_clk) begin
    if (fifo_pop && !fifo_empty) begin
      if (in_flight.size() == 0 || in_flight[0] !== fifo_word) begin
        $display("ERROR FIFO returned %h out of order", fifo_word);
        errors++;
      end
      if (in_flight.size() != 0) void'(in_flight.pop_front());
      popped++;
      if (fifo_word[96]) popped_marks++;
      pop_wait = 2;
    end else if (pop_wait != 0) begin
      pop_wait--;
    end
  end

  // first frame launched on or after edge s10
  function automatic int marked_frame(int s10);
    for (int f = 1; f <= frame_count + 4; f++) begin
      if (f < 4096 && launch_edge[f] != 0 && launch_edge[f] >= s10) return f;
    end
    return -1;
  endfunction

  // fire pulse starting offset ns after a rising edge; returns the index of s1
  task automatic pulse(input real offset, input real width, output int s1);
    @(posedge adc_clk);
    #(offset);
    s1 = rise_count + 1;
    marks_at_pulse = marks;
    fire = 1'b1;
    #(width);
    fire = 1'b0;
  endtask

  task automatic expect_mark(input int s1, input string name);
    int start_count;
    int expected;
    start_count = marks_at_pulse;
    repeat (40) @(posedge adc_clk);
    expected = marked_frame(s1 + 9);
    if (marks != start_count + 1) begin
      $display("ERROR %s: %0d marks, expected one", name, marks - start_count);
      errors++;
    end else if (last_mark_frame != expected % 512) begin
      $display("ERROR %s: marked frame %0d launched on edge %0d, expected frame %0d on edge %0d (s10 %0d)",
               name, last_mark_frame, launch_edge[last_mark_frame], expected, launch_edge[expected], s1 + 9);
      errors++;
    end else begin
      $display("ok %s: frame launched on s%0d", name, launch_edge[expected] - s1 + 1);
    end
  endtask

  task automatic expect_no_mark(input string name);
    int start_count;
    start_count = marks_at_pulse;
    repeat (40) @(posedge adc_clk);
    if (marks != start_count) begin
      $display("ERROR %s: %0d unexpected marks", name, marks - start_count);
      errors++;
    end else begin
      $display("ok %s: no mark", name);
    end
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) @(posedge adc_clk);
  endtask

  int s1;
  int start_count;
  real offset;

  initial begin
    #95;
    rst_cap_n = 1'b1;
    quiet(10);

    // clean pulses on both frame phases
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k < 2; k++) begin
        pulse(5.0, 200.0, s1);
        expect_mark(s1, $sformatf("clean fire, frame phase %0d/%0d", phase, k));
        quiet(7);
      end
      quiet(1);
    end

    // pulse width limits
    pulse(5.0, 100.0, s1);
    expect_no_mark("100 ns pulse");
    pulse(5.0, 99.0, s1);
    expect_no_mark("99 ns pulse");
    pulse(5.0, 120.0, s1);
    expect_mark(s1, "120 ns pulse");

    // offsets across the adc_clk period, away from the 2 ns window around an edge
    for (int i = 0; i < 24; i++) begin
      offset = 2.5 + (i % 8) * 2.0 + 0.37 * (i / 8);
      pulse(offset, 150.0 + 13.0 * i, s1);
      expect_mark(s1, $sformatf("fire at +%0.2f ns", offset));
      quiet(i % 3);
    end

    // re-arm needs six low samples
    @(posedge adc_clk);
    #5;
    s1 = rise_count + 1;
    marks_at_pulse = marks;
    fire = 1'b1;
    #130;
    fire = 1'b0;
    #90;
    fire = 1'b1;
    #150;
    fire = 1'b0;
    expect_mark(s1, "first of two with a 90 ns gap");
    start_count = marks;
    pulse(5.0, 130.0, s1);
    #110;
    fire = 1'b1;
    #150;
    fire = 1'b0;
    quiet(40);
    if (marks != start_count + 2) begin
      $display("ERROR two pulses with a 110 ns gap: %0d marks, expected two", marks - start_count);
      errors++;
    end else begin
      $display("ok two pulses with a 110 ns gap give two strobes");
    end

    // fire held high across the end of reset is not a strobe
    marks_at_pulse = marks;
    fire = 1'b1;
    #50;
    rst_cap_n = 1'b0;
    #200;
    rst_cap_n = 1'b1;
    quiet(20);
    fire = 1'b0;
    expect_no_mark("fire high across reset");
    pulse(5.0, 200.0, s1);
    expect_mark(s1, "first fire after reset");

    // five lows after reset do not arm
    rst_cap_n = 1'b0;
    #100;
    rst_cap_n = 1'b1;
    fire = 1'b1;
    quiet(10);
    @(posedge adc_clk);
    #5;
    marks_at_pulse = marks;
    fire = 1'b0;
    #100;
    fire = 1'b1;
    #200;
    fire = 1'b0;
    expect_no_mark("five lows after reset");
    pulse(5.0, 200.0, s1);
    expect_mark(s1, "after six lows");

    // pulse during reset
    rst_cap_n = 1'b0;
    pulse(5.0, 200.0, s1);
    quiet(2);
    rst_cap_n = 1'b1;
    expect_no_mark("fire during reset");

    // gate follows capture_req
    start_count = written;
    quiet(50);
    if (written != start_count) begin
      $display("ERROR %0d words written with the gate closed", written - start_count);
      errors++;
    end
    capture_req = 1'b1;
    quiet(200);
    $display("ok %0d words with capture_req high", written - start_count);
    if (written - start_count < 95) begin
      $display("ERROR too few words while capture_req is high");
      errors++;
    end
    pulse(5.0, 200.0, s1);
    expect_mark(s1, "fire with capture_req high");
    capture_req = 1'b0;
    quiet(10);
    start_count = written;
    quiet(50);
    if (written != start_count) begin
      $display("ERROR words written after capture_req fell");
      errors++;
    end

    quiet(10);
    if (popped_marks != marks || in_flight.size() != 0) begin
      $display("ERROR FIFO gave %0d marks of %0d, %0d words left", popped_marks, marks, in_flight.size());
      errors++;
    end else begin
      $display("ok FIFO returned all %0d words and %0d marks", popped, popped_marks);
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
