`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_HALF_NS = 4.0;
  localparam real SPI_HALF_NS = 25.0;

  // CHIP PINS
  // Every input is driven from time 0. The chip itself starts unknown.
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        trig_in = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire  [31:0] chan_io;
  wire         upload_clk;
  wire         upload_valid;
  wire  [15:0] upload_data;
  wire         spi_miso;
  wire         trig_out;

  // An undriven channel pad reads 1 through its board pull-up, a pad driven to X reads X.
  for (genvar i = 0; i < 32; i++) begin : g_pad
    pullup (chan_io[i]);
  end

  elbe_top dut (
    .chan_io      (chan_io),
    .upload_clk   (upload_clk),
    .upload_valid (upload_valid),
    .upload_data  (upload_data),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .trig_in      (trig_in),
    .trig_out     (trig_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // CONTROL OUTPUT CHECK
  logic   checking = 1'b0;
  int     unknown_count = 0;
  longint cycle = 0;

  task automatic report(string pin, string value);
    unknown_count++;
    if (unknown_count <= 10)
      $error("cycle %0d: %s is %s", cycle, pin, value);
  endtask

  always @(negedge core_clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(upload_clk))
        report("upload_clk", $sformatf("%b", upload_clk));
      if ($isunknown(upload_valid))
        report("upload_valid", $sformatf("%b", upload_valid));
      if ($isunknown(trig_out))
        report("trig_out", $sformatf("%b", trig_out));
      if (!spi_cs_n && $isunknown(spi_miso))
        report("spi_miso", $sformatf("%b", spi_miso));
      if ($isunknown(chan_io))
        report("chan_io", $sformatf("%b", chan_io));
    end
  end

  // SPI READ
  task automatic spi_read(input logic [15:0] address, output logic [63:0] received);
    logic [63:0] sent;
    sent = {8'h80, address, 40'd0};
    received = '0;
    spi_mosi = sent[63];
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int i = 0; i < 64; i++) begin
      spi_sclk = 1'b1;
      received[63 - i] = spi_miso;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (i < 63)
        spi_mosi = sent[62 - i];
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // RUN
  logic [63:0] frame;

  initial begin
    repeat (3) @(posedge core_clk);
    #1.0;
    rst_n = 1'b0;

    // Reset is asynchronous, so every reset flop is known two edges after rst_n falls.
    repeat (2) @(posedge core_clk);
    #1.0;
    checking = 1'b1;
    repeat (6) @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;

    repeat (40) @(posedge core_clk);
    spi_read(16'h0000, frame);
    if (frame[31:0] !== 32'hE1BE_0001)
      $error("ID read %h, expected e1be0001 (status %h)", frame[31:0], frame[63:56]);

    repeat (200) @(posedge core_clk);
    spi_read(16'h0000, frame);
    if (frame[31:0] !== 32'hE1BE_0001)
      $error("second ID read %h, expected e1be0001", frame[31:0]);

    repeat (100) @(posedge core_clk);
    if (unknown_count == 0)
      $display("XPROP PASS after %0d cycles", cycle);
    else
      $error("%0d unknown control outputs after reset", unknown_count);
    $finish;
  end

endmodule
