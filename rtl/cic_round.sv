module cic_round (
  input  logic [24:0] value,
  output logic [15:0] rounded
);

  logic [25:0] biased;
  logic [16:0] scaled;
  logic        overflow;

  assign biased = {value[24], value} + 26'd256;
  assign scaled = 17'(biased >> 9);

  // a 25-bit input can only reach +32768, which becomes 32767
  assign overflow = ~scaled[16] & scaled[15];
  assign rounded = scaled[15:0] ^ {16{overflow}};

endmodule
