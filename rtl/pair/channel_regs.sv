// Register file of one channel: settings, status, tracker and image accesses.
module channel_regs #(
  parameter int COMPARATORS = elbe_pkg::COMPARATORS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  // ACCESS (offset and data held until ack)
  input  logic                         req,
  input  logic                         write,
  input  logic [9:0]                   offset,
  input  logic [31:0]                  wdata,
  output logic                         ack,
  output logic [31:0]                  rdata,
  // CONFIGURATION
  output logic [1:0]                   cfg_protocol,
  output logic                         cfg_filter2,
  output logic [2:0]                   cfg_spike_samples,
  output logic                         cfg_spi_cpol,
  output logic                         cfg_spi_cpha,
  output logic                         cfg_capture,
  output logic                         cfg_emu_enable,
  output logic [6:0]                   cfg_i2c_address,
  output logic [6:0]                   cfg_i3c_static_address,
  output logic [47:0]                  cfg_pid,
  output logic [7:0]                   cfg_bcr,
  output logic [7:0]                   cfg_dcr,
  output logic [31:0]                  cfg_mxds,
  // COMPARATORS
  output logic [COMPARATORS-1:0][31:0] comp_pattern,
  output logic [COMPARATORS-1:0][31:0] comp_mask,
  output logic [COMPARATORS-1:0][15:0] comp_target,
  output logic [COMPARATORS-1:0]       comp_enable,
  output logic [COMPARATORS-1:0]       comp_clear,
  input  logic [COMPARATORS-1:0][15:0] comp_count,
  // STATUS
  input  logic [6:0]                   emu_dynamic_address,
  input  logic                         emu_dynamic_valid,
  input  logic [9:0]                   ring_fill,
  input  logic [15:0]                  ring_dropped,
  input  logic [31:0]                  record_count,
  // TRACKER
  output logic [3:0]                   tracker_index,
  input  logic [71:0]                  tracker_entry,
  // IMAGE
  output logic                         image_request,
  output logic                         image_write,
  output logic [7:0]                   image_address,
  output logic [31:0]                  image_wdata,
  input  logic                         image_grant,
  input  logic                         image_read_valid,
  input  logic [31:0]                  image_read_data
);

  // DECODE
  logic is_image;
  logic is_tracker;
  logic is_plain;
  logic is_comparator;

  assign is_image = offset[9:8] == 2'b01;
  assign is_tracker = offset[9:6] == 4'b0001;
  assign is_plain = offset[9:3] == 7'd0;
  assign is_comparator = offset[9:6] == 4'b0000 && offset[5:4] != 2'b00;

  // COMPARATOR SELECT
  logic [COMPARATORS-1:0] comparator_hit;

  always_comb begin
    for (int k = 0; k < COMPARATORS; k++) begin
      comparator_hit[k] = is_comparator && offset[5:2] == 4'(k + 4);
    end
  end

  // WRITE STROBES
  // Decoded writes are registered first and applied one cycle later from the held
  // data, to keep the address decode apart from the wide enable fan-out.
  logic [4:0]             plain_write;
  logic [COMPARATORS-1:0] pattern_write;
  logic [COMPARATORS-1:0] mask_write;
  logic [COMPARATORS-1:0] control_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plain_write <= '0;
      pattern_write <= '0;
      mask_write <= '0;
      control_write <= '0;
    end else begin
      plain_write <= '0;
      pattern_write <= '0;
      mask_write <= '0;
      control_write <= '0;
      if (req && write) begin
        if (is_plain && offset[2:0] <= 3'd4) begin
          plain_write[offset[2:0]] <= 1'b1;
        end
        if (offset[1:0] == 2'd0) begin
          pattern_write <= comparator_hit;
        end
        if (offset[1:0] == 2'd1) begin
          mask_write <= comparator_hit;
        end
        if (offset[1:0] == 2'd2) begin
          control_write <= comparator_hit;
        end
      end
    end
  end

  assign comp_clear = control_write;

  // SETTINGS
  logic [9:0] config_word;

  assign cfg_protocol = config_word[1:0];
  assign cfg_filter2 = config_word[2];
  assign cfg_spike_samples = config_word[5:3];
  assign cfg_spi_cpol = config_word[6];
  assign cfg_spi_cpha = config_word[7];
  assign cfg_capture = config_word[8];
  assign cfg_emu_enable = config_word[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_word <= '0;
      cfg_i2c_address <= '0;
      cfg_i3c_static_address <= '0;
      cfg_pid <= '0;
      cfg_bcr <= '0;
      cfg_dcr <= '0;
      cfg_mxds <= '0;
    end else begin
      if (plain_write[0]) begin
        config_word <= wdata[9:0];
      end
      if (plain_write[1]) begin
        cfg_i2c_address <= wdata[6:0];
        cfg_i3c_static_address <= wdata[14:8];
      end
      if (plain_write[2]) begin
        cfg_pid[31:0] <= wdata;
      end
      if (plain_write[3]) begin
        cfg_pid[47:32] <= wdata[15:0];
        cfg_bcr <= wdata[23:16];
        cfg_dcr <= wdata[31:24];
      end
      if (plain_write[4]) begin
        cfg_mxds <= wdata;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_pattern <= '0;
      comp_mask <= '0;
      comp_target <= '0;
      comp_enable <= '0;
    end else begin
      for (int k = 0; k < COMPARATORS; k++) begin
        if (pattern_write[k]) begin
          comp_pattern[k] <= wdata;
        end
        if (mask_write[k]) begin
          comp_mask[k] <= wdata;
        end
        if (control_write[k]) begin
          comp_target[k] <= wdata[15:0];
          comp_enable[k] <= wdata[31];
        end
      end
    end
  end

  // READ MULTIPLEXER
  logic [31:0] read_word;
  logic [31:0] tracker_word;

  always_comb begin
    read_word = '0;
    if (is_plain) begin
      case (offset[2:0])
        3'd0: read_word = {22'd0, config_word};
        3'd1: read_word = {17'd0, cfg_i3c_static_address, 1'b0, cfg_i2c_address};
        3'd2: read_word = cfg_pid[31:0];
        3'd3: read_word = {cfg_dcr, cfg_bcr, cfg_pid[47:32]};
        3'd4: read_word = cfg_mxds;
        3'd5: read_word = {24'd0, emu_dynamic_valid, emu_dynamic_address};
        3'd6: read_word = {ring_dropped, 6'd0, ring_fill};
        default: read_word = record_count;
      endcase
    end
    for (int k = 0; k < COMPARATORS; k++) begin
      if (comparator_hit[k]) begin
        case (offset[1:0])
          2'd0: read_word = comp_pattern[k];
          2'd1: read_word = comp_mask[k];
          2'd2: read_word = {comp_enable[k], 15'd0, comp_target[k]};
          default: read_word = {16'd0, comp_count[k]};
        endcase
      end
    end
  end

  // Entry layout: valid, address, PID, BCR, DCR from bit 71 down.
  assign tracker_index = offset[5:2];

  always_comb begin
    case (offset[1:0])
      2'd0: tracker_word = {24'd0, tracker_entry[71], tracker_entry[70:64]};
      2'd1: tracker_word = tracker_entry[47:16];
      2'd2: tracker_word = {tracker_entry[7:0], tracker_entry[15:8], tracker_entry[63:48]};
      default: tracker_word = '0;
    endcase
  end

  // IMAGE ACCESS
  // The emulator wins the image SRAM, so a register access may wait here for a free cycle.
  logic image_pending;
  logic image_reading;

  assign image_request = (req && is_image) || image_pending;
  assign image_write = write;
  assign image_address = offset[7:0];
  assign image_wdata = wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_pending <= 1'b0;
      image_reading <= 1'b0;
    end else begin
      image_pending <= image_request && !image_grant;
      if (image_grant && !write) begin
        image_reading <= 1'b1;
      end else if (image_read_valid) begin
        image_reading <= 1'b0;
      end
    end
  end

  // ACKNOWLEDGE
  // Tracker reads wait two cycles for the tracker's read multiplexer. The read data
  // register follows the held offset in every cycle, so the request only steers ack.
  logic [1:0] tracker_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_wait <= '0;
      ack <= 1'b0;
      rdata <= '0;
    end else begin
      if (req && is_tracker && !write) begin
        tracker_wait <= 2'd2;
      end else if (tracker_wait != 2'd0) begin
        tracker_wait <= tracker_wait - 2'd1;
      end

      ack <= (req && !is_image && !(is_tracker && !write))
           || tracker_wait == 2'd1
           || (image_grant && write)
           || (image_reading && image_read_valid);

      if (tracker_wait == 2'd1) begin
        rdata <= tracker_word;
      end else if (image_reading && image_read_valid) begin
        rdata <= image_read_data;
      end else begin
        rdata <= read_word;
      end
    end
  end

endmodule
