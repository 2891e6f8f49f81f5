// Release 1.0's upload_arbiter, written by: git show 2b84299:rtl/top/upload_arbiter.sv (the fairness bench's base case).
// Upload arbiter: round robin pops over the eight rings into the staging buffer.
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
  // POP_SPACING cycles apart.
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
        if (pair_pop && !merge_take[p]) begin
          outstanding[p] <= outstanding[p] + 2'd1;
        end else if (!pair_pop && merge_take[p]) begin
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
  logic [2:0] last_grant;
  logic [2:0] candidate;

  always_comb begin
    grant = '0;
    for (int step = 8; step >= 1; step--) begin
      candidate = last_grant + 3'(step);
      if (eligible[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (grant[c]) begin
          last_grant <= 3'(c);
        end
      end
    end
  end

  // The port register in front of the partition is the only stage on the pop,
  // so that one busy channel can be popped every fourth cycle.
  assign rec_pop = grant;
  assign pop_any = |grant;

  // MERGE QUEUES
  // Up to four partitions answer in one cycle. Each has a two-entry queue,
  // enough for its two outstanding pops, and one record per cycle goes on.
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
