// SPI decoder in modes 0 to 3 and the SPI target of the emulator.
module spi_decoder
  import elbe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        emu_enable,
  input  logic        cpol,
  input  logic        cpha,
  input  logic        sclk,
  input  logic        sclk_previous,
  input  logic        mosi,
  input  logic        miso,
  input  logic        cs_n,
  input  logic        cs_n_previous,
  // emulator image
  input  logic [7:0]  tx_byte,
  output logic        pointer_write,
  output logic [7:0]  pointer_value,
  output logic        byte_sent,
  // pad drive on MISO, push-pull
  output logic        miso_oe,
  output logic        miso_out,
  // events
  output logic        evt_valid,
  output logic [3:0]  evt_kind,
  output logic [12:0] evt_payload,
  output logic        evt_same_time
);

  logic       active;
  logic [2:0] bit_count;       // bits of the current byte sampled so far
  logic       first_byte;
  logic       emu_frame;
  logic [6:0] mosi_shift;
  logic [6:0] miso_shift;
  logic       miso_pending;
  logic [7:0] miso_byte;
  logic       miso_first;

  // EDGES
  logic select;
  logic deselect;
  logic sclk_edge;
  logic leading_edge;
  logic sample_edge;
  logic shift_edge;
  logic byte_done;

  assign select = !cs_n && cs_n_previous;
  assign deselect = cs_n && !cs_n_previous;
  assign sclk_edge = active && !select && !deselect && sclk != sclk_previous;
  assign leading_edge = sclk_edge && sclk != cpol;
  assign sample_edge = cpha ? sclk_edge && !leading_edge : leading_edge;
  assign shift_edge = sclk_edge && !sample_edge;
  assign byte_done = sample_edge && bit_count == 3'd7;

  // EMULATOR IMAGE REQUESTS
  assign pointer_write = byte_done && first_byte && emu_frame;
  assign pointer_value = {mosi_shift, mosi};
  assign byte_sent = byte_done && !first_byte && emu_frame;

  // EVENTS
  // The MISO record follows the MOSI record of the same byte one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_kind <= KIND_START;
      evt_payload <= '0;
      evt_same_time <= 1'b0;
      miso_pending <= 1'b0;
      miso_byte <= 8'd0;
      miso_first <= 1'b0;
    end else begin
      evt_valid <= 1'b0;
      evt_kind <= KIND_START;
      evt_payload <= '0;
      evt_same_time <= 1'b0;
      miso_pending <= 1'b0;
      if (miso_pending) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_DATA;
        evt_payload <= {2'b00, emu_frame, miso_first, 1'b1, miso_byte};
        evt_same_time <= 1'b1;
      end else if (enable && select) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_START;
      end else if (enable && deselect && active) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_STOP;
        evt_payload <= {11'd0, bit_count != 3'd0, 1'b0};
      end else if (enable && byte_done) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_DATA;
        evt_payload <= {3'b000, first_byte, 1'b0, mosi_shift, mosi};
        miso_pending <= 1'b1;
        miso_byte <= {miso_shift, miso};
        miso_first <= first_byte;
      end
    end
  end

  // FRAME AND TARGET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      bit_count <= 3'd0;
      first_byte <= 1'b0;
      emu_frame <= 1'b0;
      mosi_shift <= 7'd0;
      miso_shift <= 7'd0;
      miso_oe <= 1'b0;
      miso_out <= 1'b0;
    end else if (!enable || deselect) begin
      active <= 1'b0;
      bit_count <= 3'd0;
      first_byte <= 1'b0;
      emu_frame <= 1'b0;
      miso_oe <= 1'b0;
      miso_out <= 1'b0;
    end else if (select) begin
      active <= 1'b1;
      bit_count <= 3'd0;
      first_byte <= 1'b1;
      emu_frame <= emu_enable;
      miso_oe <= emu_enable;
      miso_out <= 1'b0;
    end else begin
      if (sample_edge) begin
        bit_count <= bit_count + 3'd1;
        mosi_shift <= {mosi_shift[5:0], mosi};
        miso_shift <= {miso_shift[5:0], miso};
      end
      if (byte_done) begin
        first_byte <= 1'b0;
      end
      if (shift_edge && emu_frame) begin
        miso_out <= !first_byte && tx_byte[3'd7 - bit_count];
      end
    end
  end

endmodule
