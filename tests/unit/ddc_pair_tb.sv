`timescale 1ns/1ps
module ddc_pair_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mix_valid = 1'b0;
  logic        mix_first = 1'b0;
  logic [23:0] mix_data = '0;
  logic [11:0] mix_cos = '0;
  logic [11:0] mix_sin = '0;
  logic        dec_valid;
  logic [63:0] dec_word;

  int          errors = 0;
  int          checked = 0;
  int          cycle = 0;

  // reference decimator state: element e, I (0) or Q (1)
  logic [24:0] i1 [2][2];
  logic [24:0] i2 [2][2];
  logic [24:0] i3 [2][2];
  logic [24:0] d1 [2][2];
  logic [24:0] c1p [2][2];
  logic [24:0] c2p [2][2];
  int          frame = 0;

  typedef struct {
    int          due;
    logic [63:0] word;
  } expect_t;
  expect_t expected [$];
  logic [63:0] held_word;
  int          held_until = -1;

  ddc_pair dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .mix_valid (mix_valid),
    .mix_first (mix_first),
    .mix_data  (mix_data),
    .mix_cos   (mix_cos),
    .mix_sin   (mix_sin),
    .dec_valid (dec_valid),
    .dec_word  (dec_word)
  );

  always #4.3475 clk = ~clk;

  function automatic logic [15:0] round_out(input logic [24:0] c3);
    longint v;
    v = longint'($signed(c3)) + 256;
    v = v >>> 9;
    if (v > 32767) v = 32767;
    if (v < -32768) v = -32768;
    return 16'(v);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      held_word <= '0;
    end else if (dec_valid) begin
      expect_t e;
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: dec_valid with nothing expected", cycle);
        errors++;
      end else begin
        e = expected.pop_front();
        if (e.due != cycle || e.word != dec_word) begin
          if (errors < 10) begin
            $display("ERROR cycle %0d (due %0d): word %h expected %h", cycle, e.due, dec_word, e.word);
          end
          errors++;
        end
        checked++;
      end
      held_word <= dec_word;
    end else if (checked > 0 && dec_word != held_word && !(expected.size() > 0 && expected[0].due == cycle + 1)) begin
      if (errors < 10) begin
        $display("ERROR cycle %0d: held word changed", cycle);
      end
      errors++;
    end
  end

  task automatic send_frame(input bit first, input int gap, input int mode);
    logic signed [11:0] x [2];
    logic signed [11:0] c;
    logic signed [11:0] s;
    @(negedge clk);
    case (mode)
      0: begin
        x[0] = 12'($urandom);
        x[1] = 12'($urandom);
        c = 12'($signed($urandom_range(0, 4094)) - 2047);
        s = 12'($signed($urandom_range(0, 4094)) - 2047);
      end
      1: begin
        x[0] = -12'sd2048;
        x[1] = 12'sd2047;
        c = -12'sd2047;
        s = 12'sd2047;
      end
      default: begin
        x[0] = -12'sd2048;
        x[1] = -12'sd2048;
        c = 12'sd2047;
        s = -12'sd2047;
      end
    endcase
    mix_valid = 1'b1;
    mix_first = first;
    mix_data = {x[1], x[0]};
    mix_cos = c;
    mix_sin = s;
    if (first) begin
      frame = 0;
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
          logic [24:0] c3;
          c1 = i3[e][q] - d1[e][q];
          c2 = c1 - c1p[e][q];
          c3 = c2 - c2p[e][q];
          d1[e][q] = i3[e][q];
          c1p[e][q] = c1;
          c2p[e][q] = c2;
          y[e][q] = round_out(c3);
        end
      end
      expected.push_back('{cycle + 13, {y[1][1], y[1][0], y[0][1], y[0][0]}});
    end
    frame++;
    @(negedge clk);
    mix_valid = 1'b0;
    mix_first = 1'b0;
    repeat (gap - 1) @(negedge clk);
  endtask

  // rst_n between frames drops what is in flight and clears every register, so
  // the next frame, with no first mark, counts as frame 1 of a cleared block
  task automatic reset_between_frames();
    @(negedge clk);
    rst_n = 1'b0;
    expected.delete();
    for (int e = 0; e < 2; e++) begin
      for (int q = 0; q < 2; q++) begin
        i1[e][q] = '0;
        i2[e][q] = '0;
        i3[e][q] = '0;
        d1[e][q] = '0;
        c1p[e][q] = '0;
        c2p[e][q] = '0;
      end
    end
    frame = 1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // random data, restarts at random frames
    for (int run = 0; run < 30; run++) begin
      int frames;
      frames = $urandom_range(1, 300);
      send_frame(1'b1, 3 + $urandom_range(0, 3), 0);
      for (int k = 1; k < frames; k++) begin
        send_frame(1'b0, 3 + $urandom_range(0, 3), 0);
      end
    end

    // rst_n in mid-block, then frames with no first mark
    for (int run = 0; run < 6; run++) begin
      int frames;
      frames = $urandom_range(20, 200);
      send_frame(1'b1, 3 + $urandom_range(0, 3), 0);
      for (int k = 1; k < frames; k++) begin
        send_frame(1'b0, 3 + $urandom_range(0, 3), 0);
      end
      reset_between_frames();
      for (int k = 0; k < 40; k++) begin
        send_frame(1'b0, 3 + $urandom_range(0, 3), 0);
      end
    end

    // full scale of both signs, so the integrators wrap
    for (int mode = 1; mode < 3; mode++) begin
      send_frame(1'b1, 3, mode);
      for (int k = 1; k < 2000; k++) begin
        send_frame(1'b0, 3 + $urandom_range(0, 2), mode);
      end
    end

    repeat (20) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d samples never delivered", expected.size());
      errors++;
    end
    $display("ddc_pair_tb: %0d decimated samples checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
