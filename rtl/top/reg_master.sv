// Register master: SPI handshake on the core side and the register port to the partitions.
module reg_master (
  input  logic        clk,
  input  logic        rst_sync_n,        // rst_n only
  input  logic        core_rst_n,
  input  logic        core_in_reset,
  input  logic        mbist_busy,
  // SPI HANDSHAKE
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        answer_toggle,
  output logic        answer_failed,
  output logic [31:0] answer_data,
  // TOP REGISTERS
  output logic        top_request,
  output logic        top_write,
  output logic [11:0] top_address,
  output logic [31:0] top_write_data,
  input  logic [31:0] top_read_data,
  // PARTITIONS
  output logic [3:0]  pair_request,
  output logic        pair_write,
  output logic [11:0] pair_address,
  output logic [31:0] pair_write_data,
  input  logic [3:0]  pair_ack,
  input  logic [31:0] pair_read_data [4]
);

  // HANDSHAKE
  // Reset by rst_n alone. While the core is in reset every new request is
  // answered at once as failed, so nothing is left to replay when it ends.
  logic request_sync;
  logic request_seen;
  logic busy;
  logic start;
  logic engine_done;
  logic engine_failed;
  logic [31:0] engine_data;
  logic request_pending;

  sync_2ff u_request_sync (
    .clk     (clk),
    .rst_n   (rst_sync_n),
    .data_in (request_toggle),
    .data_out(request_sync)
  );

  assign request_pending = (request_sync != request_seen);

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      request_seen <= 1'b0;
      busy <= 1'b0;
      start <= 1'b0;
      answer_toggle <= 1'b0;
      answer_failed <= 1'b0;
      answer_data <= '0;
    end else begin
      start <= 1'b0;
      if (busy && engine_done) begin
        busy <= 1'b0;
        answer_toggle <= ~answer_toggle;
        answer_failed <= engine_failed;
        answer_data <= engine_data;
      end else if (busy && core_in_reset) begin
        busy <= 1'b0;
        answer_toggle <= ~answer_toggle;
        answer_failed <= 1'b1;
        answer_data <= 32'hFFFF_FFFF;
      end else if (!busy && request_pending) begin
        request_seen <= request_sync;
        if (core_in_reset) begin
          answer_toggle <= ~answer_toggle;
          answer_failed <= 1'b1;
          answer_data <= 32'hFFFF_FFFF;
        end else begin
          busy <= 1'b1;
          start <= 1'b1;
        end
      end
    end
  end

  // ACCESS ENGINE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TOP_ACCESS,
    TOP_READ,
    PAIR_WAIT
  } state_t;

  state_t      state;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] data_q;
  logic [1:0]  pair_index;
  logic [4:0]  wait_count;
  logic [3:0]  region;

  assign region = address_q[15:12];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      write_q <= 1'b0;
      address_q <= '0;
      data_q <= '0;
      pair_index <= '0;
      wait_count <= '0;
      top_request <= 1'b0;
      pair_request <= '0;
      engine_done <= 1'b0;
      engine_failed <= 1'b0;
      engine_data <= '0;
    end else begin
      top_request <= 1'b0;
      pair_request <= '0;
      engine_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            write_q <= request_write;
            address_q <= request_address;
            data_q <= request_data;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (region == 4'd0) begin
            top_request <= 1'b1;
            state <= TOP_ACCESS;
          end else if (region <= 4'd4 && !mbist_busy) begin
            pair_index <= 2'(region - 4'd1);
            pair_request[2'(region - 4'd1)] <= 1'b1;
            wait_count <= '0;
            state <= PAIR_WAIT;
          end else begin
            // Unmapped regions read 0. Partitions are refused during MBIST.
            engine_done <= 1'b1;
            engine_failed <= (region <= 4'd4);
            engine_data <= (region <= 4'd4) ? 32'hFFFF_FFFF : 32'd0;
            state <= IDLE;
          end
        end

        TOP_ACCESS: begin
          state <= TOP_READ;
        end

        TOP_READ: begin
          engine_done <= 1'b1;
          engine_failed <= 1'b0;
          engine_data <= top_read_data;
          state <= IDLE;
        end

        PAIR_WAIT: begin
          wait_count <= wait_count + 5'd1;
          if (pair_ack[pair_index]) begin
            engine_done <= 1'b1;
            engine_failed <= 1'b0;
            engine_data <= pair_read_data[pair_index];
            state <= IDLE;
          end else if (wait_count == 5'd31) begin
            engine_done <= 1'b1;
            engine_failed <= 1'b1;
            engine_data <= 32'hFFFF_FFFF;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign top_write = write_q;
  assign top_address = address_q[11:0];
  assign top_write_data = data_q;
  assign pair_write = write_q;
  assign pair_address = address_q[11:0];
  assign pair_write_data = data_q;

endmodule
