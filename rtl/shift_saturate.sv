module shift_saturate (
  input  logic [26:0] value,
  input  logic [3:0]  shift,
  output logic [15:0] scaled
);

  logic signed [26:0] shifted;
  logic               in_range;
  logic [15:0]        limit;

  assign shifted = $signed(value) >>> shift;
  assign in_range = (&shifted[26:15]) | ~(|shifted[26:15]);
  assign limit = shifted[26] ? 16'h8000 : 16'h7fff;
  assign scaled = in_range ? shifted[15:0] : limit;

endmodule
