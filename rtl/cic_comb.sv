module cic_comb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        load,
  input  logic [24:0] in,
  output logic [24:0] difference
);

  // the three combs of both elements share one subtractor over six cycles:
  // stage 1 of the even and the odd element (load high), then stages 2 and 3;
  // the six delayed values circulate in a shift register in the order of use
  logic [24:0] state [6];
  logic [24:0] previous;
  logic [24:0] minuend;

  assign minuend = load ? in : previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        state[k] <= '0;
      end
      difference <= '0;
      previous <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        state[k] <= state[k+1];
      end
      state[5] <= minuend;
      difference <= minuend - (clear ? 25'd0 : state[0]);
      previous <= difference;
    end
  end

endmodule
