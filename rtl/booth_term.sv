module booth_term (
  input  logic [11:0] x,
  input  logic [2:0]  digit,
  output logic [12:0] row,
  output logic        negate
);

  // digit is bits 2k+1, 2k and 2k-1 of the multiplier; the term is x times
  // -2 digit[2] + digit[1] + digit[0], given as row plus negate
  logic        one;
  logic        two;
  logic [12:0] magnitude;

  assign one = digit[1] ^ digit[0];
  assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
  assign negate = digit[2] & (one | two);
  assign magnitude = ({13{one}} & {x[11], x}) | ({13{two}} & {x, 1'b0});
  assign row = magnitude ^ {13{negate}};

endmodule
