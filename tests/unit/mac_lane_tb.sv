`timescale 1ns/1ps
module mac_lane_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tap_valid = 1'b0;
  logic        tap_first = 1'b0;
  logic [15:0] sample_i = '0;
  logic [15:0] sample_q = '0;
  logic [3:0]  coef_i = '0;
  logic [3:0]  coef_q = '0;
  logic [25:0] acc_i;
  logic [25:0] acc_q;

  int          errors = 0;
  int          checked = 0;
  int          cycle = 0;
  longint      model_i = 0;
  longint      model_q = 0;
  longint      peak = 0;

  typedef struct {
    int     due;
    longint acc_i;
    longint acc_q;
  } expect_t;
  expect_t expected [$];

  mac_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .tap_valid (tap_valid),
    .tap_first (tap_first),
    .sample_i  (sample_i),
    .sample_q  (sample_q),
    .coef_i    (coef_i),
    .coef_q    (coef_q),
    .acc_i     (acc_i),
    .acc_q     (acc_q)
  );

  always #4.3475 clk = ~clk;

  // the accumulators hold between runs, and take each product two edges after it
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (expected.size() > 0 && expected[0].due == cycle) begin
      expect_t e;
      e = expected.pop_front();
      if (longint'($signed(acc_i)) != e.acc_i || longint'($signed(acc_q)) != e.acc_q) begin
        if (errors < 10) begin
          $display("ERROR cycle %0d: acc %0d %0d expected %0d %0d", cycle, $signed(acc_i), $signed(acc_q), e.acc_i, e.acc_q);
        end
        errors++;
      end
      checked++;
    end
  end

  task automatic run_taps(input int taps, input int mode, input int gap);
    for (int t = 0; t < taps; t++) begin
      longint si;
      longint sq;
      longint hi;
      longint hq;
      @(negedge clk);
      case (mode)
        0: begin
          sample_i = 16'($urandom);
          sample_q = 16'($urandom);
          coef_i = 4'($urandom);
          coef_q = 4'($urandom);
        end
        1: begin
          sample_i = 16'h8000;
          sample_q = 16'h8000;
          coef_i = 4'h8;
          coef_q = 4'h8;
        end
        default: begin
          sample_i = 16'h8000;
          sample_q = 16'h7fff;
          coef_i = 4'h8;
          coef_q = 4'h7;
        end
      endcase
      tap_valid = 1'b1;
      tap_first = (t == 0);
      si = longint'($signed(sample_i));
      sq = longint'($signed(sample_q));
      hi = longint'($signed(coef_i));
      hq = longint'($signed(coef_q));
      if (t == 0) begin
        model_i = 0;
        model_q = 0;
      end
      model_i += si * hi - sq * hq;
      model_q += si * hq + sq * hi;
      if (model_q > peak) peak = model_q;
      expected.push_back('{cycle + 2, model_i, model_q});
    end
    @(negedge clk);
    tap_valid = 1'b0;
    tap_first = 1'b0;
    sample_i = 16'($urandom);
    coef_i = 4'($urandom);
    for (int k = 0; k <= gap; k++) begin
      expected.push_back('{cycle + 2 + k, model_i, model_q});
    end
    repeat (gap) @(negedge clk);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int run = 0; run < 200; run++) begin
      run_taps(32, 0, $urandom_range(0, 5));
    end
    run_taps(32, 1, 3);
    run_taps(32, 2, 3);
    run_taps(16, 1, 8);
    repeat (10) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR %0d values never checked", expected.size());
      errors++;
    end
    if (peak != 64'd16777216) begin
      $display("ERROR full-scale sum %0d, expected 16777216", peak);
      errors++;
    end
    $display("mac_lane_tb: %0d accumulator values checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
