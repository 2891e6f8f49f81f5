// Wrapper of the 256x32 single-port SRAM with its BIST port.
module sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  // FUNCTIONAL PORT
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  // Scan holds both ports idle and the BIST multiplexer on the functional side.
  logic men_gated;
  logic bist_men_gated;
  logic bist_en_gated;

  assign men_gated = men & ~test_mode;
  assign bist_men_gated = bist_men & ~test_mode;
  assign bist_en_gated = bist_en & ~test_mode;

  // A_CLK and A_BIST_CLK share one net: the timing model times A_DOUT from A_CLK only.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men_gated),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en_gated),
    .A_BIST_MEN (bist_men_gated),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  ({32{1'b1}})
  );

endmodule
