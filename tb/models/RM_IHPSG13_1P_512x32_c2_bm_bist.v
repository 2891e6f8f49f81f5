// Behavioural model of the 512x32 single-port SRAM with BIST port, checking the BIST switch rule.
`timescale 1ns/1ps
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  localparam WORDS = 512;

  reg [31:0] memory [0:WORDS-1];
  reg [31:0] dout;

  assign A_DOUT = dout;

  // BIST MULTIPLEXER
  wire        macro_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // STUCK BIT
  // Off by default. A run plants one by naming this instance as %m prints it, for example
  // +sram_stuck=tb.dut.u_macro +sram_stuck_word=5 +sram_stuck_bit=3 +sram_stuck_level=1.
  reg [8*256-1:0] stuck_path;
  reg [8*256-1:0] own_path;
  reg             stuck;
  reg [8:0]       stuck_word;
  reg [4:0]       stuck_bit;
  reg             stuck_level;

  initial begin
    stuck = 1'b0;
    if ($value$plusargs("sram_stuck=%s", stuck_path)) begin
      $sformat(own_path, "%m");
      stuck = stuck_path == own_path
              && $value$plusargs("sram_stuck_word=%d", stuck_word)
              && $value$plusargs("sram_stuck_bit=%d", stuck_bit)
              && $value$plusargs("sram_stuck_level=%d", stuck_level);
      if (stuck)
        $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_word, stuck_level);
    end
  end

  function [31:0] stored;
    input [8:0]  address;
    input [31:0] data;
    begin
      stored = data;
      if (stuck && address == stuck_word)
        stored[stuck_bit] = stuck_level;
    end
  endfunction

  // ACCESS
  reg [31:0] written;
  integer    word;

  always @(posedge macro_clk) begin
    if (men === 1'b1 && wen === 1'b1) begin
      if (^addr === 1'bx) begin
        for (word = 0; word < WORDS; word = word + 1)
          memory[word] = {32{1'bx}};
      end else begin
        written = stored(addr, (memory[addr] & ~bm) | (din & bm));
        memory[addr] <= written;
        if (ren === 1'b1)
          dout <= written;
      end
    end else if (men === 1'b1 && ren === 1'b1) begin
      dout <= (^addr === 1'bx) ? {32{1'bx}} : memory[addr];
    end else if (men !== 1'b0 && (wen !== 1'b0 || ren !== 1'b0)) begin
      dout <= {32{1'bx}};
    end
  end

  // BIST SWITCH RULE
  // The datasheet allows no access in the cycle before and the cycle after A_BIST_EN changes.
  // The check arms once A_BIST_EN has held one known value for two edges, so the random or
  // unknown state before the first reset is not judged.
  reg     bist_en_last;
  reg     enable_last;
  reg     change_last;
  reg     armed;
  integer known_edges;

  wire enable_now = (A_MEN !== 1'b0) || (A_BIST_MEN !== 1'b0);
  wire bist_en_known = (A_BIST_EN === 1'b0) || (A_BIST_EN === 1'b1);
  wire change_now = armed && bist_en_known && (A_BIST_EN !== bist_en_last);

  initial begin
    armed = 1'b0;
    known_edges = 0;
    change_last = 1'b0;
    enable_last = 1'b0;
  end

  always @(posedge macro_clk) begin
    if (armed && !bist_en_known)
      $error("%m: A_BIST_EN is unknown");
    if (change_now && (enable_last || enable_now))
      $error("%m: A_BIST_EN changed to %b with an access in the cycle before or at the change", A_BIST_EN);
    if (change_last && enable_now)
      $error("%m: access in the cycle after A_BIST_EN changed to %b", A_BIST_EN);

    if (!armed) begin
      if (bist_en_known && known_edges > 0 && A_BIST_EN === bist_en_last)
        known_edges = known_edges + 1;
      else if (bist_en_known)
        known_edges = 1;
      else
        known_edges = 0;
      armed = known_edges >= 2;
    end

    change_last = change_now;
    enable_last = enable_now;
    bist_en_last = A_BIST_EN;
  end

endmodule
