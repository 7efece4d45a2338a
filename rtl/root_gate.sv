// the enable is registered beside the gate so that it settles early in the
// cycle; the requester raises en_next one cycle before the clock is needed.
// the gate is open during reset so that a reset held from power-up still
// reaches the gated flops in simulation
module root_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic en_next,
  input  logic scan_en,
  output logic gclk
);

  logic en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b1;
    end else begin
      en_q <= en_next;
    end
  end

  clock_gate u_gate (
    .clk     (clk),
    .en      (en_q),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

endmodule
