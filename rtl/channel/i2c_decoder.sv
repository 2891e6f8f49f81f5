// I2C decoder and I2C target of the emulator.
module i2c_decoder
  import elbe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        emu_enable,
  input  logic [6:0]  emu_address,
  input  logic        scl,
  input  logic        sda,
  input  logic        scl_previous,
  input  logic        sda_previous,
  input  logic        spike,
  // emulator image
  input  logic [7:0]  tx_byte,
  input  logic        tx_ready,
  output logic        pointer_write,
  output logic [7:0]  pointer_value,
  output logic        read_start,
  output logic        byte_sent,
  // pad drive, open drain
  output logic        scl_oe,
  output logic        sda_oe,
  // events
  output logic        evt_valid,
  output logic [3:0]  evt_kind,
  output logic [12:0] evt_payload,
  output logic        evt_same_time
);

  logic       busy;            // START seen, no STOP yet
  logic [3:0] bit_count;       // bits of the current byte, 8 before the ACK bit
  logic [7:0] shift;
  logic       address_byte;
  logic       read;
  logic       emu_selected;
  logic       emu_sending;
  logic       pointer_pending;
  logic       idle_error_given;
  logic       spike_pending;
  logic       stretch;
  logic       stretch_release;

  // BUS CONDITIONS
  logic start_seen;
  logic stop_seen;
  logic rise;
  logic fall;
  logic byte_done;
  logic cut;
  logic spike_flag;

  assign start_seen = scl && scl_previous && sda_previous && !sda;
  assign stop_seen = scl && scl_previous && !sda_previous && sda;
  assign rise = scl && !scl_previous;
  assign fall = !scl && scl_previous;
  assign byte_done = busy && rise && bit_count == 4'd8;
  assign cut = bit_count >= 4'd2;
  assign spike_flag = spike_pending || spike;

  // EMULATOR REQUESTS
  assign pointer_write = byte_done && !address_byte && emu_selected && !read && pointer_pending;
  assign pointer_value = shift;
  assign read_start = byte_done && address_byte && emu_selected && shift[0];
  assign byte_sent = byte_done && !address_byte && emu_sending;

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_kind <= KIND_START;
      evt_payload <= '0;
      spike_pending <= 1'b0;
    end else begin
      evt_valid <= 1'b0;
      evt_kind <= KIND_START;
      evt_payload <= '0;
      if (!enable) begin
        spike_pending <= 1'b0;
      end else if (start_seen) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_START;
        evt_payload <= {1'b0, spike_flag, 9'd0, cut, busy};
      end else if (stop_seen && busy) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_STOP;
        evt_payload <= {1'b0, spike_flag, 9'd0, cut, 1'b0};
      end else if (byte_done && address_byte) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_ADDRESS;
        evt_payload <= {1'b0, spike_flag, 1'b0, emu_selected, !sda, shift};
      end else if (byte_done) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_DATA;
        evt_payload <= {1'b0, spike_flag, read, read ? emu_sending : emu_selected, !sda, shift};
      end else if (fall && !busy && !idle_error_given) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_ERROR;
        evt_payload <= {1'b0, spike_flag, 7'd0, 4'd1};
      end
      if (enable) begin
        if (start_seen || (stop_seen && busy) || byte_done || (fall && !busy && !idle_error_given)) begin
          spike_pending <= 1'b0;
        end else if (spike) begin
          spike_pending <= 1'b1;
        end
      end
    end
  end

  assign evt_same_time = 1'b0;

  // FRAMING AND TARGET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bit_count <= 4'd0;
      shift <= 8'd0;
      address_byte <= 1'b0;
      read <= 1'b0;
      emu_selected <= 1'b0;
      emu_sending <= 1'b0;
      pointer_pending <= 1'b0;
      idle_error_given <= 1'b0;
      stretch <= 1'b0;
      stretch_release <= 1'b0;
      scl_oe <= 1'b0;
      sda_oe <= 1'b0;
    end else if (!enable) begin
      busy <= 1'b0;
      bit_count <= 4'd0;
      address_byte <= 1'b0;
      read <= 1'b0;
      emu_selected <= 1'b0;
      emu_sending <= 1'b0;
      pointer_pending <= 1'b0;
      idle_error_given <= 1'b0;
      stretch <= 1'b0;
      stretch_release <= 1'b0;
      scl_oe <= 1'b0;
      sda_oe <= 1'b0;
    end else begin
      // start and stop
      if (start_seen || stop_seen) begin
        bit_count <= 4'd0;
        address_byte <= 1'b1;
        read <= 1'b0;
        emu_selected <= 1'b0;
        emu_sending <= 1'b0;
        pointer_pending <= 1'b0;
        sda_oe <= 1'b0;
      end
      if (start_seen) begin
        busy <= 1'b1;
      end
      if (stop_seen) begin
        busy <= 1'b0;
        idle_error_given <= 1'b0;
      end
      if (fall && !busy) begin
        idle_error_given <= 1'b1;
      end

      // bits
      if (busy && rise) begin
        if (bit_count == 4'd8) begin
          bit_count <= 4'd0;
        end else begin
          bit_count <= bit_count + 4'd1;
          shift <= {shift[6:0], sda};
        end
      end

      // address match at the eighth bit
      if (busy && rise && bit_count == 4'd7 && address_byte) begin
        emu_selected <= emu_enable && shift[6:0] == emu_address;
      end

      // byte end
      if (byte_done) begin
        address_byte <= 1'b0;
        if (address_byte) begin
          read <= shift[0];
          emu_sending <= emu_selected && shift[0];
          pointer_pending <= emu_selected && !shift[0];
        end else begin
          if (pointer_write) begin
            pointer_pending <= 1'b0;
          end
          if (read && sda) begin
            emu_sending <= 1'b0;
          end
        end
      end

      // slot drive at SCL falling edges
      if (busy && fall) begin
        if (bit_count == 4'd8) begin
          sda_oe <= emu_selected && (address_byte || !read);
        end else if (emu_sending && bit_count == 4'd0 && !tx_ready) begin
          sda_oe <= 1'b0;
          scl_oe <= 1'b1;
          stretch <= 1'b1;
        end else if (emu_sending) begin
          sda_oe <= !tx_byte[3'd7 - bit_count[2:0]];
        end else begin
          sda_oe <= 1'b0;
        end
      end

      // clock stretching until the word is ready
      if (stretch && tx_ready) begin
        sda_oe <= !tx_byte[7];
        stretch <= 1'b0;
        stretch_release <= 1'b1;
      end
      if (stretch_release) begin
        scl_oe <= 1'b0;
        stretch_release <= 1'b0;
      end
    end
  end

endmodule
