// Record queue, time extension and overflow records, and the 512x32 ring with its pops.
module ring_writer
  import elbe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        collar_rst_n,
  input  logic        test_mode,
  input  logic        hold,
  input  logic        capture_enable,
  // RECORDS
  input  logic        record_valid,
  input  logic [31:0] record,
  input  logic [47:0] record_time,
  input  logic        trig_mark,
  input  logic [47:0] event_time,
  // POPS
  input  logic        pop,
  output logic        pop_accept,
  output logic        available_next,  // at least one unpopped record after this cycle
  output logic        pop_ready,       // pop_data answers the oldest accepted pop
  input  logic        pop_taken,
  output logic [31:0] pop_data,
  // STATUS
  output logic [9:0]  fill,
  output logic [15:0] dropped,
  output logic [31:0] written_count,
  // BIST
  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic [8:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [1:0]  bist_background,
  output logic        bist_fail,
  output logic        bist_busy
);

  localparam int QUEUE_DEPTH = 4;

  // TRIGGER MARK
  // A mark waits for a cycle without a record and is discarded while capture is off.
  logic mark_pending;
  logic push_record;
  logic push_mark;
  logic queue_full;
  logic queue_drop;

  assign push_record = record_valid & capture_enable & ~queue_full;
  assign queue_drop = record_valid & capture_enable & queue_full;
  assign push_mark = mark_pending & ~record_valid & capture_enable & ~queue_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pending <= 1'b0;
    end else if (trig_mark) begin
      mark_pending <= 1'b1;
    end else if (push_mark || !capture_enable) begin
      mark_pending <= 1'b0;
    end
  end

  // RECORD QUEUE
  logic [3:0]  queue_kind [QUEUE_DEPTH];
  logic [12:0] queue_payload [QUEUE_DEPTH];
  logic [47:0] queue_time [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  assign queue_full = queue_count == 3'(QUEUE_DEPTH);
  assign queue_push = push_record | push_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_kind[i] <= '0;
        queue_payload[i] <= '0;
        queue_time[i] <= '0;
      end
    end else if (queue_push) begin
      queue_kind[queue_tail] <= push_record ? record[28:25] : KIND_TRIGGER_MARK;
      queue_payload[queue_tail] <= push_record ? record[24:12] : 13'd0;
      queue_time[queue_tail] <= push_record ? record_time : event_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // WRITE STAGE STATE
  logic        stage_valid;
  logic [3:0]  stage_kind;
  logic [12:0] stage_payload;
  logic [47:0] stage_time;
  logic        stage_pair;       // extension pair goes ahead of this record
  logic [1:0]  stage_step;       // next write: 0 first, 1 TIME_HIGH, 2 record
  logic        group_active;     // overflow group after its TIME_LOW
  logic        group_last;       // next group write is the OVERFLOW record
  logic        overflow_pending;
  logic [12:0] overflow_count;
  logic [47:0] last_time;        // time of the last record written or dropped
  logic [35:0] written_high;     // timestamp bits 47:12 of the last extension pair
  logic        written_valid;
  logic [9:0]  free_count;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;

  // WRITE DECISION
  // A record keeps three entries free for a mark with its pair, and a mark is written
  // only while those three are all free. The overflow group waits for six free
  // entries, so the reserve survives it.
  logic stage_is_mark;
  logic room_record;
  logic room_mark;
  logic room_group;
  logic group_start;
  logic stage_first;
  logic stage_allowed;
  logic stage_begin;
  logic stage_drop;
  logic stage_done;
  logic stage_continue;
  logic write_now;
  logic [31:0] write_word;

  assign stage_is_mark = stage_kind == KIND_TRIGGER_MARK;
  assign room_record = free_count >= (stage_pair ? 10'd6 : 10'd4);
  assign room_mark = free_count >= 10'd3;
  assign room_group = free_count >= 10'd6;

  assign group_start = !group_active && overflow_pending && room_group && stage_step == 2'd0;
  assign stage_first = stage_valid && stage_step == 2'd0 && !group_active && !group_start;
  assign stage_allowed = stage_is_mark ? room_mark : (room_record && !overflow_pending);
  assign stage_begin = stage_first && stage_allowed;
  assign stage_drop = stage_first && !stage_allowed;
  assign stage_continue = stage_valid && stage_step != 2'd0;
  assign stage_done = stage_drop || (stage_begin && !stage_pair) || (stage_valid && stage_step == 2'd2);
  assign write_now = group_start || group_active || stage_begin || stage_continue;

  // WRITE DATA
  logic [31:0] low_word_stage;
  logic [31:0] high_word_stage;
  logic [31:0] record_word_stage;

  assign low_word_stage = {3'd0, KIND_TIME_LOW, stage_time[36:12]};
  assign high_word_stage = {3'd0, KIND_TIME_HIGH, 14'd0, stage_time[47:37]};
  assign record_word_stage = {3'd0, stage_kind, stage_payload, stage_time[11:0]};

  always_comb begin
    write_word = record_word_stage;
    if (group_start) begin
      write_word = {3'd0, KIND_TIME_LOW, last_time[36:12]};
    end else if (group_active && !group_last) begin
      write_word = {3'd0, KIND_TIME_HIGH, 14'd0, last_time[47:37]};
    end else if (group_final) begin
      write_word = {3'd0, KIND_OVERFLOW, overflow_count, last_time[11:0]};
    end else if (stage_begin && stage_pair) begin
      write_word = low_word_stage;
    end else if (stage_step == 2'd1) begin
      write_word = high_word_stage;
    end
  end

  // QUEUE TO STAGE
  // The pair decision compares against the last pair written, registered here so that
  // the 36-bit compare has a cycle of its own.
  logic        stage_load;
  logic [47:0] head_time;
  logic        head_pair;

  assign head_time = queue_time[queue_head];
  assign head_pair = !written_valid || head_time[47:12] != written_high;
  assign stage_load = queue_count != 3'd0 && (!stage_valid || stage_done) && !group_start;
  assign queue_pop = stage_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_kind <= '0;
      stage_payload <= '0;
      stage_time <= '0;
      stage_pair <= 1'b0;
      stage_step <= '0;
    end else begin
      if (stage_load) begin
        stage_valid <= 1'b1;
        stage_kind <= queue_kind[queue_head];
        stage_payload <= queue_payload[queue_head];
        stage_time <= head_time;
        stage_pair <= head_pair;
        stage_step <= '0;
      end else if (stage_done) begin
        stage_valid <= 1'b0;
        stage_step <= '0;
      end else if (stage_begin || stage_continue) begin
        stage_step <= stage_step + 2'd1;
      end else if (group_start) begin
        // The group's pair replaces the last pair, so the waiting record is decided again.
        stage_pair <= stage_time[47:12] != last_time[47:12];
      end
    end
  end

  // OVERFLOW GROUP AND DROPS
  // Drops are added to the counters one cycle late, so a drop in the cycle before the
  // OVERFLOW write is carried into the next group rather than lost.
  logic        group_final;
  logic [1:0]  drops_now;
  logic [1:0]  drops_q;
  logic [13:0] overflow_sum;
  logic [16:0] dropped_sum;

  assign group_final = group_active && group_last;
  assign drops_now = 2'(queue_drop) + 2'(stage_drop);
  assign overflow_sum = {1'b0, group_final ? 13'd0 : overflow_count} + 14'(drops_q);
  assign dropped_sum = {1'b0, dropped} + 17'(drops_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_active <= 1'b0;
      group_last <= 1'b0;
      overflow_pending <= 1'b0;
      drops_q <= '0;
      overflow_count <= '0;
      dropped <= '0;
      last_time <= '0;
      written_high <= '0;
      written_valid <= 1'b0;
    end else begin
      if (group_start) begin
        group_active <= 1'b1;
        group_last <= 1'b0;
      end else if (group_active && !group_last) begin
        group_last <= 1'b1;
      end else if (group_final) begin
        group_active <= 1'b0;
        group_last <= 1'b0;
      end

      if (drops_now != 2'd0 || drops_q != 2'd0) begin
        overflow_pending <= 1'b1;
      end else if (group_final) begin
        overflow_pending <= 1'b0;
      end

      drops_q <= drops_now;

      overflow_count <= overflow_sum[13] ? 13'h1FFF : overflow_sum[12:0];
      dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];

      if (stage_done) begin
        last_time <= stage_time;
      end

      if (group_start) begin
        written_high <= last_time[47:12];
        written_valid <= 1'b1;
      end else if (stage_begin && stage_pair) begin
        written_high <= stage_time[47:12];
        written_valid <= 1'b1;
      end
    end
  end

  // POPS
  // Reads take the cycles without a write. One read is in flight per channel, and the
  // next may start in the cycle its answer is taken.
  logic [9:0] unpopped;
  logic [9:0] unpopped_next;
  logic [1:0] pops_waiting;
  logic       read_busy;
  logic       read_issue;
  logic       read_1;
  logic       read_2;

  assign pop_accept = pop && unpopped != 10'd0;
  assign unpopped_next = unpopped + 10'(write_now) - 10'(pop_accept);
  assign available_next = write_now || unpopped[9:1] != 9'd0 || (unpopped[0] && !pop_accept);
  assign read_issue = !write_now && (pops_waiting != 2'd0 || pop_accept) && (!read_busy || pop_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpopped <= '0;
      pops_waiting <= '0;
      read_busy <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      pop_ready <= 1'b0;
    end else begin
      unpopped <= unpopped_next;
      pops_waiting <= pops_waiting + 2'(pop_accept) - 2'(read_issue);
      if (read_issue) begin
        read_busy <= 1'b1;
      end else if (pop_taken) begin
        read_busy <= 1'b0;
      end
      read_1 <= read_issue;
      read_2 <= read_1;
      if (read_2) begin
        pop_ready <= 1'b1;
      end else if (pop_taken) begin
        pop_ready <= 1'b0;
      end
    end
  end

  // RING POINTERS AND COUNTS
  // The record counter follows one cycle late, which keeps its 32-bit carry off the
  // write decision path.
  logic written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 10'd512;
      write_pointer <= '0;
      read_pointer <= '0;
      written_q <= 1'b0;
      written_count <= '0;
    end else begin
      free_count <= free_count - 10'(write_now) + 10'(read_issue);
      written_q <= write_now;
      if (written_q) begin
        written_count <= written_count + 32'd1;
      end
      if (write_now) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  assign fill = 10'd512 - free_count;

  // RING MACRO
  bist_collar #(
    .ADDR_WIDTH(9)
  ) u_collar (
    .clk            (clk),
    .rst_n          (collar_rst_n),
    .test_mode      (test_mode),
    .hold           (hold),
    .access         (write_now | read_issue),
    .write          (write_now),
    .address        (write_now ? write_pointer : read_pointer),
    .write_data     (write_word),
    .read_data      (pop_data),
    .bist_enable    (bist_enable),
    .bist_clear     (bist_clear),
    .bist_addr      (bist_addr),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_background(bist_background),
    .bist_fail      (bist_fail),
    .bist_busy      (bist_busy)
  );

endmodule
