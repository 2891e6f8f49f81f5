`timescale 1ns / 1ps

module scan_tb;
  import scan_plan_pkg::*;

  localparam real SHIFT_HALF_NS = 20.0;
  localparam int SHIFTS = LONGEST + 200;

  // CHIP PINS
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        trig_in = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [31:0] chan_io;
  wire         upload_clk;
  wire         upload_valid;
  wire  [15:0] upload_data;
  wire         spi_miso;
  wire         trig_out;

  for (genvar i = 0; i < 32; i++) begin : g_pad
    if (i % 4 == 0) begin : g_scan_in
      assign chan_io[i] = scan_in[i / 4];
    end else begin : g_pull
      pullup (chan_io[i]);
    end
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

  // PATTERNS
  logic load_bits [8][SHIFTS];
  logic unload_bits [8][SHIFTS];
  int   errors = 0;
  int   checked = 0;

  task automatic expect_bit(int chain, int shift, logic expected, string what);
    checked++;
    if (upload_data[chain] !== expected) begin
      errors++;
      if (errors <= 20)
        $error("chain %0d, %s, shift %0d: upload_data is %b, expected %b", chain, what, shift, upload_data[chain], expected);
    end
  endtask

  // One shift: outputs are read and inputs set at the falling edge, the chains move at the rising edge.
  task automatic shift(int count, ref logic bits [8][SHIFTS], input string what);
    for (int n = 0; n < count; n++) begin
      for (int k = 0; k < 8; k++) begin
        if (n >= CHAIN_LENGTH[k])
          expect_bit(k, n, bits[k][n - CHAIN_LENGTH[k]], what);
        scan_in[k] = bits[k][n];
      end
      #(SHIFT_HALF_NS) core_clk = 1'b1;
      #(SHIFT_HALF_NS) core_clk = 1'b0;
    end
  endtask

  // RUN
  logic launched;
  int   unload_shift;

  initial begin
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n < SHIFTS; n++) begin
        load_bits[k][n] = $urandom_range(0, 1);
        unload_bits[k][n] = $urandom_range(0, 1);
      end
    end

    // The launched bit differs from what the capturing flop holds, so a missed capture shows.
    load_bits[LAUNCH_CHAIN][SHIFTS - 1 - LAUNCH_POSITION] = ~load_bits[CAPTURE_CHAIN][SHIFTS - 1 - CAPTURE_POSITION];

    repeat (4) begin
      #(SHIFT_HALF_NS) core_clk = 1'b1;
      #(SHIFT_HALF_NS) core_clk = 1'b0;
    end
    rst_n = 1'b1;

    // LOAD AND FLUSH
    shift(SHIFTS, load_bits, "load");

    // CAPTURE
    // After the load, position p of chain k holds the bit shifted in SHIFTS - 1 - p shifts ago.
    launched = load_bits[LAUNCH_CHAIN][SHIFTS - 1 - LAUNCH_POSITION];
    // scan_en returns before the falling edge, so the falling-edge flops of the SPI port shift and
    // do not capture.
    scan_en = 1'b0;
    #(SHIFT_HALF_NS) core_clk = 1'b1;
    #(SHIFT_HALF_NS / 2) scan_en = 1'b1;
    #(SHIFT_HALF_NS / 2) core_clk = 1'b0;

    // UNLOAD
    // The captured flop reaches the output after CHAIN_LENGTH - 1 - CAPTURE_POSITION shifts.
    unload_shift = CHAIN_LENGTH[CAPTURE_CHAIN] - 1 - CAPTURE_POSITION;
    fork
      shift(SHIFTS, unload_bits, "unload");
      begin
        repeat (unload_shift) @(posedge core_clk);
        @(negedge core_clk);
        #1;
        expect_bit(CAPTURE_CHAIN, unload_shift, launched ^ CAPTURE_INVERTS, "capture");
      end
    join

    for (int k = 0; k < 8; k++)
      $display("chain %0d: %0d shifts", k, CHAIN_LENGTH[k]);
    $display("capture %s: launched %b", CAPTURE_PATH, launched);
    if (errors == 0)
      $display("SCAN SHIFT PASS, %0d bits checked", checked);
    else
      $error("%0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
