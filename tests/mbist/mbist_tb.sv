`timescale 1ns / 1ps

module mbist_tb;

  localparam real CORE_HALF_NS = 4.0;
  // 52 ns SCLK from an odd start keeps every host edge between core_clk edges.
  localparam real SPI_HALF_NS = 26.0;
  localparam real TIMEOUT_NS = 1.0e6;
  localparam int  MAX_CYCLES = 40000;
  localparam int  MARCH_CYCLES = 2 * 10 * 512;
  localparam int  MAX_POLLS = 200;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h0002;
  localparam logic [15:0] REG_MBIST_FAIL = 16'h0003;
  localparam logic [15:0] REG_MBIST_CYCLES = 16'h0004;

  // CHIP PINS
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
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

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "MBIST GATE FAIL: time-out at %0t", $realtime);
  end

  // REPORTING
  int errors = 0;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      errors++;
      $error("%s", text);
    end
  endfunction

  // UPLOAD WATCH
  // upload_valid must be known from the end of reset, and low from the start write until done is read.
  logic watching = 1'b0;
  logic forbidden = 1'b0;
  int   unknown_valid = 0;
  int   valid_in_run = 0;

  always @(negedge core_clk) begin
    if (watching && $isunknown(upload_valid))
      unknown_valid++;
    if (forbidden && upload_valid !== 1'b0)
      valid_in_run++;
  end

  // SPI HOST
  // Mode 0. MOSI changes with the falling SCLK edge, half a period ahead of the rising edge that
  // samples it, and MISO is read at each rising edge.
  task automatic spi_frame(input logic read, input logic [15:0] address, input logic [31:0] data,
                           output logic [63:0] received, output realtime last_rise);
    logic [63:0] sent;
    int          edges;
    sent = read ? {8'h80, address, 40'd0} : {8'h00, address, data, 8'd0};
    edges = read ? 64 : 56;
    received = '0;
    spi_mosi = sent[63];
    spi_cs_n = 1'b0;
    for (int i = 0; i < edges; i++) begin
      #(SPI_HALF_NS) spi_sclk = 1'b1;
      received[63 - i] = spi_miso;
      last_rise = $realtime;
      #(SPI_HALF_NS) spi_sclk = 1'b0;
      spi_mosi = (i < 63) ? sent[62 - i] : 1'b0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SPI_HALF_NS);
  endtask

  function automatic void check_frame(logic [63:0] received, logic read, logic [15:0] address);
    string what;
    what = $sformatf("%s %04h", read ? "read" : "write", address);
    check(!$isunknown(received), $sformatf("%s: MISO unknown, %016h", what, received));
    check(received[63:56] ==? 8'b10?0_0000,
          $sformatf("%s: status byte %02h, the last access was not done or failed", what, received[63:56]));
    check(received[55:32] == '0, $sformatf("%s: MISO not 0 after the status byte", what));
    if (!read)
      check(received[31:0] == '0, $sformatf("%s: MISO not 0 during the data", what));
  endfunction

  // A write is issued at its last rising edge.
  task automatic reg_write(logic [15:0] address, logic [31:0] value, output realtime issue_time);
    logic [63:0] received;
    spi_frame(1'b0, address, value, received, issue_time);
    check_frame(received, 1'b0, address);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    logic [63:0] received;
    realtime     last_rise;
    spi_frame(1'b1, address, 32'd0, received, last_rise);
    check_frame(received, 1'b1, address);
    value = received[31:0];
  endtask

  // RUN
  int          expect_fail = -1;
  logic [31:0] value;
  logic [31:0] status;
  logic [31:0] fail_flags;
  logic [31:0] run_cycles;
  logic [31:0] expected_flags;
  logic [31:0] expected_status;
  realtime     start_time;
  realtime     done_time;
  int          polls;

  initial begin
    void'($value$plusargs("expect_fail=%d", expect_fail));
    expected_flags = (expect_fail < 0) ? 32'd0 : 32'd1 << expect_fail;
    expected_status = (expect_fail < 0) ? 32'h2 : 32'h6 | (32'(expect_fail) << 4);

    // RESET
    // rst_n rises while spi_cs_n is high, 20 core cycles after the start.
    repeat (20) @(negedge core_clk);
    #1.0 rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    watching = 1'b1;
    #1.0;

    reg_read(REG_ID, value);
    check(value === 32'hE1BE_0001, $sformatf("ID %08h", value));

    // START AND POLL
    forbidden = 1'b1;
    reg_write(REG_CONTROL, 32'h4, start_time);
    polls = 0;
    do begin
      reg_read(REG_MBIST_STATUS, status);
      polls++;
    end while (status[0] === 1'b1 && polls < MAX_POLLS);
    done_time = $realtime;
    forbidden = 1'b0;
    check(status[1:0] === 2'b10, $sformatf("MBIST_STATUS %08h after %0d polls, the run has not ended", status, polls));

    // RESULT
    reg_read(REG_MBIST_FAIL, fail_flags);
    reg_read(REG_MBIST_CYCLES, run_cycles);
    $display("MBIST_STATUS %08h, MBIST_FAIL %08h, MBIST_CYCLES %0d, %0d polls", status, fail_flags, run_cycles, polls);
    check(status === expected_status, $sformatf("MBIST_STATUS %08h, expected %08h", status, expected_status));
    check(fail_flags === expected_flags, $sformatf("MBIST_FAIL %08h, expected %08h", fail_flags, expected_flags));
    check(run_cycles >= MARCH_CYCLES && run_cycles < MAX_CYCLES,
          $sformatf("MBIST_CYCLES %0d, expected %0d or more and under %0d", run_cycles, MARCH_CYCLES, MAX_CYCLES));
    check(unknown_valid == 0, $sformatf("upload_valid unknown at %0d core cycles", unknown_valid));
    check(valid_in_run == 0, $sformatf("upload_valid asserted at %0d core cycles during the run", valid_in_run));

    if (errors > 0)
      $fatal(1, "MBIST GATE FAIL: %0d errors", errors);
    if (expect_fail < 0)
      $display("MBIST GATE PASS: %0d cycles (%.2f us at 125 MHz), done read %.2f us after the start write, MBIST_FAIL %08h",
               run_cycles, run_cycles * 2.0 * CORE_HALF_NS / 1000.0, (done_time - start_time) / 1000.0, fail_flags);
    else
      $display("MBIST GATE FAULT CAUGHT: MBIST_FAIL %08h, first failing macro %0d, %0d cycles",
               fail_flags, status[8:4], run_cycles);
    $finish;
  end

endmodule
