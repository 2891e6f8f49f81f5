// Output pad, 30 mA driver.
module pad_output (
  output wire  pad,
  input  logic core_out
);

  sg13g2_IOPadOut30mA u_cell (
    .pad(pad),
    .c2p(core_out)
  );

endmodule
