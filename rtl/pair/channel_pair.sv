// Two-channel partition with its pin registers, register port slave and pop logic.
module channel_pair #(
  parameter int COMPARATORS = elbe_pkg::COMPARATORS
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     chan_reset,
  // PADS
  input  logic [7:0]               pad_in,
  output logic [7:0]               pad_out,
  output logic [7:0]               pad_oe,
  // REGISTER PORT
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [11:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  // TIME
  input  logic [47:0]              time_count,
  // RECORDS
  input  logic [1:0]               rec_pop,
  output logic [1:0]               rec_avail,
  output logic                     rec_valid,
  output logic                     rec_chan,
  output logic [31:0]              rec_data,
  // TRIGGER
  input  logic                     trig_mark,
  output logic [2*COMPARATORS-1:0] trig_hit,
  // MBIST
  input  logic                     bist_enable,
  input  logic                     bist_clear,
  input  logic [8:0]               bist_addr,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [1:0]               bist_background,
  output logic [3:0]               bist_fail,
  output logic                     bist_done,
  // TEST
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out
);

  // Chains are stitched in layout.
  assign scan_out = 2'b00;

  // RESETS
  logic pair_rst_n;
  logic chan_reset_q;
  logic channel_held;
  logic channel_rst_n;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(pair_rst_n)
  );

  always_ff @(posedge clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      chan_reset_q <= 1'b0;
      channel_held <= 1'b0;
    end else begin
      chan_reset_q <= chan_reset;
      channel_held <= chan_reset_q;
    end
  end

  // Both inputs of the gate come from flops, so the channel reset stays glitch free.
  assign channel_rst_n = test_mode ? rst_n : (pair_rst_n & ~channel_held);

  // INPUT PIN REGISTERS
  logic        reg_req_q;
  logic        reg_write_q;
  logic [11:0] reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic [47:0] time_q;
  logic        bist_enable_q;
  logic        bist_clear_q;
  logic [8:0]  bist_addr_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [1:0]  bist_background_q;

  always_ff @(posedge clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      reg_req_q <= 1'b0;
      time_q <= '0;
      bist_clear_q <= 1'b0;
      bist_addr_q <= '0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_background_q <= '0;
    end else begin
      reg_req_q <= reg_req;
      time_q <= time_count;
      bist_clear_q <= bist_clear;
      bist_addr_q <= bist_addr;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_background_q <= bist_background;
    end
  end

  // These have no reset. The image collars load the request fields in the same cycle, where an
  // asynchronous clear could write a partly cleared address, and bist_enable must fall only as the
  // MBIST controller drops it. Address and data stay until the next request, because image
  // accesses may wait.
  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_write_q <= reg_write;
      reg_addr_q <= reg_addr;
      reg_wdata_q <= reg_wdata;
    end
    bist_enable_q <= bist_enable;
  end

  // The epoch before time_q's, for the ring writers' pairs. time_count advances by one a
  // cycle, so it is loaded in the cycle before time_q enters a new epoch.
  logic [35:0] epoch_before;

  always_ff @(posedge clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      epoch_before <= '1;
    end else if (time_count[12] != time_q[12]) begin
      epoch_before <= time_q[47:12];
    end
  end

  logic [1:0] rec_pop_q;
  logic       trig_mark_q;

  always_ff @(posedge clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      rec_pop_q <= '0;
      trig_mark_q <= 1'b0;
    end else begin
      rec_pop_q <= rec_pop;
      trig_mark_q <= trig_mark;
    end
  end

  // CHANNELS
  logic [1:0]                   channel_req;
  logic [1:0]                   channel_ack;
  logic [1:0][31:0]             channel_rdata;
  logic [1:0][3:0]              channel_pad_out;
  logic [1:0][3:0]              channel_pad_oe;
  logic [1:0][COMPARATORS-1:0]  channel_hit;
  logic [1:0]                   channel_pop;
  logic [1:0]                   pop_accept;
  logic [1:0]                   available_next;
  logic [1:0]                   pop_ready;
  logic [1:0]                   pop_taken;
  logic [1:0][31:0]             pop_data;
  logic [1:0]                   fail_ring;
  logic [1:0]                   fail_image;
  logic [1:0]                   bist_busy;

  // Pops come at least four cycles apart, so two in one cycle is a fault of the
  // sender, and channel 0 then wins to keep the answer order intact.
  assign channel_pop = {rec_pop_q[1] & ~rec_pop_q[0], rec_pop_q[0]};

  for (genvar c = 0; c < 2; c++) begin : g_channel
    channel #(
      .INDEX      (c),
      .COMPARATORS(COMPARATORS)
    ) u_channel (
      .clk            (clk),
      .rst_n          (channel_rst_n),
      .collar_rst_n   (pair_rst_n),
      .test_mode      (test_mode),
      .hold           (chan_reset_q),
      .pad_in         (pad_in[4*c+:4]),
      .pad_out        (channel_pad_out[c]),
      .pad_oe         (channel_pad_oe[c]),
      .reg_req        (channel_req[c]),
      .reg_write      (reg_write_q),
      .reg_offset     (reg_addr_q[9:0]),
      .reg_wdata      (reg_wdata_q),
      .reg_ack        (channel_ack[c]),
      .reg_rdata      (channel_rdata[c]),
      .event_time     (time_q),
      .epoch_before   (epoch_before),
      .trig_mark      (trig_mark_q),
      .hit            (channel_hit[c]),
      .pop            (channel_pop[c]),
      .pop_accept     (pop_accept[c]),
      .available_next (available_next[c]),
      .pop_ready      (pop_ready[c]),
      .pop_taken      (pop_taken[c]),
      .pop_data       (pop_data[c]),
      .bist_enable    (bist_enable_q),
      .bist_clear     (bist_clear_q),
      .bist_addr      (bist_addr_q),
      .bist_write     (bist_write_q),
      .bist_read      (bist_read_q),
      .bist_background(bist_background_q),
      .bist_fail_ring (fail_ring[c]),
      .bist_fail_image(fail_image[c]),
      .bist_busy      (bist_busy[c])
    );
  end

  // REGISTER PORT SLAVE
  // Channel accesses during a channel reset are answered here with zero, also one
  // that was already under way when the reset came. The request itself goes to the
  // channel regardless, because the channel is then held in reset from the next edge.
  logic channel_blocked;
  logic to_channel;
  logic local_req;
  logic blocked_req;
  logic pending;
  logic pending_channel;
  logic pending_done;
  logic ack_next;
  logic [31:0] rdata_next;

  assign channel_blocked = chan_reset_q | channel_held;
  assign local_req = reg_req_q & reg_addr_q[11];
  assign blocked_req = reg_req_q & ~reg_addr_q[11] & channel_blocked;
  assign to_channel = reg_req_q & ~reg_addr_q[11] & ~channel_blocked;
  assign channel_req[0] = reg_req_q & ~reg_addr_q[11] & ~reg_addr_q[10];
  assign channel_req[1] = reg_req_q & ~reg_addr_q[11] & reg_addr_q[10];
  assign pending_done = pending & (channel_ack[pending_channel] | channel_blocked);
  assign ack_next = local_req | blocked_req | pending_done;

  always_comb begin
    rdata_next = '0;
    if (local_req && reg_addr_q == 12'h800 && !reg_write_q) begin
      rdata_next = 32'h0000_C0DE;
    end else if (pending && channel_ack[pending_channel] && !reg_write_q) begin
      rdata_next = channel_rdata[pending_channel];
    end
  end

  always_ff @(posedge clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      pending <= 1'b0;
      pending_channel <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (to_channel) begin
        pending <= 1'b1;
        pending_channel <= reg_addr_q[10];
      end else if (pending_done) begin
        pending <= 1'b0;
      end
      reg_ack <= ack_next;
      if (ack_next) begin
        reg_rdata <= rdata_next;
      end
    end
  end

  // POP ORDER
  // Answers leave in the order of the pops, whichever ring reads first.
  logic [1:0] order_count;
  logic       order_head;
  logic       order_next;
  logic       push;
  logic       push_channel;
  logic       take;

  assign push = pop_accept[0] | pop_accept[1];
  assign push_channel = pop_accept[1];
  assign take = order_count != 2'd0 && pop_ready[order_head];
  assign pop_taken = take ? (order_head ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      order_count <= '0;
      order_head <= 1'b0;
      order_next <= 1'b0;
    end else begin
      case ({push, take})
        2'b10: begin
          if (order_count == 2'd0) begin
            order_head <= push_channel;
          end else begin
            order_next <= push_channel;
          end
          if (order_count != 2'd2) begin
            order_count <= order_count + 2'd1;
          end
        end
        2'b01: begin
          order_head <= order_next;
          order_count <= order_count - 2'd1;
        end
        2'b11: begin
          if (order_count == 2'd1) begin
            order_head <= push_channel;
          end else begin
            order_head <= order_next;
            order_next <= push_channel;
          end
        end
        default: ;
      endcase
    end
  end

  // OUTPUT PIN REGISTERS
  logic [7:0] pad_oe_q;

  always_ff @(posedge clk or negedge channel_rst_n) begin
    if (!channel_rst_n) begin
      pad_out <= '0;
      pad_oe_q <= '0;
      rec_avail <= '0;
      rec_valid <= 1'b0;
      rec_chan <= 1'b0;
      rec_data <= '0;
      trig_hit <= '0;
    end else begin
      pad_out <= {channel_pad_out[1], channel_pad_out[0]};
      pad_oe_q <= {channel_pad_oe[1], channel_pad_oe[0]};
      rec_avail <= available_next;
      rec_valid <= take;
      if (take) begin
        rec_chan <= order_head;
        rec_data <= pop_data[order_head];
      end
      trig_hit <= {channel_hit[1], channel_hit[0]};
    end
  end

  // The enable register is a scan flop, so test mode turns the drivers off behind it. The gate
  // sits at the pin because the top has no rows beside the channel pads.
  assign pad_oe = pad_oe_q & {8{~test_mode}};

  always_ff @(posedge clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      bist_fail <= '0;
      bist_done <= 1'b0;
    end else begin
      bist_fail <= {fail_image[1], fail_image[0], fail_ring[1], fail_ring[0]};
      bist_done <= bist_enable_q & ~bist_read_q & ~bist_busy[0] & ~bist_busy[1];
    end
  end

endmodule
