// Behavioural model of the 256x32 single-port SRAM with BIST port, checking its pin rules.
`timescale 1ns/1ps
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  localparam WORDS = 256;

  reg [31:0] memory [0:WORDS-1];
  reg [31:0] dout;

  assign A_DOUT = dout;

  // BIST MULTIPLEXER
  wire        macro_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // STUCK BIT
  // Off by default. A run plants one by naming this instance as %m prints it, for example
  // +sram_stuck=tb.dut.u_macro +sram_stuck_word=5 +sram_stuck_bit=3 +sram_stuck_level=1.
  reg [8*256-1:0] stuck_path;
  reg [8*256-1:0] own_path;
  reg             stuck;
  reg [7:0]       stuck_word;
  reg [4:0]       stuck_bit;
  reg             stuck_level;

  initial begin
    stuck = 1'b0;
    $sformat(own_path, "%m");
    if ($value$plusargs("sram_stuck=%s", stuck_path)) begin
      stuck = stuck_path == own_path
              && $value$plusargs("sram_stuck_word=%d", stuck_word)
              && $value$plusargs("sram_stuck_bit=%d", stuck_bit)
              && $value$plusargs("sram_stuck_level=%d", stuck_level);
      if (stuck)
        $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_word, stuck_level);
    end
  end

  function [31:0] stored;
    input [7:0]  address;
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

  // NO WRITE-THROUGH
  // The collars issue reads and writes only. A write-through moves A_DOUT in a write cycle, and the
  // capture register behind it, loaded in every cycle, would then pass write data off as read data.
  // +sram_write_through lets a bench of the model itself use one.
  reg write_through_allowed;

  initial write_through_allowed = $test$plusargs("sram_write_through");

  always @(posedge macro_clk) begin
    if (armed && !write_through_allowed && men === 1'b1 && wen === 1'b1 && ren === 1'b1)
      $error("%m: write-through (%0s, A_WEN and A_REN both high) at address %0d", A_BIST_EN ? "BIST port" : "functional port",
             addr);
  end

  // PIN TIMING
  // An input that changes inside the window around a clock edge is flagged when the Liberty's
  // condition for its setup and hold arcs holds. A change at the edge itself is a register on the
  // same clock in a simulation without delays. 1 ns on each side covers every setup time of the slow
  // Liberty (at most 0.97 ns, A_MEN falling) and every hold of the enables (at most 0.94 ns, A_REN).
  // Address and data holds pass 1 ns only at clock slews of 0.19 ns and more.
  localparam real SETUP_NS = 1.0;
  localparam real HOLD_NS = 1.0;
  localparam      PINS = 12;

  realtime edge_at;
  realtime changed_at [0:PINS-1];
  reg      checked_at_edge [0:PINS-1];
  integer  pin;

  initial begin
    edge_at = 0.0;
    for (pin = 0; pin < PINS; pin = pin + 1) begin
      changed_at[pin] = 0.0;
      checked_at_edge[pin] = 1'b0;
    end
  end

  function [8*12-1:0] pin_name;
    input integer index;
    case (index)
      0:       pin_name = "A_MEN";
      1:       pin_name = "A_WEN";
      2:       pin_name = "A_REN";
      3:       pin_name = "A_ADDR";
      4:       pin_name = "A_DIN";
      5:       pin_name = "A_BM";
      6:       pin_name = "A_BIST_MEN";
      7:       pin_name = "A_BIST_WEN";
      8:       pin_name = "A_BIST_REN";
      9:       pin_name = "A_BIST_ADDR";
      10:      pin_name = "A_BIST_DIN";
      default: pin_name = "A_BIST_BM";
    endcase
  endfunction

  function checked;
    input integer index;
    case (index)
      0, 6:    checked = 1'b1;
      1, 2:    checked = A_MEN !== 1'b0;
      3:       checked = A_MEN !== 1'b0 && (A_WEN !== 1'b0 || A_REN !== 1'b0);
      4, 5:    checked = A_MEN !== 1'b0 && A_WEN !== 1'b0;
      7, 8:    checked = A_BIST_MEN !== 1'b0;
      9:       checked = A_BIST_MEN !== 1'b0 && (A_BIST_WEN !== 1'b0 || A_BIST_REN !== 1'b0);
      default: checked = A_BIST_MEN !== 1'b0 && A_BIST_WEN !== 1'b0;
    endcase
  endfunction

  task changed;
    input integer index;
    begin
      if (armed && $realtime != edge_at) begin
        if ($realtime - edge_at < HOLD_NS && checked_at_edge[index])
          $error("%0s: %0s changed %0.3f ns after a clock edge, inside its hold window", own_path, pin_name(index),
                 $realtime - edge_at);
        changed_at[index] = $realtime;
      end
    end
  endtask

  always @(A_MEN)       changed(0);
  always @(A_WEN)       changed(1);
  always @(A_REN)       changed(2);
  always @(A_ADDR)      changed(3);
  always @(A_DIN)       changed(4);
  always @(A_BM)        changed(5);
  always @(A_BIST_MEN)  changed(6);
  always @(A_BIST_WEN)  changed(7);
  always @(A_BIST_REN)  changed(8);
  always @(A_BIST_ADDR) changed(9);
  always @(A_BIST_DIN)  changed(10);
  always @(A_BIST_BM)   changed(11);

  always @(posedge macro_clk) begin
    for (pin = 0; pin < PINS; pin = pin + 1) begin
      if (armed && changed_at[pin] > edge_at && $realtime - changed_at[pin] < SETUP_NS && checked(pin))
        $error("%m: %0s changed %0.3f ns before a clock edge, inside its setup window", pin_name(pin),
               $realtime - changed_at[pin]);
      checked_at_edge[pin] = checked(pin);
    end
    edge_at = $realtime;
  end

  // RESET HOLD OF A_BIST_EN
  // A change later than HOLD_NS after an edge is not a register on the macro's clock, so a memory
  // enable that falls there comes from a reset. A_BIST_EN must then keep its value for two more
  // edges, because the macro may have taken an access at the first.
  integer edges_since_drop;

  initial edges_since_drop = 3;

  always @(negedge A_MEN or negedge A_BIST_MEN)
    if (armed && $realtime - edge_at > HOLD_NS)
      edges_since_drop = 0;

  always @(posedge macro_clk)
    if (edges_since_drop < 3)
      edges_since_drop = edges_since_drop + 1;

  always @(A_BIST_EN)
    if (armed && bist_en_known && edges_since_drop < 3)
      $error("%m: A_BIST_EN changed to %b at edge %0d after a memory enable fell between edges, a reset must hold it for two edges",
             A_BIST_EN, edges_since_drop);

endmodule
