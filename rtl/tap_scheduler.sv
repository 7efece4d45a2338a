module tap_scheduler #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       tap_start,
  input  logic [5:0] tap_newest,
  input  logic [2:0] tap_ref,
  input  logic       start_line_we,
  input  logic [8:0] start_line_addr,
  input  logic       start_xprod,
  output logic       tap_busy,
  output logic       tap_valid,
  output logic       tap_first,
  output logic       tap_last,
  output logic [5:0] tap_hist_addr,
  output logic [7:0] tap_ref_addr,
  output logic       tap_elem,
  output logic       tap_line_we,
  output logic [8:0] tap_line_addr,
  output logic       tap_xprod
);

  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    lanes_must_be_4_or_8 u_lanes_check ();
  end

  // taps per element
  localparam int TAPS = 4 * LANES;

  logic       start_clk;
  logic       step_clk;
  logic [4:0] count;
  logic [4:0] count_next;
  logic [2:0] ref_select;
  logic [5:0] hist_next;
  logic [7:0] ref_next;
  logic       elem_next;

  assign count_next = count + 5'd1;

  // with four lanes both elements take the same 16 history words in turn
  if (LANES == 8) begin : g_one_element
    assign hist_next = tap_hist_addr + 6'd1;
    assign ref_next = {ref_select, count_next};
    assign elem_next = 1'b0;
  end else begin : g_two_elements
    assign hist_next = (count == 5'd15) ? tap_hist_addr - 6'd15 : tap_hist_addr + 6'd1;
    assign ref_next = {ref_select, 1'b0, count_next[3:0]};
    assign elem_next = count_next[4];
  end

  // per-sample settings, held until the next start
  clock_gate u_cg_start (
    .clk     (clk),
    .en      (tap_start),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_select <= '0;
      tap_line_we <= 1'b0;
      tap_line_addr <= '0;
      tap_xprod <= 1'b0;
    end else begin
      ref_select <= tap_ref;
      tap_line_we <= start_line_we;
      tap_line_addr <= start_line_addr;
      tap_xprod <= start_xprod;
    end
  end

  // tap addresses
  clock_gate u_cg_step (
    .clk     (clk),
    .en      (tap_start | tap_valid),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      tap_hist_addr <= '0;
      tap_ref_addr <= '0;
      tap_elem <= 1'b0;
    end else if (tap_start) begin
      count <= '0;
      tap_hist_addr <= tap_newest - 6'(TAPS - 1);
      tap_ref_addr <= {tap_ref, 5'd0};
      tap_elem <= 1'b0;
    end else begin
      count <= count_next;
      tap_hist_addr <= hist_next;
      tap_ref_addr <= ref_next;
      tap_elem <= elem_next;
    end
  end

  // tap strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
    end else begin
      tap_valid <= tap_start | (tap_valid & ~tap_last);
      tap_first <= tap_start;
      tap_last <= tap_valid & ~tap_last & (count == 5'd30);
    end
  end

  assign tap_busy = tap_valid;

endmodule
