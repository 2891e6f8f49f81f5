// Output pad, 16 mA driver, for the upload group.
module pad_output_16ma (
  output wire  pad,
  input  logic core_out
);

  sg13g2_IOPadOut16mA u_cell (
    .pad(pad),
    .c2p(core_out)
  );

endmodule
