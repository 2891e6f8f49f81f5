// Clock inverter for a falling-edge domain.
module clock_inverter (
  input  logic clk,
  output logic clk_n
);

  sg13g2_inv_2 u_cell (
    .A(clk),
    .Y(clk_n)
  );

endmodule
