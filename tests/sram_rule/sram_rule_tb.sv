`timescale 1ns/1ps

module sram_rule_tb;

  logic        clk = 1'b0;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [8:0]  addr = '0;
  logic [31:0] din = '0;
  logic [31:0] bm = '1;
  logic        bist_en = 1'bx;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [31:0] dout_512;
  logic [31:0] dout_256;
  string       sequence_name;
  int          errors = 0;

  always #4 clk = ~clk;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_ring (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
    .A_DOUT(dout_512), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
    .A_BIST_BM('1)
  );

  // The smaller macro shares the functional port and never enters BIST.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_image (
    .A_CLK(clk), .A_MEN(men & ~bist_en), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr[7:0]), .A_DIN(din), .A_DLY(1'b1),
    .A_DOUT(dout_256), .A_BM(bm), .A_BIST_CLK(clk), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(8'd0), .A_BIST_DIN(32'd0), .A_BIST_BM('1)
  );

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic expect_word(string what, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected) begin
      $display("FAIL %s: read %h, expected %h", what, actual, expected);
      errors++;
    end
  endtask

  // FUNCTIONAL ACCESS
  task automatic write_word(logic [8:0] address, logic [31:0] data, logic [31:0] mask);
    men = 1'b1; wen = 1'b1; ren = 1'b0; addr = address; din = data; bm = mask;
    step();
    men = 1'b0; wen = 1'b0; bm = '1;
  endtask

  task automatic read_word(logic [8:0] address, output logic [31:0] data);
    men = 1'b1; wen = 1'b0; ren = 1'b1; addr = address;
    step();
    men = 1'b0; ren = 1'b0;
    data = dout_512;
  endtask

  // BIST ACCESS
  task automatic bist_write(logic [8:0] address, logic [31:0] data);
    bist_men = 1'b1; bist_wen = 1'b1; bist_ren = 1'b0; bist_addr = address; bist_din = data;
    step();
    bist_men = 1'b0; bist_wen = 1'b0;
  endtask

  task automatic bist_read(logic [8:0] address, output logic [31:0] data);
    bist_men = 1'b1; bist_wen = 1'b0; bist_ren = 1'b1; bist_addr = address;
    step();
    bist_men = 1'b0; bist_ren = 1'b0;
    data = dout_512;
  endtask

  logic [31:0] word;

  initial begin
    if (!$value$plusargs("case=%s", sequence_name))
      sequence_name = "legal";

    // Unknown A_BIST_EN before reset must not be judged.
    men = 1'b1;
    step(3);
    men = 1'b0;
    bist_en = 1'b0;
    step(3);

    // WRITE, MASKED WRITE, READ
    write_word(9'd5, 32'h1234_5678, '1);
    write_word(9'd5, 32'hABCD_EF00, 32'hFFFF_0000);
    read_word(9'd5, word);
    expect_word("masked write", word, 32'hABCD_5678);
    expect_word("masked write, 256 words", dout_256, 32'hABCD_5678);
    step();
    expect_word("output held", dout_512, 32'hABCD_5678);

    // WRITE-THROUGH
    men = 1'b1; wen = 1'b1; ren = 1'b1; addr = 9'd300; din = 32'h0F0F_0F0F;
    step();
    men = 1'b0; wen = 1'b0; ren = 1'b0;
    expect_word("write-through", dout_512, 32'h0F0F_0F0F);

    // SWITCH TO BIST
    case (sequence_name)
      "before": begin
        men = 1'b1; ren = 1'b1;
        step();
        men = 1'b0; ren = 1'b0;
        bist_en = 1'b1;
        step();
      end
      "at": begin
        step();
        bist_en = 1'b1;
        bist_men = 1'b1; bist_ren = 1'b1;
        step();
        bist_men = 1'b0; bist_ren = 1'b0;
      end
      "after": begin
        step();
        bist_en = 1'b1;
        step();
        bist_men = 1'b1; bist_ren = 1'b1;
        step();
        bist_men = 1'b0; bist_ren = 1'b0;
      end
      default: begin
        step();
        bist_en = 1'b1;
        step(2);
      end
    endcase

    // BIST PORT OWNS THE ARRAY
    step();
    bist_read(9'd5, word);
    expect_word("BIST read of a functional write", word, 32'hABCD_5678);
    bist_write(9'd7, 32'h5555_AAAA);
    read_word(9'd7, word);
    expect_word("functional port ignored in BIST", word, 32'hABCD_5678);
    bist_read(9'd7, word);
    expect_word("BIST write", word, 32'h5555_AAAA);

    // BACK TO FUNCTIONAL
    step();
    bist_en = 1'b0;
    step(2);
    read_word(9'd7, word);
    expect_word("functional read of a BIST write", word, 32'h5555_AAAA);

    step(2);
    if (errors == 0)
      $display("SRAM RULE BENCH PASS %s", sequence_name);
    else
      $error("%0d mismatches", errors);
    $finish;
  end

endmodule
