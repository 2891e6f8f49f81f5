// One channel: bus side, record path, comparators, ring, image and registers.
module channel #(
  parameter int INDEX       = 0,
  parameter int COMPARATORS = elbe_pkg::COMPARATORS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   collar_rst_n,
  input  logic                   test_mode,
  input  logic                   hold,
  // PADS
  input  logic [3:0]             pad_in,
  output logic [3:0]             pad_out,
  output logic [3:0]             pad_oe,
  // REGISTER PORT
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [9:0]             reg_offset,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  // TIME AND TRIGGER
  input  logic [47:0]            event_time,
  input  logic [35:0]            epoch_before,  // event_time bits 47:12 less one
  input  logic                   trig_mark,
  output logic [COMPARATORS-1:0] hit,
  // POPS
  input  logic                   pop,
  output logic                   pop_accept,
  output logic                   available_next,
  output logic                   pop_ready,
  input  logic                   pop_taken,
  output logic [31:0]            pop_data,
  // BIST
  input  logic                   bist_enable,
  input  logic                   bist_clear,
  input  logic [8:0]             bist_addr,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [1:0]             bist_background,
  output logic                   bist_fail_ring,
  output logic                   bist_fail_image,
  output logic                   bist_busy
);

  // SETTINGS
  logic [1:0]  cfg_protocol;
  logic        cfg_filter2;
  logic [2:0]  cfg_spike_samples;
  logic        cfg_spi_cpol;
  logic        cfg_spi_cpha;
  logic        cfg_capture;
  logic        cfg_emu_enable;
  logic [6:0]  cfg_i2c_address;
  logic [6:0]  cfg_i3c_static_address;
  logic [47:0] cfg_pid;
  logic [7:0]  cfg_bcr;
  logic [7:0]  cfg_dcr;
  logic [31:0] cfg_mxds;

  logic [COMPARATORS-1:0][31:0] comp_pattern;
  logic [COMPARATORS-1:0][31:0] comp_mask;
  logic [COMPARATORS-1:0][15:0] comp_target;
  logic [COMPARATORS-1:0]       comp_enable;
  logic [COMPARATORS-1:0]       comp_clear;
  logic [COMPARATORS-1:0][15:0] comp_count;

  // BUS SIDE
  logic        image_read;
  logic [7:0]  image_address;
  logic [31:0] image_data;
  logic        image_data_valid;
  logic [6:0]  emu_dynamic_address;
  logic        emu_dynamic_valid;
  logic [3:0]  tracker_index;
  logic [71:0] tracker_entry;
  logic        evt_valid;
  logic [3:0]  evt_kind;
  logic [12:0] evt_payload;
  logic        evt_same_time;

  channel_bus #(
    .CHANNEL(INDEX)
  ) u_bus (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .pad_in                (pad_in),
    .pad_out               (pad_out),
    .pad_oe                (pad_oe),
    .cfg_protocol          (cfg_protocol),
    .cfg_filter2           (cfg_filter2),
    .cfg_spike_samples     (cfg_spike_samples),
    .cfg_spi_cpol          (cfg_spi_cpol),
    .cfg_spi_cpha          (cfg_spi_cpha),
    .cfg_emu_enable        (cfg_emu_enable),
    .cfg_i2c_address       (cfg_i2c_address),
    .cfg_i3c_static_address(cfg_i3c_static_address),
    .cfg_pid               (cfg_pid),
    .cfg_bcr               (cfg_bcr),
    .cfg_dcr               (cfg_dcr),
    .cfg_mxds              (cfg_mxds),
    .image_read            (image_read),
    .image_address         (image_address),
    .image_data            (image_data),
    .image_data_valid      (image_data_valid),
    .emu_dynamic_address   (emu_dynamic_address),
    .emu_dynamic_valid     (emu_dynamic_valid),
    .tracker_index         (tracker_index),
    .tracker_entry         (tracker_entry),
    .evt_valid             (evt_valid),
    .evt_kind              (evt_kind),
    .evt_payload           (evt_payload),
    .evt_same_time         (evt_same_time)
  );

  // RECORD BUILDER
  logic        record_valid;
  logic [31:0] record;
  logic [12:0] record_time;
  logic        record_follows;

  record_builder #(
    .CHANNEL(INDEX)
  ) u_builder (
    .clk          (clk),
    .rst_n        (rst_n),
    .evt_valid    (evt_valid),
    .evt_kind     (evt_kind),
    .evt_payload  (evt_payload),
    .evt_same_time(evt_same_time),
    .event_time   (event_time),
    .record_valid (record_valid),
    .record        (record),
    .record_time   (record_time),
    .record_follows(record_follows)
  );

  // COMPARATORS
  for (genvar k = 0; k < COMPARATORS; k++) begin : g_comparator
    trigger_comparator u_comparator (
      .clk         (clk),
      .rst_n       (rst_n),
      .record_valid(record_valid),
      .record      (record),
      .pattern     (comp_pattern[k]),
      .mask        (comp_mask[k]),
      .target      (comp_target[k]),
      .enable      (comp_enable[k]),
      .clear       (comp_clear[k]),
      .count       (comp_count[k]),
      .hit         (hit[k])
    );
  end

  // RING
  logic [9:0]  ring_fill;
  logic [15:0] ring_dropped;
  logic [31:0] record_count;
  logic        bist_busy_ring;
  logic        bist_busy_image;

  ring_writer u_ring (
    .clk            (clk),
    .rst_n          (rst_n),
    .collar_rst_n   (collar_rst_n),
    .test_mode      (test_mode),
    .hold           (hold),
    .capture_enable (cfg_capture),
    .record_valid   (record_valid),
    .record         (record),
    .record_time    (record_time),
    .record_follows (record_follows),
    .trig_mark      (trig_mark),
    .event_time     (event_time),
    .epoch_before   (epoch_before),
    .pop            (pop),
    .pop_accept     (pop_accept),
    .available_next (available_next),
    .pop_ready      (pop_ready),
    .pop_taken      (pop_taken),
    .pop_data       (pop_data),
    .fill           (ring_fill),
    .dropped        (ring_dropped),
    .written_count  (record_count),
    .bist_enable    (bist_enable),
    .bist_clear     (bist_clear),
    .bist_addr      (bist_addr),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_background(bist_background),
    .bist_fail      (bist_fail_ring),
    .bist_busy      (bist_busy_ring)
  );

  // IMAGE
  logic        image_request;
  logic        image_write;
  logic [7:0]  image_reg_address;
  logic [31:0] image_wdata;
  logic        image_grant;
  logic        image_read_valid;

  image_port u_image (
    .clk             (clk),
    .rst_n           (rst_n),
    .collar_rst_n    (collar_rst_n),
    .test_mode       (test_mode),
    .hold            (hold),
    .image_read      (image_read),
    .image_address   (image_address),
    .image_data      (image_data),
    .image_data_valid(image_data_valid),
    .request         (image_request),
    .request_write   (image_write),
    .request_address (image_reg_address),
    .request_data    (image_wdata),
    .grant           (image_grant),
    .read_valid      (image_read_valid),
    .bist_enable     (bist_enable),
    .bist_clear      (bist_clear),
    .bist_addr       (bist_addr),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_background (bist_background),
    .bist_fail       (bist_fail_image),
    .bist_busy       (bist_busy_image)
  );

  assign bist_busy = bist_busy_ring | bist_busy_image;

  // REGISTERS
  channel_regs #(
    .COMPARATORS(COMPARATORS)
  ) u_regs (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .req                   (reg_req),
    .write                 (reg_write),
    .offset                (reg_offset),
    .wdata                 (reg_wdata),
    .ack                   (reg_ack),
    .rdata                 (reg_rdata),
    .cfg_protocol          (cfg_protocol),
    .cfg_filter2           (cfg_filter2),
    .cfg_spike_samples     (cfg_spike_samples),
    .cfg_spi_cpol          (cfg_spi_cpol),
    .cfg_spi_cpha          (cfg_spi_cpha),
    .cfg_capture           (cfg_capture),
    .cfg_emu_enable        (cfg_emu_enable),
    .cfg_i2c_address       (cfg_i2c_address),
    .cfg_i3c_static_address(cfg_i3c_static_address),
    .cfg_pid               (cfg_pid),
    .cfg_bcr               (cfg_bcr),
    .cfg_dcr               (cfg_dcr),
    .cfg_mxds              (cfg_mxds),
    .comp_pattern          (comp_pattern),
    .comp_mask             (comp_mask),
    .comp_target           (comp_target),
    .comp_enable           (comp_enable),
    .comp_clear            (comp_clear),
    .comp_count            (comp_count),
    .emu_dynamic_address   (emu_dynamic_address),
    .emu_dynamic_valid     (emu_dynamic_valid),
    .ring_fill             (ring_fill),
    .ring_dropped          (ring_dropped),
    .record_count          (record_count),
    .tracker_index         (tracker_index),
    .tracker_entry         (tracker_entry),
    .image_request         (image_request),
    .image_write           (image_write),
    .image_address         (image_reg_address),
    .image_wdata           (image_wdata),
    .image_grant           (image_grant),
    .image_read_valid      (image_read_valid),
    .image_read_data       (image_data)
  );

endmodule
