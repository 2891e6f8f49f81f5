// Elbe-BAE chip: pad ring, top units and the four channel partitions.
module elbe_top (
  inout  wire  [31:0] chan_io,
  output wire         upload_clk,
  output wire         upload_valid,
  output wire  [15:0] upload_data,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         trig_in,
  output wire         trig_out,
  input  wire         test_mode,
  input  wire         scan_en
);

  localparam int COMPARATORS = elbe_pkg::COMPARATORS;

  localparam int HITS = 8 * COMPARATORS;

  // The partitions get time_count two registers after the counter and stamp an
  // event three cycles after its last sample was captured, so the counter runs
  // one cycle behind the timestamp and starts at -1.
  localparam logic [47:0] TIME_START = '1;

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north_2 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

  // CONTROL INPUT PADS
  logic clk;
  logic rst_n_pad;
  logic test_mode_pad;
  logic scan_en_pad;
  logic trig_in_pad;
  logic spi_sclk_pad;
  logic spi_cs_n_pad;
  logic spi_mosi_pad;

  pad_input u_pad_core_clk  (.pad(core_clk),  .core_in(clk));
  pad_input u_pad_rst_n     (.pad(rst_n),     .core_in(rst_n_pad));
  pad_input u_pad_test_mode (.pad(test_mode), .core_in(test_mode_pad));
  pad_input u_pad_scan_en   (.pad(scan_en),   .core_in(scan_en_pad));
  pad_input u_pad_trig_in   (.pad(trig_in),   .core_in(trig_in_pad));
  pad_input u_pad_spi_sclk  (.pad(spi_sclk),  .core_in(spi_sclk_pad));
  pad_input u_pad_spi_cs_n  (.pad(spi_cs_n),  .core_in(spi_cs_n_pad));
  pad_input u_pad_spi_mosi  (.pad(spi_mosi),  .core_in(spi_mosi_pad));

  // CONTROL OUTPUT PADS
  logic spi_miso_core;
  logic spi_miso_enable;
  logic trig_out_core;

  pad_tristate u_pad_spi_miso (.pad(spi_miso), .core_out(spi_miso_core), .core_enable(spi_miso_enable));
  pad_output   u_pad_trig_out (.pad(trig_out), .core_out(trig_out_core));

  // UPLOAD PADS
  logic        upload_clk_core;
  logic        upload_valid_core;
  logic [15:0] upload_data_core;

  pad_output_16ma u_pad_upload_clk   (.pad(upload_clk),   .core_out(upload_clk_core));
  pad_output_16ma u_pad_upload_valid (.pad(upload_valid), .core_out(upload_valid_core));

  pad_output_16ma u_pad_upload_data_0  (.pad(upload_data[0]),  .core_out(upload_data_core[0]));
  pad_output_16ma u_pad_upload_data_1  (.pad(upload_data[1]),  .core_out(upload_data_core[1]));
  pad_output_16ma u_pad_upload_data_2  (.pad(upload_data[2]),  .core_out(upload_data_core[2]));
  pad_output_16ma u_pad_upload_data_3  (.pad(upload_data[3]),  .core_out(upload_data_core[3]));
  pad_output_16ma u_pad_upload_data_4  (.pad(upload_data[4]),  .core_out(upload_data_core[4]));
  pad_output_16ma u_pad_upload_data_5  (.pad(upload_data[5]),  .core_out(upload_data_core[5]));
  pad_output_16ma u_pad_upload_data_6  (.pad(upload_data[6]),  .core_out(upload_data_core[6]));
  pad_output_16ma u_pad_upload_data_7  (.pad(upload_data[7]),  .core_out(upload_data_core[7]));
  pad_output_16ma u_pad_upload_data_8  (.pad(upload_data[8]),  .core_out(upload_data_core[8]));
  pad_output_16ma u_pad_upload_data_9  (.pad(upload_data[9]),  .core_out(upload_data_core[9]));
  pad_output_16ma u_pad_upload_data_10 (.pad(upload_data[10]), .core_out(upload_data_core[10]));
  pad_output_16ma u_pad_upload_data_11 (.pad(upload_data[11]), .core_out(upload_data_core[11]));
  pad_output_16ma u_pad_upload_data_12 (.pad(upload_data[12]), .core_out(upload_data_core[12]));
  pad_output_16ma u_pad_upload_data_13 (.pad(upload_data[13]), .core_out(upload_data_core[13]));
  pad_output_16ma u_pad_upload_data_14 (.pad(upload_data[14]), .core_out(upload_data_core[14]));
  pad_output_16ma u_pad_upload_data_15 (.pad(upload_data[15]), .core_out(upload_data_core[15]));

  // CHANNEL PADS
  // The partition drives the pad cells directly. Its channels hold their enables off in every
  // reset and during MBIST, and it gates them with test_mode behind its pin register.
  logic [31:0] chan_in;
  logic [31:0] chan_out;
  logic [31:0] chan_drive;

  pad_bidir u_pad_chan_io_0  (.pad(chan_io[0]),  .core_out(chan_out[0]),  .core_enable(chan_drive[0]),  .core_in(chan_in[0]));
  pad_bidir u_pad_chan_io_1  (.pad(chan_io[1]),  .core_out(chan_out[1]),  .core_enable(chan_drive[1]),  .core_in(chan_in[1]));
  pad_bidir u_pad_chan_io_2  (.pad(chan_io[2]),  .core_out(chan_out[2]),  .core_enable(chan_drive[2]),  .core_in(chan_in[2]));
  pad_bidir u_pad_chan_io_3  (.pad(chan_io[3]),  .core_out(chan_out[3]),  .core_enable(chan_drive[3]),  .core_in(chan_in[3]));
  pad_bidir u_pad_chan_io_4  (.pad(chan_io[4]),  .core_out(chan_out[4]),  .core_enable(chan_drive[4]),  .core_in(chan_in[4]));
  pad_bidir u_pad_chan_io_5  (.pad(chan_io[5]),  .core_out(chan_out[5]),  .core_enable(chan_drive[5]),  .core_in(chan_in[5]));
  pad_bidir u_pad_chan_io_6  (.pad(chan_io[6]),  .core_out(chan_out[6]),  .core_enable(chan_drive[6]),  .core_in(chan_in[6]));
  pad_bidir u_pad_chan_io_7  (.pad(chan_io[7]),  .core_out(chan_out[7]),  .core_enable(chan_drive[7]),  .core_in(chan_in[7]));
  pad_bidir u_pad_chan_io_8  (.pad(chan_io[8]),  .core_out(chan_out[8]),  .core_enable(chan_drive[8]),  .core_in(chan_in[8]));
  pad_bidir u_pad_chan_io_9  (.pad(chan_io[9]),  .core_out(chan_out[9]),  .core_enable(chan_drive[9]),  .core_in(chan_in[9]));
  pad_bidir u_pad_chan_io_10 (.pad(chan_io[10]), .core_out(chan_out[10]), .core_enable(chan_drive[10]), .core_in(chan_in[10]));
  pad_bidir u_pad_chan_io_11 (.pad(chan_io[11]), .core_out(chan_out[11]), .core_enable(chan_drive[11]), .core_in(chan_in[11]));
  pad_bidir u_pad_chan_io_12 (.pad(chan_io[12]), .core_out(chan_out[12]), .core_enable(chan_drive[12]), .core_in(chan_in[12]));
  pad_bidir u_pad_chan_io_13 (.pad(chan_io[13]), .core_out(chan_out[13]), .core_enable(chan_drive[13]), .core_in(chan_in[13]));
  pad_bidir u_pad_chan_io_14 (.pad(chan_io[14]), .core_out(chan_out[14]), .core_enable(chan_drive[14]), .core_in(chan_in[14]));
  pad_bidir u_pad_chan_io_15 (.pad(chan_io[15]), .core_out(chan_out[15]), .core_enable(chan_drive[15]), .core_in(chan_in[15]));
  pad_bidir u_pad_chan_io_16 (.pad(chan_io[16]), .core_out(chan_out[16]), .core_enable(chan_drive[16]), .core_in(chan_in[16]));
  pad_bidir u_pad_chan_io_17 (.pad(chan_io[17]), .core_out(chan_out[17]), .core_enable(chan_drive[17]), .core_in(chan_in[17]));
  pad_bidir u_pad_chan_io_18 (.pad(chan_io[18]), .core_out(chan_out[18]), .core_enable(chan_drive[18]), .core_in(chan_in[18]));
  pad_bidir u_pad_chan_io_19 (.pad(chan_io[19]), .core_out(chan_out[19]), .core_enable(chan_drive[19]), .core_in(chan_in[19]));
  pad_bidir u_pad_chan_io_20 (.pad(chan_io[20]), .core_out(chan_out[20]), .core_enable(chan_drive[20]), .core_in(chan_in[20]));
  pad_bidir u_pad_chan_io_21 (.pad(chan_io[21]), .core_out(chan_out[21]), .core_enable(chan_drive[21]), .core_in(chan_in[21]));
  pad_bidir u_pad_chan_io_22 (.pad(chan_io[22]), .core_out(chan_out[22]), .core_enable(chan_drive[22]), .core_in(chan_in[22]));
  pad_bidir u_pad_chan_io_23 (.pad(chan_io[23]), .core_out(chan_out[23]), .core_enable(chan_drive[23]), .core_in(chan_in[23]));
  pad_bidir u_pad_chan_io_24 (.pad(chan_io[24]), .core_out(chan_out[24]), .core_enable(chan_drive[24]), .core_in(chan_in[24]));
  pad_bidir u_pad_chan_io_25 (.pad(chan_io[25]), .core_out(chan_out[25]), .core_enable(chan_drive[25]), .core_in(chan_in[25]));
  pad_bidir u_pad_chan_io_26 (.pad(chan_io[26]), .core_out(chan_out[26]), .core_enable(chan_drive[26]), .core_in(chan_in[26]));
  pad_bidir u_pad_chan_io_27 (.pad(chan_io[27]), .core_out(chan_out[27]), .core_enable(chan_drive[27]), .core_in(chan_in[27]));
  pad_bidir u_pad_chan_io_28 (.pad(chan_io[28]), .core_out(chan_out[28]), .core_enable(chan_drive[28]), .core_in(chan_in[28]));
  pad_bidir u_pad_chan_io_29 (.pad(chan_io[29]), .core_out(chan_out[29]), .core_enable(chan_drive[29]), .core_in(chan_in[29]));
  pad_bidir u_pad_chan_io_30 (.pad(chan_io[30]), .core_out(chan_out[30]), .core_enable(chan_drive[30]), .core_in(chan_in[30]));
  pad_bidir u_pad_chan_io_31 (.pad(chan_io[31]), .core_out(chan_out[31]), .core_enable(chan_drive[31]), .core_in(chan_in[31]));

  // CLOCK AND RESET
  logic spi_clk;
  logic rst_sync_n;
  logic core_rst_n;
  logic upload_rst_n;
  logic upload_stop;
  logic chan_reset;
  logic core_in_reset;
  logic core_in_reset_flag;
  logic hold_granted;
  logic soft_reset_request;
  logic mbist_hold_request;
  logic mbist_stop;
  logic upload_busy;

  // The SPI flops run on core_clk in test mode so that they can be scanned.
  clock_mux u_spi_clock_mux (
    .clk0   (spi_sclk_pad),
    .clk1   (clk),
    .select (test_mode_pad),
    .clk_out(spi_clk)
  );

  // The MISO register takes the falling SCLK edge as the rising edge of an inverted clock.
  logic spi_sclk_n;
  logic spi_transmit_clk;

  clock_inverter u_spi_clock_inverter (
    .clk  (spi_sclk_pad),
    .clk_n(spi_sclk_n)
  );

  clock_mux u_spi_transmit_clock_mux (
    .clk0   (spi_sclk_n),
    .clk1   (clk),
    .select (test_mode_pad),
    .clk_out(spi_transmit_clk)
  );

  core_reset u_core_reset (
    .clk               (clk),
    .rst_n             (rst_n_pad),
    .test_mode         (test_mode_pad),
    .soft_request      (soft_reset_request),
    .hold_request      (mbist_hold_request),
    .upload_busy       (upload_busy),
    .rst_sync_n        (rst_sync_n),
    .core_rst_n        (core_rst_n),
    .upload_rst_n      (upload_rst_n),
    .upload_stop       (upload_stop),
    .chan_reset        (chan_reset),
    .core_in_reset     (core_in_reset),
    .core_in_reset_flag(core_in_reset_flag),
    .hold_granted      (hold_granted),
    .mbist_stop        (mbist_stop)
  );

  // SPI PORT AND REGISTER MASTER
  logic        request_toggle;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        answer_toggle;
  logic        answer_failed;
  logic [31:0] answer_data;

  spi_port u_spi_port (
    .spi_clk        (spi_clk),
    .transmit_clk   (spi_transmit_clk),
    .rst_n          (rst_n_pad),
    .test_mode      (test_mode_pad),
    .spi_cs_n       (spi_cs_n_pad),
    .spi_mosi       (spi_mosi_pad),
    .spi_miso       (spi_miso_core),
    .spi_miso_enable(spi_miso_enable),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .answer_toggle  (answer_toggle),
    .answer_failed  (answer_failed),
    .answer_data    (answer_data),
    .core_in_reset  (core_in_reset_flag)
  );

  logic        top_access;
  logic        top_write;
  logic [11:0] top_address;
  logic [31:0] top_write_data;
  logic [31:0] top_read_data;
  logic [3:0]  pair_request;
  logic        pair_write;
  logic [11:0] pair_address;
  logic [31:0] pair_write_data;
  logic [3:0]  pair_ack;
  logic [31:0] pair_read_data [4];
  logic        mbist_busy;

  reg_master u_reg_master (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .core_rst_n     (core_rst_n),
    .core_in_reset  (core_in_reset),
    .mbist_busy     (mbist_busy),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .answer_toggle  (answer_toggle),
    .answer_failed  (answer_failed),
    .answer_data    (answer_data),
    .top_request    (top_access),
    .top_write      (top_write),
    .top_address    (top_address),
    .top_write_data (top_write_data),
    .top_read_data  (top_read_data),
    .pair_request   (pair_request),
    .pair_write     (pair_write),
    .pair_address   (pair_address),
    .pair_write_data(pair_write_data),
    .pair_ack       (pair_ack),
    .pair_read_data (pair_read_data)
  );

  // TOP REGISTERS
  logic                 upload_hold;
  logic                 mbist_start;
  logic                 mbist_done;
  logic                 mbist_failed;
  logic [4:0]           mbist_first_fail;
  logic [17:0]          mbist_fail_flags;
  logic [15:0]          mbist_cycles;
  logic [47:0]          time_count;
  logic                 record_sent;
  logic                 trig_arm;
  logic                 trig_disarm;
  logic [2:0]           trig_last_stage;
  logic [7:0][HITS-1:0] stage_mask;
  logic [7:0]           stage_trig_in;
  logic [7:0][15:0]     stage_needed;
  logic [7:0][15:0]     stage_timeout;
  logic                 trig_armed;
  logic                 trig_triggered;
  logic                 trig_timed_out;
  logic [2:0]           trig_stage;

  top_regs #(
    .HITS(HITS)
  ) u_top_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access            (top_access),
    .write             (top_write),
    .address           (top_address),
    .write_data        (top_write_data),
    .read_data         (top_read_data),
    .soft_reset_request(soft_reset_request),
    .upload_hold       (upload_hold),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_failed      (mbist_failed),
    .mbist_first_fail  (mbist_first_fail),
    .mbist_fail_flags  (mbist_fail_flags),
    .mbist_cycles      (mbist_cycles),
    .time_count        (time_count),
    .record_sent       (record_sent),
    .trig_arm          (trig_arm),
    .trig_disarm       (trig_disarm),
    .trig_last_stage   (trig_last_stage),
    .stage_mask        (stage_mask),
    .stage_trig_in     (stage_trig_in),
    .stage_needed      (stage_needed),
    .stage_timeout     (stage_timeout),
    .trig_armed        (trig_armed),
    .trig_triggered    (trig_triggered),
    .trig_timed_out    (trig_timed_out),
    .trig_stage        (trig_stage)
  );

  // TIMESTAMP
  timestamp #(
    .START(TIME_START)
  ) u_timestamp (
    .clk  (clk),
    .rst_n(core_rst_n),
    .count(time_count)
  );

  // TRIGGER SEQUENCER
  logic [HITS-1:0] hits;
  logic            trig_mark;

  trig_sequencer #(
    .HITS(HITS)
  ) u_trig_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hits         (hits),
    .trig_in      (trig_in_pad),
    .arm          (trig_arm),
    .disarm       (trig_disarm),
    .last_stage   (trig_last_stage),
    .stage_mask   (stage_mask),
    .stage_trig_in(stage_trig_in),
    .stage_needed (stage_needed),
    .stage_timeout(stage_timeout),
    .armed        (trig_armed),
    .triggered    (trig_triggered),
    .timed_out    (trig_timed_out),
    .stage        (trig_stage),
    .trig_out     (trig_out_core),
    .trig_mark    (trig_mark)
  );

  // UPLOAD PATH
  logic [7:0]  rec_avail;
  logic [7:0]  rec_pop;
  logic [3:0]  rec_valid;
  logic [3:0]  rec_chan;
  logic [31:0] rec_data [4];
  logic        staging_write;
  logic [31:0] staging_write_data;
  logic        read_taken;
  logic        record_ready;
  logic [31:0] record_data;
  logic        record_take;

  upload_arbiter u_upload_arbiter (
    .clk        (clk),
    .rst_n      (upload_rst_n),
    .rec_avail  (rec_avail),
    .rec_pop    (rec_pop),
    .rec_valid  (rec_valid),
    .rec_chan   (rec_chan),
    .rec_data   (rec_data),
    .write_valid(staging_write),
    .write_data (staging_write_data),
    .read_taken (read_taken)
  );

  logic       bist_enable;
  logic       bist_clear;
  logic [8:0] bist_addr;
  logic       bist_write;
  logic       bist_read;
  logic [1:0] bist_background;
  logic [1:0] staging_fail;
  logic       staging_done;

  staging_buffer u_staging (
    .clk            (clk),
    .rst_n          (upload_rst_n),
    .collar_rst_n   (core_rst_n),
    .test_mode      (test_mode_pad),
    .write_valid    (staging_write),
    .write_data     (staging_write_data),
    .record_take    (record_take),
    .record_ready   (record_ready),
    .record_data    (record_data),
    .read_taken     (read_taken),
    .bist_enable    (bist_enable),
    .bist_clear     (bist_clear),
    .bist_addr      (bist_addr),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_background(bist_background),
    .bist_fail      (staging_fail),
    .bist_done      (staging_done)
  );

  // Scan chain tails of the top segments. The layout flow stitches the top
  // flops between the partition scan outputs and these nets.
  logic [7:0] segment_scan_out;
  logic [7:0] pair_scan_out;

  assign segment_scan_out = pair_scan_out;

  upload_port u_upload_port (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .rst_n       (upload_rst_n),
    .test_mode   (test_mode_pad),
    .hold        (upload_hold),
    .stop        (upload_stop),
    .record_ready(record_ready),
    .record_data (record_data),
    .record_take (record_take),
    .record_sent (record_sent),
    .busy        (upload_busy),
    .scan_tail   (segment_scan_out),
    .upload_clk  (upload_clk_core),
    .upload_valid(upload_valid_core),
    .upload_data (upload_data_core)
  );

  // MBIST
  logic [17:0] bist_fail;
  logic [4:0]  bist_done;

  mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (mbist_start),
    .stop           (mbist_stop),
    .hold_request   (mbist_hold_request),
    .hold_granted   (hold_granted),
    .bist_enable    (bist_enable),
    .bist_clear     (bist_clear),
    .bist_addr      (bist_addr),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_background(bist_background),
    .bist_fail      (bist_fail),
    .bist_done      (bist_done),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .failed         (mbist_failed),
    .first_fail     (mbist_first_fail),
    .fail_flags     (mbist_fail_flags),
    .cycles         (mbist_cycles)
  );

  assign bist_fail[17:16] = staging_fail;
  assign bist_done[4] = staging_done;

  // PARTITIONS
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic                     chan_reset_pin;
    logic                     reg_req_pin;
    logic                     reg_write_pin;
    logic [11:0]              reg_addr_pin;
    logic [31:0]              reg_wdata_pin;
    logic                     reg_ack_pin;
    logic [31:0]              reg_rdata_pin;
    logic [47:0]              time_count_pin;
    logic [1:0]               rec_pop_pin;
    logic [1:0]               rec_avail_pin;
    logic                     rec_valid_pin;
    logic                     rec_chan_pin;
    logic [31:0]              rec_data_pin;
    logic                     trig_mark_pin;
    logic [2*COMPARATORS-1:0] trig_hit_pin;
    logic                     bist_enable_pin;
    logic                     bist_clear_pin;
    logic [8:0]               bist_addr_pin;
    logic                     bist_write_pin;
    logic                     bist_read_pin;
    logic [1:0]               bist_background_pin;
    logic [3:0]               bist_fail_pin;
    logic                     bist_done_pin;

    pair_port #(
      .COMPARATORS(COMPARATORS)
    ) u_port (
      .clk               (clk),
      .rst_n             (rst_sync_n),
      .chan_reset_in     (chan_reset),
      .reg_req_in        (pair_request[p]),
      .reg_write_in      (pair_write),
      .reg_addr_in       (pair_address),
      .reg_wdata_in      (pair_write_data),
      .time_count_in     (time_count),
      .rec_pop_in        (rec_pop[2*p+1:2*p]),
      .trig_mark_in      (trig_mark),
      .bist_enable_in    (bist_enable),
      .bist_clear_in     (bist_clear),
      .bist_addr_in      (bist_addr),
      .bist_write_in     (bist_write),
      .bist_read_in      (bist_read),
      .bist_background_in(bist_background),
      .reg_ack_out       (pair_ack[p]),
      .reg_rdata_out     (pair_read_data[p]),
      .rec_avail_out     (rec_avail[2*p+1:2*p]),
      .rec_valid_out     (rec_valid[p]),
      .rec_chan_out      (rec_chan[p]),
      .rec_data_out      (rec_data[p]),
      .trig_hit_out      (hits[2*COMPARATORS*p +: 2*COMPARATORS]),
      .bist_fail_out     (bist_fail[4*p+3:4*p]),
      .bist_done_out     (bist_done[p]),
      .chan_reset        (chan_reset_pin),
      .reg_req           (reg_req_pin),
      .reg_write         (reg_write_pin),
      .reg_addr          (reg_addr_pin),
      .reg_wdata         (reg_wdata_pin),
      .reg_ack           (reg_ack_pin),
      .reg_rdata         (reg_rdata_pin),
      .time_count        (time_count_pin),
      .rec_pop           (rec_pop_pin),
      .rec_avail         (rec_avail_pin),
      .rec_valid         (rec_valid_pin),
      .rec_chan          (rec_chan_pin),
      .rec_data          (rec_data_pin),
      .trig_mark         (trig_mark_pin),
      .trig_hit          (trig_hit_pin),
      .bist_enable       (bist_enable_pin),
      .bist_clear        (bist_clear_pin),
      .bist_addr         (bist_addr_pin),
      .bist_write        (bist_write_pin),
      .bist_read         (bist_read_pin),
      .bist_background   (bist_background_pin),
      .bist_fail         (bist_fail_pin),
      .bist_done         (bist_done_pin)
    );

    // Chain 2p+c enters on the channel's pad 0 and leaves the partition on scan_out[c].
    channel_pair u_pair (
      .clk            (clk),
      .rst_n          (rst_n_pad),
      .chan_reset     (chan_reset_pin),
      .pad_in         (chan_in[8*p+7:8*p]),
      .pad_out        (chan_out[8*p+7:8*p]),
      .pad_oe         (chan_drive[8*p+7:8*p]),
      .reg_req        (reg_req_pin),
      .reg_write      (reg_write_pin),
      .reg_addr       (reg_addr_pin),
      .reg_wdata      (reg_wdata_pin),
      .reg_ack        (reg_ack_pin),
      .reg_rdata      (reg_rdata_pin),
      .time_count     (time_count_pin),
      .rec_pop        (rec_pop_pin),
      .rec_avail      (rec_avail_pin),
      .rec_valid      (rec_valid_pin),
      .rec_chan       (rec_chan_pin),
      .rec_data       (rec_data_pin),
      .trig_mark      (trig_mark_pin),
      .trig_hit       (trig_hit_pin),
      .bist_enable    (bist_enable_pin),
      .bist_clear     (bist_clear_pin),
      .bist_addr      (bist_addr_pin),
      .bist_write     (bist_write_pin),
      .bist_read      (bist_read_pin),
      .bist_background(bist_background_pin),
      .bist_fail      (bist_fail_pin),
      .bist_done      (bist_done_pin),
      .test_mode      (test_mode_pad),
      .scan_en        (scan_en_pad),
      .scan_in        ({chan_in[8*p+4], chan_in[8*p]}),
      .scan_out       (pair_scan_out[2*p+1:2*p])
    );
  end

endmodule
