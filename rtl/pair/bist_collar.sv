// SRAM macro with its pin-edge registers, read capture and BIST compare.
module bist_collar #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  // FUNCTIONAL PORT
  input  logic                  hold,            // no functional access while high
  input  logic                  access,
  input  logic                  write,
  input  logic [ADDR_WIDTH-1:0] address,
  input  logic [31:0]           write_data,
  output logic [31:0]           read_data,       // capture register
  // BIST BUS
  input  logic                  bist_enable,
  input  logic                  bist_clear,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [1:0]            bist_background, // bit 0 checkerboard, bit 1 inverted
  output logic                  bist_fail,
  output logic                  bist_busy
);

  // RESET SAMPLES
  // No register that drives a macro pin is reset, so that rst_n moves no pin in mid-cycle. The reset
  // is sampled instead. The first sample gates the memory enables from the first edge into the reset,
  // and the second clears A_BIST_EN two edges later.
  logic reset_early_n;
  logic reset_late_n;

  always_ff @(posedge clk) begin
    reset_early_n <= rst_n;
    reset_late_n <= reset_early_n;
  end

  // FUNCTIONAL PIN REGISTERS
  logic                  men_q;
  logic                  wen_q;
  logic                  ren_q;
  logic [ADDR_WIDTH-1:0] addr_q;
  logic [31:0]           din_q;

  always_ff @(posedge clk) begin
    men_q <= access & ~hold;
    wen_q <= access & write & ~hold;
    ren_q <= access & ~write & ~hold;
    addr_q <= address;
    din_q <= write_data;
  end

  // BIST PIN REGISTERS
  // The 256-word macros sit out the upper half of the BIST address range.
  logic in_range;
  logic [31:0] background_word;

  assign in_range = (ADDR_WIDTH > 8) || !bist_addr[8];

  always_comb begin
    background_word = '0;
    if (bist_background[0]) begin
      background_word = bist_addr[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
    end
    if (bist_background[1]) begin
      background_word = ~background_word;
    end
  end

  logic                  bist_en_q;
  logic                  bist_men_q;
  logic                  bist_wen_q;
  logic                  bist_ren_q;
  logic [ADDR_WIDTH-1:0] bist_addr_q;
  logic [31:0]           bist_din_q;

  always_ff @(posedge clk) begin
    if (!reset_late_n) begin
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_enable;
    end
  end

  always_ff @(posedge clk) begin
    bist_men_q <= (bist_write | bist_read) & in_range;
    bist_wen_q <= bist_write & in_range;
    bist_ren_q <= bist_read & in_range;
    bist_addr_q <= bist_addr[ADDR_WIDTH-1:0];
    bist_din_q <= background_word;
  end

  // MACRO
  logic [31:0] dout;
  logic        men_gated;
  logic        bist_men_gated;

  assign men_gated = men_q & reset_early_n;
  assign bist_men_gated = bist_men_q & reset_early_n;

  if (ADDR_WIDTH > 8) begin : g_512
    sram_512x32 u_sram (
      .clk      (clk),
      .test_mode(test_mode),
      .men      (men_gated),
      .wen      (wen_q),
      .ren      (ren_q),
      .addr     (addr_q),
      .din      (din_q),
      .dout     (dout),
      .bist_en  (bist_en_q),
      .bist_men (bist_men_gated),
      .bist_wen (bist_wen_q),
      .bist_ren (bist_ren_q),
      .bist_addr(bist_addr_q),
      .bist_din (bist_din_q)
    );
  end else begin : g_256
    sram_256x32 u_sram (
      .clk      (clk),
      .test_mode(test_mode),
      .men      (men_gated),
      .wen      (wen_q),
      .ren      (ren_q),
      .addr     (addr_q),
      .din      (din_q),
      .dout     (dout),
      .bist_en  (bist_en_q),
      .bist_men (bist_men_gated),
      .bist_wen (bist_wen_q),
      .bist_ren (bist_ren_q),
      .bist_addr(bist_addr_q),
      .bist_din (bist_din_q)
    );
  end

  // READ CAPTURE
  // Loaded in every cycle with no enable, because A_DOUT has no time left for logic.
  // The macro holds A_DOUT between reads, so the value stays until the next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

  // EXPECTED DATA PIPELINE
  // Only the background code and address parity travel with a read; the word is rebuilt at the compare.
  logic [2:0] expect_1;
  logic [2:0] expect_2;
  logic [2:0] expect_3;
  logic       check_2;
  logic       check_3;
  logic [31:0] expected_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_1 <= '0;
      expect_2 <= '0;
      expect_3 <= '0;
      check_2 <= 1'b0;
      check_3 <= 1'b0;
    end else begin
      expect_1 <= {bist_background, bist_addr[0]};
      expect_2 <= expect_1;
      expect_3 <= expect_2;
      check_2 <= bist_ren_q;
      check_3 <= check_2;
    end
  end

  always_comb begin
    expected_word = '0;
    if (expect_3[1]) begin
      expected_word = expect_3[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
    end
    if (expect_3[2]) begin
      expected_word = ~expected_word;
    end
  end

  // STICKY FAIL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_3 && read_data != expected_word) begin
      bist_fail <= 1'b1;
    end
  end

  assign bist_busy = bist_ren_q | check_2 | check_3;

endmodule
