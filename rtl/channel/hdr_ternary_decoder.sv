// HDR-Ternary decoder with parity, coding and CRC16 checks and the HDR restart and exit patterns.
module hdr_ternary_decoder
  import elbe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        enter,
  input  logic        sample_valid,
  input  logic        scl,
  input  logic        sda,
  output logic        active,
  output logic        exit_detected,
  output logic        evt_valid,
  output logic [3:0]  evt_kind,
  output logic [12:0] evt_payload,
  output logic        evt_same_time
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_LOW,
    WORD,
    IGNORE,
    EXIT_WAIT
  } state_t;

  state_t      state;
  logic        reference_scl;       // levels after the last symbol
  logic        reference_sda;
  logic        symbol_open;         // a change was seen in the previous sample
  logic [19:0] value;
  logic [19:0] tripled;             // 3 * value, taken when a symbol opens
  logic [3:0]  symbol_count;
  logic        crc_word;
  logic        command_expected;
  logic        read_flag;
  logic        armed;               // pattern counting allowed from the word boundary
  logic [2:0]  toggles;
  logic [2:0]  falls;
  logic [15:0] crc;
  logic        crc_update;
  logic        second_valid;
  logic        second_control;
  logic [12:0] second_payload;

  // SYMBOLS
  logic decoding;
  logic changed;
  logic symbol;
  logic scl_changed;
  logic sda_changed;
  logic [1:0] trit;

  assign decoding    = (state == WORD) || (state == IGNORE);
  assign changed     = (scl != reference_scl) || (sda != reference_sda);
  assign scl_changed = scl != reference_scl;
  assign sda_changed = sda != reference_sda;
  assign symbol      = decoding && sample_valid && symbol_open && changed;
  assign trit        = scl_changed ? (sda_changed ? 2'd2 : 2'd0) : 2'd1;

  // PATTERNS
  logic sda_only;
  logic restart;
  logic exit_pattern;
  logic abandon;

  assign sda_only     = symbol && !scl_changed;
  assign restart      = symbol && scl_changed && armed && (toggles >= 3'd4);
  assign exit_pattern = sda_only && armed && reference_sda && (falls == 3'd3);
  assign abandon      = sda_only && armed && (state == WORD) && (toggles == 3'd3);

  // WORDS
  logic        take_symbol;
  logic        word_done;
  logic [19:0] word_value;
  logic [15:0] word_data;
  logic        parity_error;
  logic        coding_error;
  logic        word_read;
  logic [4:0]  flags;
  logic [15:0] crc_received;
  logic        crc_error;
  logic        crc_word_error;
  logic [15:0] crc_next;

  assign take_symbol = (state == WORD) && symbol && !restart && !exit_pattern && !abandon;
  assign word_done   = take_symbol && (symbol_count == 4'd11);
  assign word_value  = tripled + {18'd0, trit};

  assign word_data    = word_value[17:2];
  assign parity_error = ((^{word_data[15], word_data[13], word_data[11], word_data[9],
                            word_data[7], word_data[5], word_data[3], word_data[1]}) != word_value[1])
                     || ((~^{word_data[14], word_data[12], word_data[10], word_data[8],
                             word_data[6], word_data[4], word_data[2], word_data[0]}) != word_value[0]);
  assign coding_error = word_value[19] || word_value[18];
  assign word_read    = command_expected ? word_data[15] : read_flag;
  assign flags        = {coding_error, word_read, 1'b1, parity_error, command_expected};

  // the CRC word holds {CRC16, P} in its last 11 trits, with odd parity over all 17 bits
  assign crc_received   = word_value[16:1];
  assign crc_error      = crc_received != crc;
  assign crc_word_error = (word_value[19:17] != 3'd0) || !(^word_value[16:0]);

  // The CRC takes the data word one cycle late from the two halves already in the output registers.
  crc16 u_crc16 (
    .crc_in  (crc),
    .data    ({evt_payload[7:0], second_payload[7:0]}),
    .crc_out (crc_next)
  );

  // DECODER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      reference_scl    <= 1'b1;
      reference_sda    <= 1'b1;
      symbol_open      <= 1'b0;
      value            <= '0;
      tripled          <= '0;
      symbol_count     <= '0;
      crc_word         <= 1'b0;
      command_expected <= 1'b0;
      read_flag        <= 1'b0;
      armed            <= 1'b0;
      toggles          <= '0;
      falls            <= '0;
      crc              <= 16'hFFFF;
      crc_update       <= 1'b0;
    end else begin
      // symbol window
      if (decoding && sample_valid) begin
        if (!symbol_open) begin
          symbol_open <= changed;
          tripled     <= value + {value[18:0], 1'b0};
        end else begin
          symbol_open   <= 1'b0;
          reference_scl <= scl;
          reference_sda <= sda;
        end
      end

      // pattern counters
      if (symbol) begin
        if (scl_changed) begin
          toggles <= '0;
          falls   <= '0;
          armed   <= state == IGNORE;
        end else if (armed) begin
          if (toggles != 3'd7) begin
            toggles <= toggles + 3'd1;
          end
          if (reference_sda) begin
            falls <= falls + 3'd1;
          end
        end
      end

      // word assembly
      if (take_symbol) begin
        symbol_count <= symbol_count + 4'd1;
        value        <= word_value;
        if (symbol_count == 4'd0) begin
          crc_word <= !command_expected && (trit == 2'd2);
          if (!command_expected && (trit == 2'd2)) begin
            value <= '0;
          end
        end
      end

      crc_update <= 1'b0;
      if (word_done) begin
        symbol_count     <= '0;
        value            <= '0;
        armed            <= 1'b1;
        toggles          <= '0;
        falls            <= '0;
        command_expected <= 1'b0;
        if (command_expected) begin
          read_flag <= word_data[15];
          crc       <= 16'hFFFF;
        end else if (!crc_word) begin
          crc_update <= 1'b1;
        end
      end
      if (crc_update) begin
        crc <= crc_next;
      end

      // mode sequence
      case (state)
        IDLE: begin
          if (enable && enter) begin
            state <= WAIT_LOW;
          end
        end
        WAIT_LOW: begin
          if (sample_valid && !scl) begin
            state            <= WORD;
            reference_scl    <= 1'b0;
            reference_sda    <= sda;
            symbol_open      <= 1'b0;
            value            <= '0;
            symbol_count     <= '0;
            crc_word         <= 1'b0;
            command_expected <= 1'b1;
            armed            <= 1'b1;
            toggles          <= '0;
            falls            <= '0;
          end
        end
        WORD, IGNORE: begin
          if (exit_pattern) begin
            state <= EXIT_WAIT;
          end else if (restart) begin
            state <= WAIT_LOW;
          end else if (abandon || (word_done && crc_word)) begin
            state <= IGNORE;
          end
        end
        EXIT_WAIT: begin
          if (sample_valid && scl && sda) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (!enable) begin
        state <= IDLE;
      end
    end
  end

  assign active = state != IDLE;

  // EVENT OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid      <= 1'b0;
      evt_kind       <= '0;
      evt_payload    <= '0;
      evt_same_time  <= 1'b0;
      second_valid   <= 1'b0;
      second_control <= 1'b0;
      second_payload <= '0;
      exit_detected  <= 1'b0;
    end else begin
      exit_detected <= enable && (state == EXIT_WAIT) && sample_valid && scl && sda;
      evt_valid     <= 1'b0;
      evt_same_time <= 1'b0;
      second_valid  <= 1'b0;

      if (!enable) begin
        evt_valid <= 1'b0;
      end else if (exit_pattern) begin
        evt_valid   <= 1'b1;
        evt_kind    <= KIND_STOP;
        evt_payload <= 13'h1400;
      end else if (restart) begin
        evt_valid   <= 1'b1;
        evt_kind    <= KIND_START;
        evt_payload <= 13'h1401;
      end else if (word_done && crc_word) begin
        evt_valid      <= 1'b1;
        evt_kind       <= KIND_HDR_CONTROL;
        evt_payload    <= {2'd0, 1'b1, crc_word_error, crc_error, crc_received[15:8]};
        second_valid   <= 1'b1;
        second_control <= 1'b1;
        second_payload <= {2'd1, 1'b1, crc_word_error, crc_error, crc_received[7:0]};
      end else if (word_done) begin
        evt_valid      <= 1'b1;
        evt_kind       <= KIND_HDR_HIGH;
        evt_payload    <= {flags, word_data[15:8]};
        second_valid   <= 1'b1;
        second_control <= 1'b0;
        second_payload <= {flags, word_data[7:0]};
      end else if (second_valid) begin
        evt_valid     <= 1'b1;
        evt_kind      <= second_control ? KIND_HDR_CONTROL : elbe_pkg::KIND_HDR_LOW;
        evt_payload   <= second_payload;
        evt_same_time <= 1'b1;
      end
    end
  end

endmodule
