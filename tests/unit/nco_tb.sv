`timescale 1ns/1ps
module nco_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frm_valid = 1'b0;
  logic        frm_first = 1'b0;
  logic [95:0] frm_data = '0;
  logic [31:0] freq = '0;
  logic        mix_valid;
  logic        mix_first;
  logic [95:0] mix_data;
  logic [11:0] mix_cos;
  logic [11:0] mix_sin;

  int          errors = 0;
  int          checked = 0;
  int          cycle = 0;
  logic [31:0] phase = '0;
  bit          seen [1024];

  int          due_queue [$];
  logic        first_queue [$];
  logic [95:0] data_queue [$];
  int          phase_queue [$];

  nco dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frm_valid     (frm_valid),
    .frm_first     (frm_first),
    .frm_data      (frm_data),
    .pair_nco_freq (freq),
    .mix_valid     (mix_valid),
    .mix_first     (mix_first),
    .mix_data      (mix_data),
    .mix_cos       (mix_cos),
    .mix_sin       (mix_sin)
  );

  always #4.3475 clk = ~clk;

  function automatic int table_value(input int p, input bit sine);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * p / 1024.0;
    return int'($floor(2047.0 * (sine ? $sin(angle) : $cos(angle)) + 0.5));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (mix_valid) begin
      int due;
      logic first;
      logic [95:0] data;
      int p;
      if (due_queue.size() == 0) begin
        $display("ERROR cycle %0d: mix_valid with nothing expected", cycle);
        errors++;
      end else begin
        due = due_queue.pop_front();
        first = first_queue.pop_front();
        data = data_queue.pop_front();
        p = phase_queue.pop_front();
        if (due != cycle || first != mix_first || data != mix_data
            || $signed(mix_cos) != table_value(p, 1'b0) || $signed(mix_sin) != table_value(p, 1'b1)) begin
          if (errors < 10) begin
            $display("ERROR cycle %0d (due %0d): p=%0d first=%0b/%0b cos=%0d/%0d sin=%0d/%0d", cycle, due, p,
                     mix_first, first, $signed(mix_cos), table_value(p, 1'b0), $signed(mix_sin), table_value(p, 1'b1));
          end
          errors++;
        end
        seen[p] = 1'b1;
        checked++;
      end
    end
  end

  task automatic send_frame(input bit first, input int gap);
    @(negedge clk);
    frm_valid = 1'b1;
    frm_first = first;
    frm_data = {$urandom, $urandom, $urandom};
    if (first) begin
      phase = '0;
    end
    due_queue.push_back(cycle + 3);
    first_queue.push_back(first);
    data_queue.push_back(frm_data);
    phase_queue.push_back(int'(phase[31:22]));
    phase = phase + freq;
    @(negedge clk);
    frm_valid = 1'b0;
    frm_first = 1'b0;
    repeat (gap - 1) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // every table entry in phase order
    freq = 32'h0040_0000;
    send_frame(1'b1, 3);
    for (int k = 1; k < 1030; k++) begin
      send_frame(1'b0, 3);
    end

    // random steps, restarts and gaps
    for (int run = 0; run < 20; run++) begin
      freq = $urandom;
      send_frame(1'b1, 3 + $urandom_range(0, 3));
      for (int k = 1; k < 200; k++) begin
        send_frame(1'b0, 3 + $urandom_range(0, 3));
      end
    end

    repeat (10) @(negedge clk);
    for (int p = 0; p < 1024; p++) begin
      if (!seen[p]) begin
        $display("ERROR phase %0d never checked", p);
        errors++;
      end
    end
    if (due_queue.size() != 0) begin
      $display("ERROR %0d frames never delivered", due_queue.size());
      errors++;
    end
    $display("nco_tb: %0d frames checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
