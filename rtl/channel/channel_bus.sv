// Bus side of one channel: sampling, filter, decoders, tracker and target emulator.
module channel_bus
  import elbe_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  pad_in,
  output logic [3:0]  pad_out,
  output logic [3:0]  pad_oe,
  // configuration
  input  logic [1:0]  cfg_protocol,
  input  logic        cfg_filter2,
  input  logic [2:0]  cfg_spike_samples,
  input  logic        cfg_spi_cpol,
  input  logic        cfg_spi_cpha,
  input  logic        cfg_emu_enable,
  input  logic [6:0]  cfg_i2c_address,
  input  logic [6:0]  cfg_i3c_static_address,
  input  logic [47:0] cfg_pid,
  input  logic [7:0]  cfg_bcr,
  input  logic [7:0]  cfg_dcr,
  input  logic [31:0] cfg_mxds,
  // emulator image
  output logic        image_read,
  output logic [7:0]  image_address,
  input  logic [31:0] image_data,
  input  logic        image_data_valid,
  // status
  output logic [6:0]  emu_dynamic_address,
  output logic        emu_dynamic_valid,
  input  logic [3:0]  tracker_index,
  output logic [71:0] tracker_entry,
  // events
  output logic        evt_valid,
  output logic [3:0]  evt_kind,
  output logic [12:0] evt_payload,
  output logic        evt_same_time
);

  logic i2c_enable;
  logic spi_enable;
  logic i3c_enable;

  assign i2c_enable = cfg_protocol == PROTOCOL_I2C;
  assign spi_enable = cfg_protocol == PROTOCOL_SPI;
  assign i3c_enable = cfg_protocol == PROTOCOL_I3C;

  // SAMPLER AND FILTER
  logic [3:0] sample;
  logic [3:0] sample_previous;
  logic [3:0] level;
  logic [3:0] level_previous;

  channel_sampler u_sampler (
    .clk   (clk),
    .rst_n (rst_n),
    .pad_in(pad_in),
    .sample(sample)
  );

  glitch_filter u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .filter2        (cfg_filter2),
    .sample         (sample),
    .sample_previous(sample_previous),
    .level          (level),
    .level_previous (level_previous)
  );

  logic spike;

  spike_detector u_spike (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (i2c_enable && cfg_spike_samples != 3'd0),
    .spike_samples  (cfg_spike_samples),
    .sample         (sample[1:0]),
    .sample_previous(sample_previous[1:0]),
    .spike          (spike)
  );

  // EMULATOR IMAGE
  logic [7:0] tx_byte;
  logic       tx_ready;
  logic       pointer_write;
  logic [7:0] pointer_value;
  logic       read_start;
  logic       byte_sent;

  // I2C
  logic        i2c_pointer_write;
  logic [7:0]  i2c_pointer_value;
  logic        i2c_read_start;
  logic        i2c_byte_sent;
  logic        i2c_scl_oe;
  logic        i2c_sda_oe;
  logic        i2c_evt_valid;
  logic [3:0]  i2c_evt_kind;
  logic [12:0] i2c_evt_payload;
  logic        i2c_evt_same_time;

  i2c_decoder u_i2c (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (i2c_enable),
    .emu_enable   (cfg_emu_enable),
    .emu_address  (cfg_i2c_address),
    .scl          (level[0]),
    .sda          (level[1]),
    .scl_previous (level_previous[0]),
    .sda_previous (level_previous[1]),
    .spike        (spike),
    .tx_byte      (tx_byte),
    .tx_ready     (tx_ready),
    .pointer_write(i2c_pointer_write),
    .pointer_value(i2c_pointer_value),
    .read_start   (i2c_read_start),
    .byte_sent    (i2c_byte_sent),
    .scl_oe       (i2c_scl_oe),
    .sda_oe       (i2c_sda_oe),
    .evt_valid    (i2c_evt_valid),
    .evt_kind     (i2c_evt_kind),
    .evt_payload  (i2c_evt_payload),
    .evt_same_time(i2c_evt_same_time)
  );

  // SPI
  logic        spi_pointer_write;
  logic [7:0]  spi_pointer_value;
  logic        spi_byte_sent;
  logic        spi_miso_oe;
  logic        spi_miso_out;
  logic        spi_evt_valid;
  logic [3:0]  spi_evt_kind;
  logic [12:0] spi_evt_payload;
  logic        spi_evt_same_time;

  spi_decoder u_spi (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (spi_enable),
    .emu_enable   (cfg_emu_enable),
    .cpol         (cfg_spi_cpol),
    .cpha         (cfg_spi_cpha),
    .sclk         (level[0]),
    .sclk_previous(level_previous[0]),
    .mosi         (level[1]),
    .miso         (level[2]),
    .cs_n         (level[3]),
    .cs_n_previous(level_previous[3]),
    .tx_byte      (tx_byte),
    .pointer_write(spi_pointer_write),
    .pointer_value(spi_pointer_value),
    .byte_sent    (spi_byte_sent),
    .miso_oe      (spi_miso_oe),
    .miso_out     (spi_miso_out),
    .evt_valid    (spi_evt_valid),
    .evt_kind     (spi_evt_kind),
    .evt_payload  (spi_evt_payload),
    .evt_same_time(spi_evt_same_time)
  );

  // I3C SDR
  logic        i3c_pointer_write;
  logic [7:0]  i3c_pointer_value;
  logic        i3c_read_start;
  logic        i3c_byte_sent;
  logic        i3c_sda_oe;
  logic        i3c_sda_out;
  logic        hdr_enter_ddr;
  logic        hdr_enter_ternary;
  logic        hdr_exit;
  logic        track_assign;
  logic        track_rename;
  logic        track_clear;
  logic [6:0]  track_address;
  logic [6:0]  track_old_address;
  logic        track_use_id;
  logic [63:0] track_id;
  logic        i3c_evt_valid;
  logic [3:0]  i3c_evt_kind;
  logic [12:0] i3c_evt_payload;
  logic        i3c_evt_same_time;

  i3c_sdr_decoder u_i3c (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (i3c_enable),
    .emu_enable       (cfg_emu_enable),
    .static_address   (cfg_i3c_static_address),
    .pid              (cfg_pid),
    .bcr              (cfg_bcr),
    .dcr              (cfg_dcr),
    .mxds             (cfg_mxds),
    .scl              (level[0]),
    .sda              (level[1]),
    .scl_previous     (level_previous[0]),
    .sda_previous     (level_previous[1]),
    .tx_byte          (tx_byte),
    .pointer_write    (i3c_pointer_write),
    .pointer_value    (i3c_pointer_value),
    .read_start       (i3c_read_start),
    .byte_sent        (i3c_byte_sent),
    .hdr_enter_ddr    (hdr_enter_ddr),
    .hdr_enter_ternary(hdr_enter_ternary),
    .hdr_exit         (hdr_exit),
    .sda_oe           (i3c_sda_oe),
    .sda_out          (i3c_sda_out),
    .dynamic_address  (emu_dynamic_address),
    .dynamic_valid    (emu_dynamic_valid),
    .track_assign     (track_assign),
    .track_rename     (track_rename),
    .track_clear      (track_clear),
    .track_address    (track_address),
    .track_old_address(track_old_address),
    .track_use_id     (track_use_id),
    .track_id         (track_id),
    .evt_valid        (i3c_evt_valid),
    .evt_kind         (i3c_evt_kind),
    .evt_payload      (i3c_evt_payload),
    .evt_same_time    (i3c_evt_same_time)
  );

  // HDR
  logic        ddr_active;
  logic        ddr_exit;
  logic        ddr_evt_valid;
  logic [3:0]  ddr_evt_kind;
  logic [12:0] ddr_evt_payload;
  logic        ddr_evt_same_time;
  logic        ternary_active;
  logic        ternary_exit;
  logic        ternary_evt_valid;
  logic [3:0]  ternary_evt_kind;
  logic [12:0] ternary_evt_payload;
  logic        ternary_evt_same_time;

  hdr_ddr_decoder u_hdr_ddr (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (i3c_enable),
    .enter        (hdr_enter_ddr),
    .sample_valid (1'b1),
    .scl          (level[0]),
    .sda          (level[1]),
    .active       (ddr_active),
    .exit_detected(ddr_exit),
    .evt_valid    (ddr_evt_valid),
    .evt_kind     (ddr_evt_kind),
    .evt_payload  (ddr_evt_payload),
    .evt_same_time(ddr_evt_same_time)
  );

  hdr_ternary_decoder u_hdr_ternary (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (i3c_enable),
    .enter        (hdr_enter_ternary),
    .sample_valid (1'b1),
    .scl          (level[0]),
    .sda          (level[1]),
    .active       (ternary_active),
    .exit_detected(ternary_exit),
    .evt_valid    (ternary_evt_valid),
    .evt_kind     (ternary_evt_kind),
    .evt_payload  (ternary_evt_payload),
    .evt_same_time(ternary_evt_same_time)
  );

  assign hdr_exit = ddr_exit || ternary_exit;

  // TRACKER
  address_tracker u_tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .assign_request(track_assign),
    .rename_request(track_rename),
    .clear_request (track_clear),
    .address       (track_address),
    .old_address   (track_old_address),
    .use_id        (track_use_id),
    .id            (track_id),
    .read_index    (tracker_index),
    .read_entry    (tracker_entry)
  );

  // EMULATOR
  always_comb begin
    pointer_write = 1'b0;
    pointer_value = 8'd0;
    read_start = 1'b0;
    byte_sent = 1'b0;
    case (cfg_protocol)
      PROTOCOL_I2C: begin
        pointer_write = i2c_pointer_write;
        pointer_value = i2c_pointer_value;
        read_start = i2c_read_start;
        byte_sent = i2c_byte_sent;
      end
      PROTOCOL_SPI: begin
        pointer_write = spi_pointer_write;
        pointer_value = spi_pointer_value;
        read_start = spi_pointer_write;
        byte_sent = spi_byte_sent;
      end
      PROTOCOL_I3C: begin
        pointer_write = i3c_pointer_write;
        pointer_value = i3c_pointer_value;
        read_start = i3c_read_start;
        byte_sent = i3c_byte_sent;
      end
      default: ;
    endcase
  end

  target_emulator u_emulator (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (cfg_emu_enable && cfg_protocol != PROTOCOL_OFF),
    .pointer_write   (pointer_write),
    .pointer_value   (pointer_value),
    .read_start      (read_start),
    .byte_sent       (byte_sent),
    .image_read      (image_read),
    .image_address   (image_address),
    .image_data      (image_data),
    .image_data_valid(image_data_valid),
    .tx_byte         (tx_byte),
    .tx_ready        (tx_ready)
  );

  // PAD DRIVE
  // Every term is a decoder flop that is held at 0 while its protocol is off.
  assign pad_out = {1'b0, spi_miso_out, i3c_sda_out, 1'b0};
  assign pad_oe = {1'b0, spi_miso_oe, i2c_sda_oe || i3c_sda_oe, i2c_scl_oe};

  // EVENT MERGE
  // Only the selected protocol's decoders give events, and HDR decoders only while the SDR decoder waits.
  always_comb begin
    evt_valid = 1'b1;
    evt_kind = KIND_START;
    evt_payload = '0;
    evt_same_time = 1'b0;
    if (ddr_evt_valid) begin
      evt_kind = ddr_evt_kind;
      evt_payload = ddr_evt_payload;
      evt_same_time = ddr_evt_same_time;
    end else if (ternary_evt_valid) begin
      evt_kind = ternary_evt_kind;
      evt_payload = ternary_evt_payload;
      evt_same_time = ternary_evt_same_time;
    end else if (i3c_evt_valid) begin
      evt_kind = i3c_evt_kind;
      evt_payload = i3c_evt_payload;
      evt_same_time = i3c_evt_same_time;
    end else if (i2c_evt_valid) begin
      evt_kind = i2c_evt_kind;
      evt_payload = i2c_evt_payload;
      evt_same_time = i2c_evt_same_time;
    end else if (spi_evt_valid) begin
      evt_kind = spi_evt_kind;
      evt_payload = spi_evt_payload;
      evt_same_time = spi_evt_same_time;
    end else begin
      evt_valid = 1'b0;
    end
  end

endmodule
