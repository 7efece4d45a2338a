module pad_output (
  input  logic c2p,
  output logic pad
);

  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
