// HDR-DDR decoder with parity and CRC5 checks and the HDR restart and exit patterns.
module hdr_ddr_decoder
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
  logic        scl_last;
  logic        sda_last;
  logic [2:0]  toggles;             // SDA changes since the last SCL edge
  logic [2:0]  falls;               // SDA falling edges since the last SCL edge
  logic [4:0]  bit_count;
  logic [16:0] word_bits;           // latest bits of the word, newest on the right
  logic        command_expected;
  logic        crc_word;
  logic        read_flag;
  logic [4:0]  crc;
  logic        second_valid;
  logic [12:0] second_payload;

  // EDGES AND PATTERNS
  logic scl_edge;
  logic sda_edge;
  logic sda_fall;
  logic decoding;
  logic restart;
  logic exit_pattern;
  logic abandon;

  assign scl_edge     = sample_valid && (scl != scl_last);
  assign sda_edge     = sample_valid && (sda != sda_last) && (scl == scl_last);
  assign sda_fall     = sda_edge && sda_last;
  assign decoding     = (state == WORD) || (state == IGNORE);
  assign restart      = decoding && scl_edge && (toggles >= 3'd4);
  assign exit_pattern = decoding && sda_fall && (falls == 3'd3);
  assign abandon      = (state == WORD) && sda_edge && (toggles == 3'd3);

  // WORD FIELDS
  logic        take_bit;
  logic        preamble_done;
  logic        preamble_bad;
  logic        word_done;
  logic        crc_done;
  logic [15:0] word_data;
  logic        parity_error;
  logic        word_read;
  logic [4:0]  flags;
  logic [4:0]  crc_received;
  logic        crc_error;
  logic        token_error;
  logic [4:0]  crc_next;

  assign take_bit      = (state == WORD) && scl_edge && !restart;
  assign preamble_done = take_bit && (bit_count == 5'd1);
  assign preamble_bad  = preamble_done && (command_expected ? ({word_bits[0], sda} != 2'b01)
                                                            : (word_bits[0] == sda));
  assign word_done     = take_bit && !crc_word && (bit_count == 5'd19);
  assign crc_done      = take_bit && crc_word && (bit_count == 5'd10);

  // D15:D0 sit in word_bits[16:1] and PA1 in word_bits[0] when PA0 arrives
  assign word_data    = word_bits[16:1];
  assign parity_error = ((^{word_data[15], word_data[13], word_data[11], word_data[9],
                            word_data[7], word_data[5], word_data[3], word_data[1]}) != word_bits[0])
                     || ((~^{word_data[14], word_data[12], word_data[10], word_data[8],
                             word_data[6], word_data[4], word_data[2], word_data[0]}) != sda);
  assign word_read    = command_expected ? word_data[15] : read_flag;
  assign flags        = {1'b0, word_read, 1'b0, parity_error, command_expected};

  // C4:C1 sit in word_bits[3:0] and the token in word_bits[7:4] when C0 arrives
  assign crc_received = {word_bits[3:0], sda};
  assign crc_error    = crc_received != crc;
  assign token_error  = word_bits[7:4] != 4'b1100;

  crc5 u_crc5 (
    .crc_in  (crc),
    .data    (word_data),
    .crc_out (crc_next)
  );

  // DECODER STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      scl_last         <= 1'b1;
      sda_last         <= 1'b1;
      toggles          <= '0;
      falls            <= '0;
      bit_count        <= '0;
      word_bits        <= '0;
      command_expected <= 1'b0;
      crc_word         <= 1'b0;
      read_flag        <= 1'b0;
      crc              <= 5'h1F;
    end else begin
      if (sample_valid) begin
        scl_last <= scl;
        sda_last <= sda;
      end

      // pattern counters
      if (scl_edge) begin
        toggles <= '0;
        falls   <= '0;
      end else if (sda_edge) begin
        if (toggles != 3'd7) begin
          toggles <= toggles + 3'd1;
        end
        if (sda_fall) begin
          falls <= falls + 3'd1;
        end
      end

      // word assembly
      if (take_bit) begin
        word_bits <= {word_bits[15:0], sda};
        bit_count <= bit_count + 5'd1;
      end
      if (preamble_done && !command_expected) begin
        crc_word <= sda;
      end
      if (word_done) begin
        bit_count        <= '0;
        command_expected <= 1'b0;
        if (command_expected) begin
          read_flag <= word_data[15];
          crc       <= 5'h1F;
        end else begin
          crc <= crc_next;
        end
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
            bit_count        <= '0;
            command_expected <= 1'b1;
            crc_word         <= 1'b0;
          end
        end
        WORD, IGNORE: begin
          if (exit_pattern) begin
            state <= EXIT_WAIT;
          end else if (restart) begin
            state <= WAIT_LOW;
          end else if (abandon || preamble_bad || crc_done) begin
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
        evt_payload <= 13'h1000;
      end else if (restart) begin
        evt_valid   <= 1'b1;
        evt_kind    <= KIND_START;
        evt_payload <= 13'h1001;
      end else if (word_done) begin
        evt_valid      <= 1'b1;
        evt_kind       <= KIND_HDR_HIGH;
        evt_payload    <= {flags, word_data[15:8]};
        second_valid   <= 1'b1;
        second_payload <= {flags, word_data[7:0]};
      end else if (crc_done) begin
        evt_valid   <= 1'b1;
        evt_kind    <= KIND_HDR_CONTROL;
        evt_payload <= {2'd0, 1'b0, token_error, crc_error, 3'd0, crc_received};
      end else if (preamble_bad) begin
        evt_valid   <= 1'b1;
        evt_kind    <= KIND_HDR_CONTROL;
        evt_payload <= {2'd2, 3'd0, 5'd0, command_expected, word_bits[0], sda};
      end else if (second_valid) begin
        evt_valid     <= 1'b1;
        evt_kind      <= KIND_HDR_LOW;
        evt_payload   <= second_payload;
        evt_same_time <= 1'b1;
      end
    end
  end

endmodule
