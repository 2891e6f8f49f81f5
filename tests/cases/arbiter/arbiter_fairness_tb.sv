module arbiter_fairness_tb;

  localparam int RINGS = 8;
  localparam int STAGING_DEPTH = 512;
  localparam int POP_SPACING = 4;
  localparam int UPLOAD_CYCLES = 4;
  localparam int BOUND = 7;
  localparam int CYCLE_LIMIT = 200000;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ARBITER SIDE
  logic [7:0]  rec_avail;
  logic [7:0]  rec_pop;
  logic [3:0]  rec_valid;
  logic [3:0]  rec_chan;
  logic [31:0] rec_data [4];
  logic        write_valid;
  logic [31:0] write_data;
  logic        read_taken = 1'b0;

  upload_arbiter u_upload_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .rec_avail  (rec_avail),
    .rec_pop    (rec_pop),
    .rec_valid  (rec_valid),
    .rec_chan   (rec_chan),
    .rec_data   (rec_data),
    .write_valid(write_valid),
    .write_data (write_data),
    .read_taken (read_taken)
  );

  // PARTITIONS
  logic [7:0]       ring_write = '0;
  logic [7:0][31:0] ring_word = '0;
  logic [7:0][9:0]  ring_free;
  int               partition_faults [4];

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [1:0]  rec_pop_pin;
    logic [1:0]  rec_avail_pin;
    logic        rec_valid_pin;
    logic        rec_chan_pin;
    logic [31:0] rec_data_pin;

    pair_port u_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .chan_reset_in     (1'b0),
      .reg_req_in        (1'b0),
      .reg_write_in      (1'b0),
      .reg_addr_in       (12'd0),
      .reg_wdata_in      (32'd0),
      .time_count_in     (48'd0),
      .rec_pop_in        (rec_pop[2*p+1:2*p]),
      .trig_mark_in      (1'b0),
      .bist_enable_in    (1'b0),
      .bist_clear_in     (1'b0),
      .bist_addr_in      (9'd0),
      .bist_write_in     (1'b0),
      .bist_read_in      (1'b0),
      .bist_background_in(2'd0),
      .reg_ack_out       (),
      .reg_rdata_out     (),
      .rec_avail_out     (rec_avail[2*p+1:2*p]),
      .rec_valid_out     (rec_valid[p]),
      .rec_chan_out      (rec_chan[p]),
      .rec_data_out      (rec_data[p]),
      .trig_hit_out      (),
      .bist_fail_out     (),
      .bist_done_out     (),
      .chan_reset        (),
      .reg_req           (),
      .reg_write         (),
      .reg_addr          (),
      .reg_wdata         (),
      .reg_ack           (1'b0),
      .reg_rdata         (32'd0),
      .time_count        (),
      .rec_pop           (rec_pop_pin),
      .rec_avail         (rec_avail_pin),
      .rec_valid         (rec_valid_pin),
      .rec_chan          (rec_chan_pin),
      .rec_data          (rec_data_pin),
      .trig_mark         (),
      .trig_hit          ('0),
      .bist_enable       (),
      .bist_clear        (),
      .bist_addr         (),
      .bist_write        (),
      .bist_read         (),
      .bist_background   (),
      .bist_fail         (4'd0),
      .bist_done         (1'b0)
    );

    pair_model #(
      .INDEX(p)
    ) u_pair (
      .clk       (clk),
      .rst_n     (rst_n),
      .write     (ring_write[2*p+1:2*p]),
      .write_word(ring_word[2*p+1:2*p]),
      .free      (ring_free[2*p+1:2*p]),
      .rec_pop   (rec_pop_pin),
      .rec_avail (rec_avail_pin),
      .rec_valid (rec_valid_pin),
      .rec_chan  (rec_chan_pin),
      .rec_data  (rec_data_pin),
      .faults    (partition_faults[p])
    );
  end

  // RANDOM NUMBERS
  // A generator of our own keeps the stimulus the same in every simulator for one seed.
  logic [31:0] random_state;

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // RUN SETTINGS
  string case_name;
  int    seed;
  int    budget [RINGS];
  int    start_cycle [RINGS];
  int    write_percent [RINGS];
  int    run_shortest [RINGS];
  int    run_longest [RINGS];
  int    gap_shortest [RINGS];
  int    gap_longest [RINGS];

  // STATE
  int  cycle;
  bit  running;
  bit  hold;
  int  hold_left;
  int  take_gap;
  int  written [RINGS];
  int  received [RINGS];
  int  expected [RINGS];
  int  run_left [RINGS];
  int  gap_left [RINGS];
  int  entries;
  int  committed;
  int  outstanding [4];
  int  queued [4];                       // answered, not yet in the staging buffer
  int  partition_last_pop [4];
  int  partition_last_ring [4];
  int  ring_last_pop [RINGS];
  int  errors;
  int  order_errors;
  int  protocol_errors;
  int  alternation_errors;
  int  order_reports;
  int  protocol_reports;
  int  alternation_reports;

  // FAIRNESS STATE
  bit  waiting [RINGS];
  int  wait_start [RINGS];
  int  wait_count [RINGS];
  int  wait_over [RINGS];
  int  longest_count [RINGS];
  int  longest_cycles [RINGS];
  int  longest_start [RINGS];
  int  longest_over [RINGS];
  int  full_run [4];
  int  longest_full_run [4];

  // Values of the cycle before, because a staging write shows the release one cycle late.
  logic [7:0] pop_before;
  logic [7:0] avail_before;
  logic       taken_before;
  logic [3:0] valid_before;

  task automatic protocol_fault(string text);
    protocol_errors++;
    if (protocol_reports < REPORT_LIMIT) begin
      $display("PROTOCOL FAIL cycle %0d: %s", cycle, text);
      protocol_reports++;
    end
  endtask

  task automatic order_fault(string text);
    order_errors++;
    if (order_reports < REPORT_LIMIT) begin
      $display("ORDER FAIL cycle %0d: %s", cycle, text);
      order_reports++;
    end
  endtask

  task automatic alternation_fault(string text);
    alternation_errors++;
    if (alternation_reports < REPORT_LIMIT) begin
      $display("ALTERNATION FAIL cycle %0d: %s", cycle, text);
      alternation_reports++;
    end
  endtask

  task automatic close_wait(int ring, int popped_at);
    if (wait_count[ring] > longest_count[ring]
        || (wait_count[ring] == longest_count[ring] && popped_at - wait_start[ring] > longest_cycles[ring])) begin
      longest_count[ring] = wait_count[ring];
      longest_cycles[ring] = popped_at - wait_start[ring];
      longest_start[ring] = wait_start[ring];
      longest_over[ring] = wait_over[ring];
    end
    waiting[ring] = 1'b0;
  endtask

  // CASES
  task automatic set_up_case();
    for (int ring = 0; ring < RINGS; ring++) begin
      start_cycle[ring] = 0;
      write_percent[ring] = 100;
      run_shortest[ring] = 1;
      run_longest[ring] = 1;
      gap_shortest[ring] = 0;
      gap_longest[ring] = 0;
    end
    case (case_name)
      // Every ring full from the start, staging filled with the upload held.
      "fill": begin
        for (int ring = 0; ring < RINGS; ring++) begin
          budget[ring] = 400;
          run_shortest[ring] = 400;
          run_longest[ring] = 400;
        end
        hold = 1'b1;
      end
      // Odd channels write long runs, even channels short ones, with the upload running.
      "backlog": begin
        for (int ring = 0; ring < RINGS; ring++) begin
          if (ring % 2 == 1) begin
            budget[ring] = 1200;
            run_shortest[ring] = 20;
            run_longest[ring] = 60;
            gap_shortest[ring] = 40;
            gap_longest[ring] = 160;
          end else begin
            budget[ring] = 300;
            run_shortest[ring] = 2;
            run_longest[ring] = 8;
            gap_shortest[ring] = 100;
            gap_longest[ring] = 400;
          end
        end
      end
      "random": begin
        for (int ring = 0; ring < RINGS; ring++) begin
          budget[ring] = 50 + int'(draw(700));
          start_cycle[ring] = int'(draw(3000));
          write_percent[ring] = 5 + int'(draw(96));
          run_shortest[ring] = 1 + int'(draw(10));
          run_longest[ring] = run_shortest[ring] + int'(draw(70));
          gap_shortest[ring] = int'(draw(50));
          gap_longest[ring] = gap_shortest[ring] + int'(draw(400));
        end
      end
      default: begin
        $error("unknown case %s", case_name);
        $finish;
      end
    endcase
  endtask

  // RING WRITES
  // A run starts only when the ring has room for all of it, so runs stay unbroken while
  // the rings are backed up. A few entries stay free, so no write meets a full ring.
  task automatic plan_writes();
    for (int ring = 0; ring < RINGS; ring++) begin
      logic write_now;
      write_now = 1'b0;
      if (written[ring] < budget[ring] && cycle >= start_cycle[ring]) begin
        if (run_left[ring] == 0 && gap_left[ring] > 0) begin
          gap_left[ring]--;
        end else if (run_left[ring] == 0) begin
          int length;
          length = run_shortest[ring] + int'(draw(run_longest[ring] - run_shortest[ring] + 1));
          if (length > budget[ring] - written[ring]) begin
            length = budget[ring] - written[ring];
          end
          if (int'(ring_free[ring]) >= length + 6) begin
            run_left[ring] = length;
            gap_left[ring] = gap_shortest[ring] + int'(draw(gap_longest[ring] - gap_shortest[ring] + 1));
          end
        end
        if (run_left[ring] > 0 && int'(draw(100)) < write_percent[ring] && int'(ring_free[ring]) > 5) begin
          write_now = 1'b1;
          run_left[ring]--;
        end
      end
      ring_write[ring] <= write_now;
      ring_word[ring] <= {3'd0, 3'(ring), 26'(written[ring])};
      if (write_now) begin
        written[ring]++;
      end
    end
  endtask

  // STAGING BUFFER
  // One record leaves every four cycles while the upload is not held.
  task automatic plan_upload();
    if (case_name == "fill") begin
      if (entries >= STAGING_DEPTH) begin
        hold = 1'b0;
      end
    end else if (case_name == "random") begin
      if (hold_left > 0) begin
        hold_left--;
        hold = hold_left > 0;
      end else if (draw(3000) == 0) begin
        hold_left = 200 + int'(draw(2000));
        hold = 1'b1;
      end
    end
    if (take_gap > 0) begin
      take_gap--;
    end
    if (!hold && take_gap == 0 && entries > 0) begin
      read_taken <= 1'b1;
      take_gap = UPLOAD_CYCLES;
    end else begin
      read_taken <= 1'b0;
    end
  endtask

  // STAGING WRITES
  task automatic check_write();
    int partition;
    int ring;
    int sequence_number;
    if (!write_valid) begin
      return;
    end
    partition = int'(write_data[31:30]);
    ring = int'(write_data[31:29]);
    sequence_number = int'(write_data[25:0]);
    if (queued[partition] == 0) begin
      protocol_fault($sformatf("record of partition %0d without an answer", partition));
    end else begin
      queued[partition]--;
    end
    entries++;
    if (entries > STAGING_DEPTH) begin
      protocol_fault($sformatf("staging buffer holds %0d records", entries));
    end
    if (int'(write_data[28:26]) != ring) begin
      order_fault($sformatf("record of ring %0d written as ring %0d", write_data[28:26], ring));
    end else if (sequence_number != expected[ring]) begin
      order_fault($sformatf("ring %0d record %0d, expected %0d", ring, sequence_number, expected[ring]));
    end
    expected[ring] = sequence_number + 1;
    received[ring]++;
  endtask

  // ANSWERS OF THE CYCLE BEFORE
  // The arbiter frees a pop's place when its answer arrives, so the two-entry merge queue of each
  // partition is not covered by the outstanding count and is checked here on its own.
  task automatic check_answers();
    for (int p = 0; p < 4; p++) begin
      if (valid_before[p]) begin
        if (outstanding[p] == 0) begin
          protocol_fault($sformatf("answer of partition %0d without a pop outstanding", p));
        end else begin
          outstanding[p]--;
        end
        queued[p]++;
        if (queued[p] > 2) begin
          protocol_fault($sformatf("merge queue of partition %0d holds %0d records", p, queued[p]));
        end
      end
    end
  endtask

  // FAIRNESS OF THE CYCLE BEFORE
  // A pop stops being outstanding in the cycle in which its answer reaches the arbiter's input
  // register, and a record frees its staging entry in the cycle it is taken. Both are the earliest
  // the arbiter could act on, so a partition counts as able to take a pop as early as possible and
  // no pop escapes the count.
  task automatic count_cycle(int now);
    bit can_take [4];
    bit space;
    int popped;
    int partner;
    int pops;
    pops = $countones(pop_before);
    popped = -1;
    for (int ring = 0; ring < RINGS; ring++) begin
      if (pop_before[ring]) begin
        popped = ring;
      end
    end
    if (pops > 1) begin
      protocol_fault($sformatf("%0d pops in cycle %0d", pops, now));
    end
    if (taken_before) begin
      committed--;
    end
    space = committed < STAGING_DEPTH;
    for (int p = 0; p < 4; p++) begin
      can_take[p] = outstanding[p] < 2 && now - partition_last_pop[p] >= POP_SPACING;
      full_run[p] = outstanding[p] >= 2 ? full_run[p] + 1 : 0;
      if (full_run[p] > longest_full_run[p]) begin
        longest_full_run[p] = full_run[p];
      end
    end

    for (int ring = 0; ring < RINGS; ring++) begin
      if (!waiting[ring] && avail_before[ring] && now - ring_last_pop[ring] >= POP_SPACING) begin
        waiting[ring] = 1'b1;
        wait_start[ring] = now;
        wait_count[ring] = 0;
        wait_over[ring] = -1;
      end
      if (waiting[ring]) begin
        if (popped == ring) begin
          close_wait(ring, now);
        end else if (popped >= 0 && can_take[ring / 2] && space) begin
          wait_count[ring]++;
          if (wait_count[ring] == BOUND + 1) begin
            wait_over[ring] = now;
          end
        end
      end
    end

    if (popped >= 0) begin
      // A channel may follow itself only while the other channel of its partition shows no
      // records or is still blocked by its own last pop.
      partner = popped ^ 1;
      if (partition_last_ring[popped / 2] == popped && avail_before[partner]
          && now - ring_last_pop[partner] >= POP_SPACING) begin
        alternation_fault($sformatf("ring %0d popped again in cycle %0d, ring %0d waiting since cycle %0d",
                                    popped, now, partner, wait_start[partner]));
      end
      if (!avail_before[popped]) begin
        protocol_fault($sformatf("pop of ring %0d, which shows no records, in cycle %0d", popped, now));
      end
      if (!can_take[popped / 2]) begin
        protocol_fault($sformatf("pop of ring %0d in cycle %0d with %0d outstanding, last pop in cycle %0d",
                                 popped, now, outstanding[popped / 2], partition_last_pop[popped / 2]));
      end
      if (!space) begin
        protocol_fault($sformatf("pop of ring %0d in cycle %0d with %0d staging entries taken",
                                 popped, now, committed));
      end
      outstanding[popped / 2]++;
      committed++;
      partition_last_pop[popped / 2] = now;
      partition_last_ring[popped / 2] = popped;
      ring_last_pop[popped] = now;
    end
  endtask

  // REPORT
  task automatic report();
    int failing;
    string counts;
    failing = 0;
    counts = "";
    for (int ring = 0; ring < RINGS; ring++) begin
      if (waiting[ring]) begin
        close_wait(ring, cycle);
      end
    end
    $display("case %s seed %0d, %0d cycles", case_name, seed, cycle);
    $display("longest run of cycles with two pops outstanding, partitions 0 to 3: %0d %0d %0d %0d",
             longest_full_run[0], longest_full_run[1], longest_full_run[2], longest_full_run[3]);
    $display("ring  written  reached  longest wait (pops, cycles, from cycle)");
    for (int ring = 0; ring < RINGS; ring++) begin
      $display("%4d  %7d  %7d  %4d  %6d  %8d", ring, written[ring], received[ring],
               longest_count[ring], longest_cycles[ring], longest_start[ring]);
      counts = {counts, $sformatf(" %0d", longest_count[ring])};
      if (longest_count[ring] > BOUND) begin
        failing++;
        $display("FAIRNESS FAIL ring %0d: %0d pops of other rings counted over %0d cycles, from cycle %0d, bound passed in cycle %0d",
                 ring, longest_count[ring], longest_cycles[ring], longest_start[ring], longest_over[ring]);
      end
      if (written[ring] != received[ring]) begin
        $display("ORDER FAIL ring %0d: %0d records written, %0d reached the staging buffer",
                 ring, written[ring], received[ring]);
        order_errors++;
      end
    end
    if (failing == 0) begin
      $display("FAIRNESS PASS longest counted wait of rings 0 to 7:%s", counts);
    end
    if (order_errors == 0) begin
      $display("ORDER PASS %0d records, every channel in sequence", total(received));
    end else begin
      $display("ORDER FAILS %0d", order_errors);
    end
    if (alternation_errors == 0) begin
      $display("ALTERNATION PASS");
    end else begin
      $display("ALTERNATION FAILS %0d", alternation_errors);
    end
    if (protocol_errors > 0) begin
      $display("PROTOCOL FAILS %0d", protocol_errors);
    end
    errors = failing + order_errors + alternation_errors + protocol_errors;
    for (int p = 0; p < 4; p++) begin
      errors += partition_faults[p];
    end
  endtask

  function automatic int total(int values [RINGS]);
    int sum;
    sum = 0;
    for (int ring = 0; ring < RINGS; ring++) begin
      sum += values[ring];
    end
    return sum;
  endfunction

  function automatic bit drained();
    if (total(received) != total(budget) || entries != 0) begin
      return 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      if (outstanding[p] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // CYCLE
  always @(posedge clk) begin
    if (running) begin
      check_write();
      if (read_taken) begin
        entries--;
      end
      check_answers();
      if (cycle > 0) begin
        count_cycle(cycle - 1);
      end
      pop_before = rec_pop;
      avail_before = rec_avail;
      taken_before = read_taken;
      valid_before = rec_valid;
      plan_upload();
      plan_writes();
      cycle++;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "fill";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ 32'(seed);

    hold = 1'b0;
    hold_left = 0;
    take_gap = 0;
    entries = 0;
    committed = 0;
    cycle = 0;
    running = 1'b0;
    errors = 0;
    order_errors = 0;
    protocol_errors = 0;
    alternation_errors = 0;
    order_reports = 0;
    protocol_reports = 0;
    alternation_reports = 0;
    pop_before = '0;
    avail_before = '0;
    taken_before = 1'b0;
    valid_before = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      written[ring] = 0;
      received[ring] = 0;
      expected[ring] = 0;
      run_left[ring] = 0;
      gap_left[ring] = 0;
      ring_last_pop[ring] = -1000;
      waiting[ring] = 1'b0;
      wait_count[ring] = 0;
      wait_over[ring] = -1;
      longest_count[ring] = 0;
      longest_cycles[ring] = 0;
      longest_start[ring] = 0;
      longest_over[ring] = -1;
    end
    for (int p = 0; p < 4; p++) begin
      outstanding[p] = 0;
      queued[p] = 0;
      partition_last_pop[p] = -1000;
      partition_last_ring[p] = -1;
      full_run[p] = 0;
      longest_full_run[p] = 0;
    end
    set_up_case();

    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1 running = 1'b1;

    while (!drained() && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    #1;
    if (!drained()) begin
      protocol_fault($sformatf("not drained after %0d cycles: %0d of %0d records reached the staging buffer",
                               cycle, total(received), total(budget)));
    end
    report();
    if (errors > 0) begin
      $error("arbiter fairness bench: %0d failures", errors);
    end
    $finish;
  end

endmodule
