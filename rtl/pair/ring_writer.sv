// Write decisions, extension and overflow records, and the 512x32 ring with its queue and pops.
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
  input  logic [12:0] record_time,     // bits 12:0 of the record's timestamp
  input  logic        record_follows,  // the next cycle brings a second record of this sample
  input  logic        trig_mark,
  input  logic [47:0] event_time,
  input  logic [35:0] epoch_before,    // event_time bits 47:12 less one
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

  localparam int QUEUE_DEPTH = 12;   // the most entries that can wait for the port
  localparam int READ_LIMIT = 3;     // waiting entries at which a pop read gives way to writes

  // Epoch of the last entry taken, against the channel time's bits 47:12
  localparam logic [1:0] EPOCH_NONE   = 2'd0;  // none since reset, or two or more behind
  localparam logic [1:0] EPOCH_SAME   = 2'd1;
  localparam logic [1:0] EPOCH_BEHIND = 2'd2;  // one behind

  // STATE
  logic        overflow_pending;
  logic [9:0]  free_count;         // entries neither taken nor read
  logic [1:0]  last_epoch;
  logic        time_bit_q;         // event_time[12] of the cycle before
  logic        first_valid;        // older waiting mark
  logic        second_valid;       // younger waiting mark
  logic        held_valid;         // a mark that came with the first half of an HDR word
  logic [11:0] held_time;
  logic        held_tag;
  logic        mark_ready;
  logic        word_last;
  logic        read_issue;

  // EPOCHS
  // time_count advances by one a cycle, so a record is at most one epoch behind the channel
  // time and bit 12 tells the two apart. A taken pair needs no stored epoch.
  logic [1:0] epoch_now;
  logic       record_same;
  logic [1:0] record_epoch;

  assign epoch_now = event_time[12] == time_bit_q ? last_epoch
                   : (last_epoch == EPOCH_SAME ? EPOCH_BEHIND : EPOCH_NONE);
  assign record_same = record_time[12] == event_time[12];
  assign record_epoch = record_same ? EPOCH_SAME : EPOCH_BEHIND;

  // TAKE DECISION
  // Each record and mark is taken or dropped in the cycle in which it reaches the ring
  // writer, against the free entries alone. Taken words wait for the write port in order,
  // and nothing is dropped behind this point.
  logic record_in;
  logic mark_in;
  logic record_pair;
  logic free_1;
  logic free_3;
  logic free_4;
  logic free_6;
  logic group_take;
  logic record_take;
  logic record_drop;

  assign record_in = record_valid & capture_enable;
  assign mark_in = trig_mark & capture_enable;
  assign record_pair = record_epoch != epoch_now;

  assign free_1 = free_count >= 10'd1;
  assign free_3 = free_count >= 10'd3;
  assign free_4 = free_count >= 10'd4;
  assign free_6 = free_count >= 10'd6;

  // A record keeps three entries free for a mark with its pair. After a drop the group waits
  // for six free entries, and records are dropped until then.
  assign group_take = overflow_pending && free_6;
  assign record_take = record_in && !overflow_pending && (record_pair ? free_6 : free_4);
  assign record_drop = record_in && !record_take;

  // MARK DECISION
  // A mark that comes with the first half of an HDR word is decided in the next cycle, after
  // the second half, so that the two halves keep one pair. A mark that finds no place to wait
  // is refused and counted like a dropped one. The chip's sequencer never sends one so.
  logic       mark_open;
  logic       mark_hold;
  logic       mark_now;
  logic [1:0] mark_epoch;
  logic [1:0] epoch_ahead_of_mark;
  logic       mark_pair;
  logic       mark_room;
  logic       mark_take;
  logic       mark_drop;
  logic       mark_refused;

  assign mark_open = !held_valid && !(first_valid && second_valid);
  assign mark_hold = mark_in && mark_open && record_follows;
  assign mark_now = held_valid || (mark_in && mark_open && !record_follows);
  assign mark_refused = mark_in && !mark_open;
  assign mark_epoch = held_valid && held_tag != event_time[12] ? EPOCH_BEHIND : EPOCH_SAME;

  // The mark follows the group or the record of its cycle, which leave it the reserve.
  assign epoch_ahead_of_mark = record_take ? record_epoch : (group_take ? EPOCH_SAME : epoch_now);
  assign mark_pair = mark_epoch != epoch_ahead_of_mark;
  assign mark_room = group_take || record_take || (mark_pair ? free_3 : free_1);
  assign mark_take = mark_now && mark_room;
  assign mark_drop = mark_now && !mark_room;

  logic [2:0] taken_words;

  always_comb begin
    taken_words = 3'd0;
    if (group_take || (record_take && record_pair)) begin
      taken_words = 3'd3;
    end else if (record_take) begin
      taken_words = 3'd1;
    end
    if (mark_take) begin
      taken_words = taken_words + (mark_pair ? 3'd3 : 3'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_epoch <= EPOCH_NONE;
      time_bit_q <= 1'b0;
      held_valid <= 1'b0;
      held_time <= '0;
      held_tag <= 1'b0;
    end else begin
      if (mark_take) begin
        last_epoch <= mark_epoch;
      end else begin
        last_epoch <= epoch_ahead_of_mark;
      end
      time_bit_q <= event_time[12];
      held_valid <= mark_hold;
      if (!held_valid) begin
        held_time <= event_time[11:0];
        held_tag <= event_time[12];
      end
    end
  end

  // OVERFLOW COUNT
  // Drops reach the counters one cycle late, so the group takes those of the cycle before
  // it and a drop in its own cycle goes to the next group.
  logic [1:0]  drops_q;
  logic [12:0] overflow_count;
  logic [13:0] overflow_sum;
  logic [12:0] overflow_total;
  logic [16:0] dropped_sum;

  assign overflow_sum = {1'b0, overflow_count} + 14'(drops_q);
  assign overflow_total = overflow_sum[13] ? 13'h1FFF : overflow_sum[12:0];
  assign dropped_sum = {1'b0, dropped} + 17'(drops_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_pending <= 1'b0;
      drops_q <= '0;
      overflow_count <= '0;
      dropped <= '0;
    end else begin
      if (record_drop || mark_drop || mark_refused) begin
        overflow_pending <= 1'b1;
      end else if (group_take) begin
        overflow_pending <= 1'b0;
      end
      drops_q <= 2'(record_drop) + 2'(mark_drop) + 2'(mark_refused);
      overflow_count <= group_take ? 13'd0 : overflow_total;
      dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

  // WRITE QUEUE
  // Records and groups in the order taken, each with a flag for its pair and bit 12 of its
  // time. The free place at the tail is loaded in every cycle and only a push keeps it, so
  // that the late take decision moves the tail alone and does not fan out to the entries.
  // The multi-bit fields are flat vectors, entry i at [W*i +: W], so that each flop has one name,
  // bit by bit, in the RTL and in the netlist.
  logic [4*QUEUE_DEPTH-1:0]  queue_kind;
  logic [13*QUEUE_DEPTH-1:0] queue_payload;
  logic [12*QUEUE_DEPTH-1:0] queue_time;
  logic [QUEUE_DEPTH-1:0]    queue_pair;
  logic [QUEUE_DEPTH-1:0]    queue_tag;
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic [3:0]  queue_count_up;
  logic [3:0]  queue_count_down;
  logic        queue_push;
  logic        entry_done;
  logic        tail_free;

  // Both neighbours of the count are formed ahead of the late push and done.
  assign queue_push = group_take | record_take;
  assign queue_count_up = queue_count + 4'd1;
  assign queue_count_down = queue_count - 4'd1;
  assign queue_count_next = queue_push == entry_done ? queue_count
                          : (queue_push ? queue_count_up : queue_count_down);

  // A full queue never gives way to a read, so its head leaves on its last word alone.
  assign tail_free = queue_count != 4'(QUEUE_DEPTH) || (word_last && !mark_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_kind <= '0;
      queue_payload <= '0;
      queue_time <= '0;
      queue_pair <= '0;
      queue_tag <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (tail_free && queue_tail == 4'(i)) begin
          queue_kind[4*i +: 4] <= group_take ? KIND_OVERFLOW : record[28:25];
          queue_payload[13*i +: 13] <= group_take ? overflow_total : record[24:12];
          queue_time[12*i +: 12] <= group_take ? event_time[11:0] : record_time[11:0];
          queue_pair[i] <= group_take | record_pair;
          queue_tag[i] <= group_take ? event_time[12] : record_time[12];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail == 4'(QUEUE_DEPTH - 1) ? 4'd0 : queue_tail + 4'd1;
      end
      if (entry_done) begin
        queue_head <= queue_head == 4'(QUEUE_DEPTH - 1) ? 4'd0 : queue_head + 4'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  // HEAD ENTRY
  logic [3:0]  head_kind;
  logic [12:0] head_payload;
  logic [11:0] head_time;
  logic        head_pair;
  logic        head_tag;

  always_comb begin
    head_kind = queue_kind[3:0];
    head_payload = queue_payload[12:0];
    head_time = queue_time[11:0];
    head_pair = queue_pair[0];
    head_tag = queue_tag[0];
    for (int i = 1; i < QUEUE_DEPTH; i++) begin
      if (queue_head == 4'(i)) begin
        head_kind = queue_kind[4*i +: 4];
        head_payload = queue_payload[13*i +: 13];
        head_time = queue_time[12*i +: 12];
        head_pair = queue_pair[i];
        head_tag = queue_tag[i];
      end
    end
  end

  // No input of the chip leaves more than twelve entries waiting, so a push into a full queue
  // is a fault.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && !entry_done && queue_count == 4'(QUEUE_DEPTH)))
        else $error("ring writer queue overflow");
    end
  end

  // WAITING MARKS
  // Each mark is written once the entries taken before it have left the queue. The younger
  // moves up when the older is written, and a free place is loaded in every cycle so that the
  // late take only sets its valid flag.
  logic [3:0]  first_ahead;        // queue entries taken before the older mark
  logic [11:0] first_time;
  logic        first_pair;
  logic        first_tag;
  logic [3:0]  second_ahead;
  logic [11:0] second_time;
  logic        second_pair;
  logic        second_tag;
  logic [11:0] new_time;
  logic        new_tag;
  logic        mark_done;

  assign new_time = held_valid ? held_time : event_time[11:0];
  assign new_tag = held_valid ? held_tag : event_time[12];
  assign mark_ready = first_valid && first_ahead == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_ahead <= '0;
      first_time <= '0;
      first_pair <= 1'b0;
      first_tag <= 1'b0;
      second_valid <= 1'b0;
      second_ahead <= '0;
      second_time <= '0;
      second_pair <= 1'b0;
      second_tag <= 1'b0;
    end else begin
      if (mark_done && second_valid) begin
        first_valid <= 1'b1;
        first_ahead <= second_ahead;
        first_time <= second_time;
        first_pair <= second_pair;
        first_tag <= second_tag;
      end else if (mark_done || !first_valid) begin
        first_valid <= mark_take;
        first_ahead <= queue_count_next;
        first_time <= new_time;
        first_pair <= mark_pair;
        first_tag <= new_tag;
      end else if (entry_done) begin
        first_ahead <= first_ahead - 4'd1;
      end

      if (mark_done || !second_valid) begin
        second_valid <= mark_take && first_valid && second_valid == mark_done;
        second_ahead <= queue_count_next;
        second_time <= new_time;
        second_pair <= mark_pair;
        second_tag <= new_tag;
      end else if (entry_done) begin
        second_ahead <= second_ahead - 4'd1;
      end
    end
  end

  // WRITE PORT
  // A pair goes out as TIME_LOW and TIME_HIGH ahead of its entry. Its epoch is the channel
  // time's, or the one before where bit 12 differs.
  logic        have_word;
  logic        word_pair;
  logic        word_tag;
  logic [1:0]  word_step;
  logic        write_now;
  logic [35:0] word_epoch;
  logic [31:0] write_word;

  assign have_word = mark_ready || queue_count != 4'd0;
  assign word_pair = mark_ready ? first_pair : head_pair;
  assign word_tag = mark_ready ? first_tag : head_tag;
  assign word_last = !word_pair || word_step == 2'd2;
  assign write_now = have_word && !read_issue;
  assign entry_done = write_now && word_last && !mark_ready;
  assign mark_done = write_now && word_last && mark_ready;
  assign word_epoch = word_tag == event_time[12] ? event_time[47:12] : epoch_before;

  always_comb begin
    if (word_pair && word_step == 2'd0) begin
      write_word = {3'd0, KIND_TIME_LOW, word_epoch[24:0]};
    end else if (word_pair && word_step == 2'd1) begin
      write_word = {3'd0, KIND_TIME_HIGH, 14'd0, word_epoch[35:25]};
    end else if (mark_ready) begin
      write_word = {3'd0, KIND_TRIGGER_MARK, 13'd0, first_time};
    end else begin
      write_word = {3'd0, head_kind, head_payload, head_time};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_step <= '0;
    end else if (write_now) begin
      word_step <= word_last ? 2'd0 : word_step + 2'd1;
    end
  end

  // POPS
  // A read goes ahead of the writes while fewer than READ_LIMIT entries wait. One read is
  // in flight per channel, and the next may start in the cycle its answer is taken.
  logic [9:0] unpopped;
  logic [9:0] unpopped_next;
  logic       unpopped_any;     // unpopped != 0, kept as a flop for the pop accept
  logic [1:0] pops_waiting;
  logic       read_busy;
  logic       read_1;
  logic       read_2;

  assign pop_accept = pop && unpopped_any;
  assign unpopped_next = unpopped + 10'(write_now) - 10'(pop_accept);
  assign available_next = write_now || unpopped[9:1] != 9'd0 || (unpopped[0] && !pop_accept);
  assign read_issue = (pops_waiting != 2'd0 || pop_accept) && (!read_busy || pop_taken)
                      && queue_count < 4'(READ_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpopped <= '0;
      unpopped_any <= 1'b0;
      pops_waiting <= '0;
      read_busy <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      pop_ready <= 1'b0;
    end else begin
      unpopped <= unpopped_next;
      unpopped_any <= available_next;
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
  // write decision path. The free count's eight possible next values are formed from the
  // register alone, and the late take and read only select one.
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       written_q;
  logic [9:0] free_step [8];       // free_count + 1 - index
  logic [2:0] free_select;

  for (genvar j = 0; j < 8; j++) begin : g_free_step
    assign free_step[j] = free_count + 10'd1 - 10'(j);
  end

  assign free_select = taken_words + 3'(!read_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 10'd512;
      write_pointer <= '0;
      read_pointer <= '0;
      written_q <= 1'b0;
      written_count <= '0;
    end else begin
      free_count <= free_step[free_select];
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
