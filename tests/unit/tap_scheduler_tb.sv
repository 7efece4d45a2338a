`timescale 1ns/1ps
module tap_scheduler_tb #(
  parameter int LANES = 8
);

  localparam int TAPS = 4 * LANES;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       tap_start = 1'b0;
  logic [5:0] tap_newest = '0;
  logic [2:0] tap_ref = '0;
  logic       start_line_we = 1'b0;
  logic [8:0] start_line_addr = '0;
  logic       start_xprod = 1'b0;
  logic       tap_busy;
  logic       tap_valid;
  logic       tap_first;
  logic       tap_last;
  logic [5:0] tap_hist_addr;
  logic [7:0] tap_ref_addr;
  logic       tap_elem;
  logic       tap_line_we;
  logic [8:0] tap_line_addr;
  logic       tap_xprod;

  int         errors = 0;
  int         runs = 0;

  tap_scheduler #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tap_start       (tap_start),
    .tap_newest      (tap_newest),
    .tap_ref         (tap_ref),
    .start_line_we   (start_line_we),
    .start_line_addr (start_line_addr),
    .start_xprod     (start_xprod),
    .tap_busy        (tap_busy),
    .tap_valid       (tap_valid),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_hist_addr   (tap_hist_addr),
    .tap_ref_addr    (tap_ref_addr),
    .tap_elem        (tap_elem),
    .tap_line_we     (tap_line_we),
    .tap_line_addr   (tap_line_addr),
    .tap_xprod       (tap_xprod)
  );

  always #4.3475 clk = ~clk;

  task automatic report_error(input string text);
    if (errors < 20) begin
      $display("ERROR run %0d: %s", runs, text);
    end
    errors++;
  endtask

  // one run: the start in one cycle, then 32 tap cycles checked at the falling edge
  task automatic tap_run(input int gap);
    int newest;
    int ref_select;
    int line_addr;
    bit line_we;
    bit xprod;
    newest = $urandom_range(0, 63);
    ref_select = $urandom_range(0, 7);
    line_addr = $urandom_range(0, 511);
    line_we = 1'($urandom);
    xprod = 1'($urandom);
    @(negedge clk);
    tap_start = 1'b1;
    tap_newest = 6'(newest);
    tap_ref = 3'(ref_select);
    start_line_we = line_we;
    start_line_addr = 9'(line_addr);
    start_xprod = xprod;
    @(negedge clk);
    tap_start = 1'b0;
    tap_newest = 6'($urandom);
    tap_ref = 3'($urandom);
    start_line_we = 1'($urandom);
    start_line_addr = 9'($urandom);
    start_xprod = 1'($urandom);
    for (int t = 0; t < 32; t++) begin
      int tap;
      tap = (LANES == 8) ? t : t % 16;
      if (!tap_valid || !tap_busy || tap_first != (t == 0) || tap_last != (t == 31)) begin
        report_error($sformatf("cycle %0d: valid %b busy %b first %b last %b", t, tap_valid, tap_busy, tap_first, tap_last));
      end
      if (tap_hist_addr != 6'(newest - TAPS + 1 + tap) || tap_ref_addr != 8'(32 * ref_select + tap)) begin
        report_error($sformatf("cycle %0d: history %0d reference %0d", t, tap_hist_addr, tap_ref_addr));
      end
      if (tap_elem != ((LANES == 4) && (t >= 16))) begin
        report_error($sformatf("cycle %0d: element %b", t, tap_elem));
      end
      if (tap_line_we != line_we || tap_line_addr != 9'(line_addr) || tap_xprod != xprod) begin
        report_error($sformatf("cycle %0d: line settings not held", t));
      end
      @(negedge clk);
    end
    for (int k = 0; k < gap; k++) begin
      if (tap_valid || tap_busy || tap_first || tap_last) begin
        report_error("tap bus active after the last tap");
      end
      @(negedge clk);
    end
    runs++;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int k = 0; k < 300; k++) begin
      tap_run($urandom_range(0, 4));
    end
    $display("tap_scheduler_tb LANES=%0d: %0d runs, %0d errors", LANES, runs, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
