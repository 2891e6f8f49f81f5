// Tristate output pad, 30 mA driver.
module pad_tristate (
  output wire  pad,
  input  logic core_out,
  input  logic core_enable
);

  sg13g2_IOPadTriOut30mA u_cell (
    .pad   (pad),
    .c2p   (core_out),
    .c2p_en(core_enable)
  );

endmodule
