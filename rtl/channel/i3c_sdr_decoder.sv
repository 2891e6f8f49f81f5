// I3C SDR decoder with CCC framing, dynamic address assignment and the I3C target.
module i3c_sdr_decoder
  import elbe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        emu_enable,
  input  logic [6:0]  static_address,
  input  logic [47:0] pid,
  input  logic [7:0]  bcr,
  input  logic [7:0]  dcr,
  input  logic [31:0] mxds,
  input  logic        scl,
  input  logic        sda,
  input  logic        scl_previous,
  input  logic        sda_previous,
  // emulator image
  input  logic [7:0]  tx_byte,
  output logic        pointer_write,
  output logic [7:0]  pointer_value,
  output logic        read_start,
  output logic        byte_sent,
  // HDR hand-over
  output logic        hdr_enter_ddr,
  output logic        hdr_enter_ternary,
  input  logic        hdr_exit,
  // pad drive on SDA
  output logic        sda_oe,
  output logic        sda_out,
  // emulator dynamic address
  output logic [6:0]  dynamic_address,
  output logic        dynamic_valid,
  // tracker requests
  output logic        track_assign,
  output logic        track_rename,
  output logic        track_clear,
  output logic [6:0]  track_address,
  output logic [6:0]  track_old_address,
  output logic        track_use_id,
  output logic [63:0] track_id,
  // events
  output logic        evt_valid,
  output logic [3:0]  evt_kind,
  output logic [12:0] evt_payload,
  output logic        evt_same_time
);

  // CCC CODES
  localparam logic [7:0] CCC_RSTDAA   = 8'h06;
  localparam logic [7:0] CCC_ENTDAA   = 8'h07;
  localparam logic [7:0] CCC_ENTHDR0  = 8'h20;
  localparam logic [7:0] CCC_ENTHDR2  = 8'h22;
  localparam logic [7:0] CCC_SETDASA  = 8'h87;
  localparam logic [7:0] CCC_SETNEWDA = 8'h88;
  localparam logic [7:0] CCC_GETPID   = 8'h8D;
  localparam logic [7:0] CCC_GETBCR   = 8'h8E;
  localparam logic [7:0] CCC_GETDCR   = 8'h8F;
  localparam logic [7:0] CCC_GETMXDS  = 8'h94;

  localparam logic [6:0] BROADCAST = 7'h7E;

  // BYTE PHASES
  localparam logic [2:0] PHASE_ADDRESS     = 3'd0;
  localparam logic [2:0] PHASE_CCC         = 3'd1;
  localparam logic [2:0] PHASE_DATA        = 3'd2;
  localparam logic [2:0] PHASE_ID          = 3'd3;
  localparam logic [2:0] PHASE_DAA_ADDRESS = 3'd4;
  localparam logic [2:0] PHASE_HDR         = 3'd5;

  logic [2:0]  phase;
  logic        busy;
  logic [3:0]  bit_count;        // bits of the current byte, 8 before the ninth bit
  logic [7:0]  shift;
  logic        read;
  logic [6:0]  target_address;
  logic        address_acked;
  logic        first_data;
  logic        in_ccc;
  logic [7:0]  ccc_code;         // reserved code 0x7F or 0xFF after a parity error
  logic        daa_mode;
  logic [2:0]  id_byte;
  logic [63:0] id_shift;
  logic        idle_error_given;
  logic        emu_selected;
  logic        emu_private;
  logic        emu_sending;
  logic        emu_arbitrating;
  logic        emu_daa_ack;
  logic [2:0]  reply_count;

  // BUS CONDITIONS
  logic in_hdr;
  logic start_seen;
  logic stop_seen;
  logic rise;
  logic fall;
  logic nine_done;
  logic id_bit;
  logic id_byte_done;
  logic cut;

  assign in_hdr = phase == PHASE_HDR;
  assign start_seen = !in_hdr && scl && scl_previous && sda_previous && !sda;
  assign stop_seen = !in_hdr && scl && scl_previous && !sda_previous && sda;
  assign rise = !in_hdr && busy && scl && !scl_previous;
  assign fall = !in_hdr && !scl && scl_previous;
  assign nine_done = rise && phase != PHASE_ID && bit_count == 4'd8;
  assign id_bit = rise && phase == PHASE_ID;
  assign id_byte_done = id_bit && bit_count == 4'd7;
  assign cut = bit_count >= 4'd2;

  // BYTE CHECKS
  logic       parity_ok;
  logic       daa_parity_ok;
  logic       is_broadcast;
  logic       direct;
  logic [7:0] ccc_received;

  assign parity_ok = ^{shift, sda};
  assign daa_parity_ok = shift[0] == ~^shift[7:1];
  assign is_broadcast = shift[7:1] == BROADCAST;
  assign direct = in_ccc && ccc_code[7];
  assign ccc_received = parity_ok ? shift : {shift[7], 7'h7F};

  // EMULATOR ACKNOWLEDGE
  // Evaluated at the eighth bit of an address byte: address in shift[6:0], R/W on SDA.
  logic is_get;
  logic address_is_dynamic;
  logic ack_condition;

  assign is_get = ccc_code == CCC_GETPID || ccc_code == CCC_GETBCR
                  || ccc_code == CCC_GETDCR || ccc_code == CCC_GETMXDS;
  assign address_is_dynamic = dynamic_valid && shift[6:0] == dynamic_address;

  always_comb begin
    ack_condition = 1'b0;
    if (shift[6:0] == BROADCAST && !sda) begin
      ack_condition = 1'b1;
    end else if (shift[6:0] == BROADCAST) begin
      ack_condition = daa_mode && !dynamic_valid;
    end else if (!direct) begin
      ack_condition = address_is_dynamic;
    end else if (ccc_code == CCC_SETNEWDA) begin
      ack_condition = address_is_dynamic && !sda;
    end else if (ccc_code == CCC_SETDASA) begin
      ack_condition = !dynamic_valid && !sda && shift[6:0] == static_address;
    end else if (is_get) begin
      ack_condition = address_is_dynamic && sda;
    end
  end

  // REPLY BYTES
  logic [63:0] emu_id;
  logic        own_id_bit;
  logic [7:0]  reply_byte;
  logic        reply_last;
  logic [7:0]  send_byte;
  logic        send_t;

  assign emu_id = {pid, bcr, dcr};
  assign own_id_bit = emu_id[~{id_byte, bit_count[2:0]}];

  always_comb begin
    reply_byte = 8'h00;
    reply_last = 1'b1;
    case (ccc_code)
      CCC_GETPID: begin
        case (reply_count)
          3'd0: reply_byte = pid[47:40];
          3'd1: reply_byte = pid[39:32];
          3'd2: reply_byte = pid[31:24];
          3'd3: reply_byte = pid[23:16];
          3'd4: reply_byte = pid[15:8];
          default: reply_byte = pid[7:0];
        endcase
        reply_last = reply_count == 3'd5;
      end
      CCC_GETBCR: reply_byte = bcr;
      CCC_GETDCR: reply_byte = dcr;
      CCC_GETMXDS: begin
        case (reply_count)
          3'd0: reply_byte = mxds[31:24];
          3'd1: reply_byte = mxds[23:16];
          3'd2: reply_byte = mxds[15:8];
          3'd3: reply_byte = mxds[7:0];
          default: reply_byte = 8'h00;
        endcase
        reply_last = reply_count == 3'd4;
      end
      default: ;
    endcase
  end

  assign send_byte = emu_private ? tx_byte : reply_byte;
  assign send_t = emu_private || !reply_last;

  // EMULATOR IMAGE REQUESTS
  assign pointer_write = nine_done && phase == PHASE_DATA && !read && first_data
                         && emu_selected && emu_private;
  assign pointer_value = shift;
  assign read_start = nine_done && phase == PHASE_ADDRESS && emu_selected && shift[0]
                      && !is_broadcast && !direct;
  assign byte_sent = nine_done && phase == PHASE_DATA && read && emu_sending && emu_private;

  // EVENTS
  logic emu_still_arbitrating;

  assign emu_still_arbitrating = emu_arbitrating && !(own_id_bit && !sda);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_kind <= KIND_START;
      evt_payload <= '0;
    end else begin
      evt_valid <= 1'b0;
      evt_kind <= KIND_START;
      evt_payload <= '0;
      if (!enable) begin
        evt_valid <= 1'b0;
      end else if (start_seen) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_START;
        evt_payload <= {11'd0, cut, busy};
      end else if (stop_seen && busy) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_STOP;
        evt_payload <= {11'd0, cut, 1'b0};
      end else if (id_byte_done) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_DATA;
        evt_payload <= {1'b0, emu_still_arbitrating, 3'b100, shift[6:0], sda};
      end else if (nine_done) begin
        evt_valid <= 1'b1;
        case (phase)
          PHASE_ADDRESS: begin
            evt_kind <= KIND_ADDRESS;
            evt_payload <= {3'd0, emu_selected, !sda, shift};
          end
          PHASE_CCC: begin
            evt_kind <= KIND_CCC;
            evt_payload <= {3'd0, !parity_ok, sda, shift};
          end
          PHASE_DAA_ADDRESS: begin
            evt_kind <= KIND_DAA;
            evt_payload <= {2'd0, emu_daa_ack, !daa_parity_ok, !sda, shift[0], shift[7:1]};
          end
          default: begin
            evt_kind <= KIND_DATA;
            if (read) begin
              evt_payload <= {1'b0, emu_sending, 1'b1, 1'b0, sda, shift};
            end else begin
              evt_payload <= {1'b0, emu_selected, 1'b0, !parity_ok, sda, shift};
            end
          end
        endcase
      end else if (fall && !busy && !idle_error_given) begin
        evt_valid <= 1'b1;
        evt_kind <= KIND_ERROR;
        evt_payload <= 13'd1;
      end
    end
  end

  assign evt_same_time = 1'b0;

  // SET CCC DATA
  logic set_data;

  assign set_data = nine_done && phase == PHASE_DATA && !read && first_data && address_acked
                    && parity_ok && in_ccc;

  // FRAMING, TRACKER REQUESTS AND DYNAMIC ADDRESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_ADDRESS;
      busy <= 1'b0;
      bit_count <= 4'd0;
      shift <= 8'd0;
      read <= 1'b0;
      target_address <= 7'd0;
      address_acked <= 1'b0;
      first_data <= 1'b0;
      in_ccc <= 1'b0;
      ccc_code <= 8'd0;
      daa_mode <= 1'b0;
      id_byte <= 3'd0;
      id_shift <= 64'd0;
      idle_error_given <= 1'b0;
      hdr_enter_ddr <= 1'b0;
      hdr_enter_ternary <= 1'b0;
      dynamic_address <= 7'd0;
      dynamic_valid <= 1'b0;
      track_assign <= 1'b0;
      track_rename <= 1'b0;
      track_clear <= 1'b0;
      track_address <= 7'd0;
      track_old_address <= 7'd0;
      track_use_id <= 1'b0;
    end else if (!enable) begin
      phase <= PHASE_ADDRESS;
      busy <= 1'b0;
      bit_count <= 4'd0;
      in_ccc <= 1'b0;
      daa_mode <= 1'b0;
      idle_error_given <= 1'b0;
      hdr_enter_ddr <= 1'b0;
      hdr_enter_ternary <= 1'b0;
      dynamic_valid <= 1'b0;
      track_assign <= 1'b0;
      track_rename <= 1'b0;
      track_clear <= 1'b0;
    end else begin
      hdr_enter_ddr <= 1'b0;
      hdr_enter_ternary <= 1'b0;
      track_assign <= 1'b0;
      track_rename <= 1'b0;
      track_clear <= 1'b0;
      if (!emu_enable) begin
        dynamic_valid <= 1'b0;
      end

      // start and stop
      if (start_seen || stop_seen) begin
        phase <= PHASE_ADDRESS;
        bit_count <= 4'd0;
      end
      if (start_seen) begin
        busy <= 1'b1;
      end
      if (stop_seen) begin
        busy <= 1'b0;
        in_ccc <= 1'b0;
        daa_mode <= 1'b0;
        idle_error_given <= 1'b0;
      end
      if (fall && !busy) begin
        idle_error_given <= 1'b1;
      end

      // HDR until the HDR decoder reports the exit
      if (in_hdr && hdr_exit) begin
        phase <= PHASE_ADDRESS;
        busy <= 1'b0;
        bit_count <= 4'd0;
        in_ccc <= 1'b0;
        idle_error_given <= 1'b0;
      end

      // bits
      if (rise) begin
        if (nine_done || id_byte_done) begin
          bit_count <= 4'd0;
        end else begin
          bit_count <= bit_count + 4'd1;
        end
        if (!nine_done) begin
          shift <= {shift[6:0], sda};
        end
      end
      if (id_bit) begin
        id_shift <= {id_shift[62:0], sda};
      end
      if (id_byte_done) begin
        id_byte <= id_byte + 3'd1;
        if (id_byte == 3'd7) begin
          phase <= PHASE_DAA_ADDRESS;
        end
      end

      // ninth bit
      if (nine_done) begin
        case (phase)
          PHASE_ADDRESS: begin
            read <= shift[0];
            target_address <= shift[7:1];
            address_acked <= !sda;
            first_data <= 1'b1;
            if (is_broadcast && !shift[0]) begin
              phase <= PHASE_CCC;
              in_ccc <= 1'b0;
              daa_mode <= 1'b0;
            end else if (is_broadcast && daa_mode) begin
              phase <= sda ? PHASE_DATA : PHASE_ID;
              id_byte <= 3'd0;
            end else begin
              phase <= PHASE_DATA;
              daa_mode <= 1'b0;
              if (!direct) begin
                in_ccc <= 1'b0;
              end
            end
          end
          PHASE_CCC: begin
            phase <= PHASE_DATA;
            in_ccc <= 1'b1;
            ccc_code <= ccc_received;
            first_data <= 1'b0;
            case (ccc_received)
              CCC_RSTDAA: begin
                track_clear <= 1'b1;
                dynamic_valid <= 1'b0;
              end
              CCC_ENTDAA: daa_mode <= 1'b1;
              CCC_ENTHDR0: begin
                hdr_enter_ddr <= 1'b1;
                phase <= PHASE_HDR;
              end
              CCC_ENTHDR2: begin
                hdr_enter_ternary <= 1'b1;
                phase <= PHASE_HDR;
              end
              default: ;
            endcase
          end
          PHASE_DAA_ADDRESS: begin
            phase <= PHASE_DATA;
            read <= 1'b0;
            first_data <= 1'b0;
            if (!sda) begin
              track_assign <= 1'b1;
              track_address <= shift[7:1];
              track_use_id <= 1'b1;
            end
            if (emu_daa_ack) begin
              dynamic_address <= shift[7:1];
              dynamic_valid <= 1'b1;
            end
          end
          default: begin
            first_data <= 1'b0;
          end
        endcase
      end

      // SETDASA and SETNEWDA
      if (set_data && ccc_code == CCC_SETDASA) begin
        track_assign <= 1'b1;
        track_address <= shift[7:1];
        track_use_id <= 1'b0;
      end
      if (set_data && ccc_code == CCC_SETNEWDA) begin
        track_rename <= 1'b1;
        track_address <= shift[7:1];
        track_old_address <= target_address;
      end
      if (set_data && emu_selected && (ccc_code == CCC_SETDASA || ccc_code == CCC_SETNEWDA)) begin
        dynamic_address <= shift[7:1];
        dynamic_valid <= 1'b1;
      end
    end
  end

  assign track_id = id_shift;

  // TARGET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emu_selected <= 1'b0;
      emu_private <= 1'b0;
      emu_sending <= 1'b0;
      emu_arbitrating <= 1'b0;
      emu_daa_ack <= 1'b0;
      reply_count <= 3'd0;
      sda_oe <= 1'b0;
      sda_out <= 1'b0;
    end else if (!enable || in_hdr || start_seen || stop_seen) begin
      emu_selected <= 1'b0;
      emu_private <= 1'b0;
      emu_sending <= 1'b0;
      emu_arbitrating <= 1'b0;
      emu_daa_ack <= 1'b0;
      reply_count <= 3'd0;
      sda_oe <= 1'b0;
      sda_out <= 1'b0;
    end else begin
      // decisions at the eighth bit
      if (rise && phase == PHASE_ADDRESS && bit_count == 4'd7) begin
        emu_selected <= emu_enable && ack_condition;
      end
      if (rise && phase == PHASE_DAA_ADDRESS && bit_count == 4'd7) begin
        emu_daa_ack <= emu_arbitrating && sda == ~^shift[6:0];
      end

      // arbitration on ID bits
      if (id_bit) begin
        emu_arbitrating <= emu_still_arbitrating;
      end

      // ninth bit
      if (nine_done) begin
        case (phase)
          PHASE_ADDRESS: begin
            reply_count <= 3'd0;
            if (is_broadcast) begin
              emu_selected <= 1'b0;
              emu_arbitrating <= daa_mode && shift[0] && !sda && emu_selected;
            end else begin
              emu_private <= emu_selected && !direct;
              emu_sending <= emu_selected && shift[0];
            end
          end
          PHASE_DAA_ADDRESS: begin
            emu_arbitrating <= 1'b0;
            emu_daa_ack <= 1'b0;
          end
          PHASE_DATA: begin
            if (read && emu_sending && !emu_private) begin
              reply_count <= reply_count + 3'd1;
              if (reply_last) begin
                emu_sending <= 1'b0;
              end
            end
          end
          default: ;
        endcase
      end

      // T bit hand-off at the ninth rising edge
      if (nine_done && phase == PHASE_DATA && read) begin
        sda_oe <= 1'b0;
      end

      // slot drive at SCL falling edges
      if (busy && fall) begin
        sda_oe <= 1'b0;
        sda_out <= 1'b0;
        if (bit_count == 4'd8) begin
          case (phase)
            PHASE_ADDRESS: sda_oe <= emu_selected;
            PHASE_DAA_ADDRESS: sda_oe <= emu_daa_ack;
            PHASE_DATA: begin
              if (read && emu_sending) begin
                sda_oe <= 1'b1;
                sda_out <= send_t;
              end
            end
            default: ;
          endcase
        end else if (phase == PHASE_DATA && read && emu_sending) begin
          sda_oe <= 1'b1;
          sda_out <= send_byte[3'd7 - bit_count[2:0]];
        end else if (phase == PHASE_ID && emu_arbitrating) begin
          sda_oe <= !own_id_bit;
        end
      end
    end
  end

endmodule
