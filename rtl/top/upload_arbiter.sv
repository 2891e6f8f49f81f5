// Upload arbiter: round robin pops over the eight rings into the staging buffer,
// the partitions in turn and the two channels of each partition alternately.
module upload_arbiter #(
  parameter int AVAIL_DELAY = 4,         // pop decision to a rec_avail view that shows it
  parameter int POP_SPACING = 4,         // pops of one partition at the pins
  parameter int STAGING_DEPTH = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  // PARTITIONS, THROUGH THE PORT REGISTERS
  input  logic [7:0]  rec_avail,         // bit 2p+c: channel c of partition p
  output logic [7:0]  rec_pop,
  input  logic [3:0]  rec_valid,
  input  logic [3:0]  rec_chan,
  input  logic [31:0] rec_data [4],
  // STAGING BUFFER
  output logic        write_valid,
  output logic [31:0] write_data,
  input  logic        read_taken         // one record left the staging buffer
);

  localparam int COUNT_WIDTH = $clog2(STAGING_DEPTH + 1);

  // SPACE
  // Every pop holds a staging entry from its issue until the upload port takes it,
  // so the staging buffer never overflows and needs no back pressure.
  logic [COUNT_WIDTH-1:0] committed;
  logic                   space;
  logic                   pop_any;

  assign space = (committed < COUNT_WIDTH'(STAGING_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
    end else if (pop_any && !read_taken) begin
      committed <= committed + 1'b1;
    end else if (!pop_any && read_taken) begin
      committed <= committed - 1'b1;
    end
  end

  // PARTITION LIMITS
  // At most two pops per partition wait for their record, issued at least
  // POP_SPACING cycles apart. A pop's place is freed by its answer in the input
  // register, a cycle ahead of the merge queue, because a grant that reuses the
  // place comes 8 cycles after the first at the earliest and two pops at
  // POP_SPACING leave no slack in that loop.
  logic [1:0] outstanding [4];
  logic [1:0] spacing [4];
  logic [3:0] merge_take;
  logic [3:0] pair_ready;
  logic [7:0] grant;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic pair_pop;

    assign pair_pop = grant[2*p] | grant[2*p+1];
    assign pair_ready[p] = (outstanding[p] != 2'd2) && (spacing[p] == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding[p] <= '0;
        spacing[p] <= '0;
      end else begin
        if (pair_pop && !rec_valid[p]) begin
          outstanding[p] <= outstanding[p] + 2'd1;
        end else if (!pair_pop && rec_valid[p]) begin
          outstanding[p] <= outstanding[p] - 2'd1;
        end

        if (pair_pop) begin
          spacing[p] <= 2'(POP_SPACING - 1);
        end else if (spacing[p] != 2'd0) begin
          spacing[p] <= spacing[p] - 2'd1;
        end
      end
    end
  end

  // CHANNEL BLOCKING
  // rec_avail shows a pop AVAIL_DELAY cycles after its decision, so the channel
  // is not chosen again before then.
  localparam int BLOCK_WIDTH = $clog2(AVAIL_DELAY);

  logic [BLOCK_WIDTH-1:0] blocked [8];
  logic [7:0]             eligible;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        blocked[c] <= '0;
      end else if (grant[c]) begin
        blocked[c] <= BLOCK_WIDTH'(AVAIL_DELAY - 1);
      end else if (blocked[c] != '0) begin
        blocked[c] <= blocked[c] - 1'b1;
      end
    end

    assign eligible[c] = rec_avail[c] && (blocked[c] == '0) && pair_ready[c/2] && space;
  end

  // ROUND ROBIN
  // Two levels: the four partitions in turn, and within a partition the channel
  // that it served less recently. A partition that cannot take a pop is skipped
  // as a whole, so the skip no longer falls on its odd channel every time, and no
  // ring waits for more than seven pops of other rings counted over the cycles in
  // which its partition can take a pop and the staging buffers have space.
  logic [1:0] last_pair;
  logic [3:0] next_odd;                  // bit p: the odd channel of partition p goes next
  logic [1:0] pair_candidate;

  always_comb begin
    grant = '0;
    for (int step = 4; step >= 1; step--) begin
      pair_candidate = last_pair + 2'(step);
      if (eligible[2*pair_candidate] || eligible[2*pair_candidate+1]) begin
        grant = '0;
        if (eligible[2*pair_candidate+1] && (next_odd[pair_candidate] || !eligible[2*pair_candidate])) begin
          grant[2*pair_candidate+1] = 1'b1;
        end else begin
          grant[2*pair_candidate] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pair <= '0;
      next_odd <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (grant[2*p] || grant[2*p+1]) begin
          last_pair <= 2'(p);
          next_odd[p] <= grant[2*p];
        end
      end
    end
  end

  // The port register in front of the partition is the only stage on the pop,
  // so that one busy channel can be popped every fourth cycle.
  assign rec_pop = grant;
  assign pop_any = |grant;

  // MERGE QUEUES
  // Up to four partitions answer in one cycle. Each has a two-entry queue, and
  // one record per cycle goes on. Two entries hold although a place is freed on
  // arrival: a partition's answer comes at least 8 cycles after the one two
  // before it (7 cycles from the grant on the freed place), and a record waits
  // at most 7 cycles here, since a waiting queue is taken within four cycles of
  // its previous take.
  logic [1:0]  queue_count [4];
  logic [31:0] queue_head [4];
  logic [31:0] queue_tail [4];
  logic [3:0]  queue_ready;
  logic [1:0]  merge_last;
  logic [1:0]  merge_candidate;

  for (genvar p = 0; p < 4; p++) begin : g_queue
    logic [31:0] arriving;

    assign arriving = {2'(p), rec_chan[p], rec_data[p][28:0]};
    assign queue_ready[p] = (queue_count[p] != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_count[p] <= '0;
        queue_head[p] <= '0;
        queue_tail[p] <= '0;
      end else begin
        case ({rec_valid[p], merge_take[p]})
          2'b10: begin
            queue_count[p] <= queue_count[p] + 2'd1;
            if (queue_count[p] == 2'd0) begin
              queue_head[p] <= arriving;
            end else begin
              queue_tail[p] <= arriving;
            end
          end
          2'b01: begin
            queue_count[p] <= queue_count[p] - 2'd1;
            queue_head[p] <= queue_tail[p];
          end
          2'b11: begin
            if (queue_count[p] == 2'd1) begin
              queue_head[p] <= arriving;
            end else begin
              queue_head[p] <= queue_tail[p];
              queue_tail[p] <= arriving;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    merge_take = '0;
    for (int step = 4; step >= 1; step--) begin
      merge_candidate = merge_last + 2'(step);
      if (queue_ready[merge_candidate]) begin
        merge_take = '0;
        merge_take[merge_candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_last <= '0;
      write_valid <= 1'b0;
      write_data <= '0;
    end else begin
      write_valid <= |merge_take;
      for (int p = 0; p < 4; p++) begin
        if (merge_take[p]) begin
          merge_last <= 2'(p);
          write_data <= queue_head[p];
        end
      end
    end
  end

endmodule
