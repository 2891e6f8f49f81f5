// Input pad.
module pad_input (
  input  wire  pad,
  output logic core_in
);

  sg13g2_IOPadIn u_cell (
    .pad(pad),
    .p2c(core_in)
  );

endmodule
