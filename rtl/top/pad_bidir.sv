// Bidirectional pad, 30 mA driver.
module pad_bidir (
  inout  wire  pad,
  input  logic core_out,
  input  logic core_enable,
  output logic core_in
);

  sg13g2_IOPadInOut30mA u_cell (
    .pad   (pad),
    .c2p   (core_out),
    .c2p_en(core_enable),
    .p2c   (core_in)
  );

endmodule
