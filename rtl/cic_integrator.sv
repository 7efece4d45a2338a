module cic_integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [24:0] in,
  output logic [24:0] sum
);

  logic [24:0] other;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      other <= '0;
    end else begin
      sum <= (clear ? 25'd0 : other) + in;
      other <= sum;
    end
  end

endmodule
