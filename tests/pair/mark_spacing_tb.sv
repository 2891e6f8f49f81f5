// Partition testbench of trigger marks that arrive close together beside records.
`timescale 1ns / 1ps

module mark_spacing_tb;

  localparam real    HALF_PERIOD_NS = 4.0;
  localparam longint WATCHDOG_CYCLES = 1000000;
  localparam longint TIME_ORIGIN = 64'h0000_0123_4F00;
  localparam int     MARK_WINDOW = 16;
  localparam int     POP_TIMEOUT = 64;
  localparam int     OFFSET_FIRST = -2;
  localparam int     OFFSET_LAST = 8;
  localparam int     TRIAL_GAP = 400;  // any three marks of the chip span more than 350 cycles
  localparam int     EPOCH = 4096;
  localparam int     NO_BOUNDARY = -1000;
  localparam int     DRAIN_LIMIT = 1024;
  localparam int     BURST_RECORDS = 480;
  localparam int     FILL_RECORDS = 510;   // leaves the ring full before the burst ends
  localparam int     THIRD_MARK = 351;     // the earliest third mark after the first
  localparam int     QUEUE_BOUND = 11;

  // RECORD KINDS
  localparam logic [3:0] KIND_START = 4'd0;
  localparam logic [3:0] KIND_STOP = 4'd1;
  localparam logic [3:0] KIND_TRIGGER_MARK = 4'd9;
  localparam logic [3:0] KIND_OVERFLOW = 4'd10;
  localparam logic [3:0] KIND_TIME_LOW = 4'd11;
  localparam logic [3:0] KIND_TIME_HIGH = 4'd12;

  // REGISTERS
  localparam logic [9:0]  OFS_CONFIG = 10'h000;
  localparam logic [9:0]  OFS_RING_STATUS = 10'h006;
  localparam logic [9:0]  OFS_RECORD_COUNT = 10'h007;
  localparam logic [11:0] ADDR_PARTITION_ID = 12'h800;
  localparam logic [31:0] CONFIG_CAPTURE = 32'h0000_0101;   // I2C, FILTER 1, capture on

  // PARTITION PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  pad_in = 8'hFF;
  wire  [7:0]  pad_out;
  wire  [7:0]  pad_oe;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [47:0] time_count;
  logic [1:0]  rec_pop = 2'b00;
  wire  [1:0]  rec_avail;
  wire         rec_valid;
  wire         rec_chan;
  wire  [31:0] rec_data;
  logic        trig_mark = 1'b0;
  wire  [3:0]  bist_fail;
  wire         bist_done;
  wire  [1:0]  scan_out;

  channel_pair dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .chan_reset      (1'b0),
    .pad_in          (pad_in),
    .pad_out         (pad_out),
    .pad_oe          (pad_oe),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .time_count      (time_count),
    .rec_pop         (rec_pop),
    .rec_avail       (rec_avail),
    .rec_valid       (rec_valid),
    .rec_chan        (rec_chan),
    .rec_data        (rec_data),
    .trig_mark       (trig_mark),
    .trig_hit        (),
    .bist_enable     (1'b0),
    .bist_clear      (1'b0),
    .bist_addr       (9'd0),
    .bist_write      (1'b0),
    .bist_read       (1'b0),
    .bist_background (2'b00),
    .bist_fail       (bist_fail),
    .bist_done       (bist_done),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out)
  );

  // CLOCK AND TIME
  // Cycle k starts at clock edge k. The top drives T(k) - 2 in cycle k, and the partition's pin
  // register holds T(k) - 3, the channel time, in cycle k.
  longint cycle = 0;

  always #(HALF_PERIOD_NS) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic longint stamp(longint k);
    return TIME_ORIGIN + k;
  endfunction

  function automatic longint channel_time(longint k);
    return stamp(k) - 3;
  endfunction

  assign time_count = 48'(stamp(cycle) - 2);

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // CHECKS
  int    errors = 0;
  string trial_name;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL %s", message);
    end
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FAIL watchdog: no end after %0d cycles, in %s", WATCHDOG_CYCLES, trial_name);
    $display("MARK SPACING FAIL %0d errors", errors + 1);
    $finish;
  end

  // REGISTER PORT
  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data_in,
                                 output logic [31:0] data_out);
    longint requested;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data_in;
    requested = cycle;
    step();
    reg_req = 1'b0;
    while (reg_ack !== 1'b1 && cycle <= requested + 8)
      step();
    check(reg_ack === 1'b1, $sformatf("%s of register %03h: no reg_ack within 8 cycles",
                                      write ? "write" : "read", address));
    data_out = reg_rdata;
    step();
  endtask

  task automatic channel_read(int c, logic [9:0] offset, output logic [31:0] value);
    register_access(1'b0, {2'(c), offset}, 32'd0, value);
  endtask

  task automatic channel_write(int c, logic [9:0] offset, logic [31:0] value);
    logic [31:0] ignored;
    register_access(1'b1, {2'(c), offset}, value, ignored);
  endtask

  // POP PORT
  // One pop is outstanding at a time. The next one leaves at least 4 cycles after it and 3 after
  // its answer, by which time rec_avail at the pins shows the pop.
  logic [31:0] popped [2][$];

  task automatic pop(int c, output bit answered);
    longint issued;
    longint answer;
    rec_pop = 2'b01 << c;
    issued = cycle;
    step();
    rec_pop = 2'b00;
    while (rec_valid !== 1'b1 && cycle <= issued + POP_TIMEOUT)
      step();
    answered = rec_valid === 1'b1;
    check(answered, $sformatf("channel %0d, %s: no rec_valid within %0d cycles of a pop",
                              c, trial_name, POP_TIMEOUT));
    if (answered) begin
      check(rec_chan === 1'(c), $sformatf("channel %0d, %s: pop answered with rec_chan %b",
                                          c, trial_name, rec_chan));
      check(rec_data[31:29] === 3'd0, $sformatf("channel %0d, %s: popped record %08h has channel field %0d",
                                                c, trial_name, rec_data, rec_data[31:29]));
      popped[c].push_back(rec_data);
    end
    answer = cycle;
    step();
    while (cycle < issued + 4 || cycle < answer + 3)
      step();
  endtask

  task automatic drain(int c);
    bit answered;
    answered = 1'b1;
    while (rec_avail[c] === 1'b1 && answered && popped[c].size() < DRAIN_LIMIT)
      pop(c, answered);
  endtask

  // RING CONTENTS
  typedef struct {
    logic [3:0]  kind;
    logic [12:0] payload;
    longint      time_stamp;
  } entry_t;

  logic [35:0] time_base [2];                 // timestamp bits 47:12 of the last extension pair
  bit          time_known [2] = '{1'b0, 1'b0};

  // 48-bit times from the extension pairs
  task automatic rebuild(int c, bit fills, output entry_t entries [$]);
    logic [31:0] word;
    logic [24:0] low_bits;
    bit          low_seen;
    entries.delete();
    low_seen = 1'b0;
    for (int i = 0; i < popped[c].size(); i++) begin
      word = popped[c][i];
      case (word[28:25])
        KIND_TIME_LOW: begin
          check(!low_seen, $sformatf("channel %0d, %s: entry %0d, TIME_LOW follows TIME_LOW", c, trial_name, i));
          low_bits = word[24:0];
          low_seen = 1'b1;
        end
        KIND_TIME_HIGH: begin
          check(low_seen, $sformatf("channel %0d, %s: entry %0d, TIME_HIGH without TIME_LOW", c, trial_name, i));
          time_base[c] = {word[10:0], low_bits};
          time_known[c] = 1'b1;
          low_seen = 1'b0;
        end
        default: begin
          check(!low_seen, $sformatf("channel %0d, %s: entry %0d, TIME_LOW not followed by TIME_HIGH",
                                     c, trial_name, i));
          check(time_known[c], $sformatf("channel %0d, %s: entry %0d, record %08h with no extension pair since reset",
                                         c, trial_name, i, word));
          check(fills || word[28:25] != KIND_OVERFLOW,
                $sformatf("channel %0d, %s: entry %0d, OVERFLOW in a ring that never filled", c, trial_name, i));
          entries.push_back('{kind: word[28:25], payload: word[24:12], time_stamp: longint'({time_base[c], word[11:0]})});
          low_seen = 1'b0;
        end
      endcase
    end
    check(!low_seen, $sformatf("channel %0d, %s: ring ends in a TIME_LOW", c, trial_name));
  endtask

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      KIND_START:        return "START";
      KIND_STOP:         return "STOP";
      KIND_TRIGGER_MARK: return "TRIGGER_MARK";
      default:           return $sformatf("kind %0d", kind);
    endcase
  endfunction

  // TRIAL
  // Records on channel bus_channel take their last samples at edges first_edge, first_edge + 1 and
  // so on, each an SDA change with SCL high (START, STOP, START). The first mark is on the trig_mark
  // pin in cycle first_edge + offset and the others follow spacing cycles apart. The other channel
  // captures with an idle bus, so it only gets the marks. A boundary places the next 4096-cycle step
  // of the channel time that many cycles after the first mark's pin cycle.
  int     bus_channel = 0;
  entry_t expected [$];
  longint mark_cycle [$];
  int     case_trials;
  int     case_errors;

  function automatic logic sda_level(longint edge_number, longint first_edge, int records, longint release_edge);
    if (edge_number < first_edge)
      return 1'b1;
    if (edge_number < first_edge + records)
      return 1'(edge_number - first_edge);
    return records % 2 == 0 || edge_number >= release_edge;
  endfunction

  // Written records keep their order, and each OVERFLOW payload counts the records missing since
  // the group before it. A record reaches the ring writer at its time + 1, and the group counts
  // those dropped before the channel time of its own cycle, which is its time.
  task automatic check_drops(entry_t records [$], int dropped);
    int next;
    int missing;
    int counted;
    int found;

    next = 0;
    missing = 0;
    counted = 0;
    foreach (records[i])
      if (records[i].kind == KIND_OVERFLOW) begin
        while (next < expected.size() && expected[next].time_stamp + 1 < records[i].time_stamp) begin
          missing++;
          next++;
        end
        check(records[i].payload == 13'(missing),
              $sformatf("channel 0, %s: OVERFLOW with payload %0d after %0d missing records",
                        trial_name, records[i].payload, missing));
        counted += records[i].payload;
        missing = 0;
      end else begin
        found = -1;
        for (int j = next; j < expected.size() && found < 0; j++)
          if (expected[j].kind == records[i].kind && expected[j].time_stamp == records[i].time_stamp)
            found = j;
        check(found >= 0, $sformatf("channel 0, %s: bus record %0d, %s at time %0h, is none of the records still due",
                                    trial_name, i, kind_name(records[i].kind), records[i].time_stamp));
        if (found >= 0) begin
          missing += found - next;
          next = found + 1;
        end
      end
    missing += expected.size() - next;
    check(missing == 0, $sformatf("channel 0, %s: %0d records neither written nor counted by an OVERFLOW",
                                  trial_name, missing));
    check(counted == dropped, $sformatf("channel 0, %s: OVERFLOW payloads add up to %0d, RING_STATUS counts %0d drops",
                                        trial_name, counted, dropped));
    $display("%s: %0d bus records written, %0d dropped and counted", trial_name, expected.size() - counted, counted);
  endtask

  task automatic check_channel(int c, logic [31:0] status_before, logic [31:0] count_before, bit fills);
    logic [31:0] status;
    logic [31:0] count;
    entry_t      entries [$];
    entry_t      records [$];
    int          mark_index [$];
    int          record_index [$];
    int          dropped;
    string       drop_text;

    channel_read(c, OFS_RING_STATUS, status);
    channel_read(c, OFS_RECORD_COUNT, count);
    dropped = int'(status[31:16]) - int'(status_before[31:16]);
    drop_text = dropped == 0 ? $sformatf("dropped count unchanged at %0d", status[31:16])
                             : $sformatf("dropped count raised by %0d", dropped);
    check(status[9:0] == 10'd0, $sformatf("channel %0d, %s: ring fill %0d after the drain", c, trial_name, status[9:0]));
    check(count - count_before == 32'(popped[c].size()),
          $sformatf("channel %0d, %s: RECORD_COUNT rose by %0d, %0d entries popped",
                    c, trial_name, count - count_before, popped[c].size()));

    rebuild(c, fills, entries);
    for (int i = 0; i < entries.size(); i++)
      if (entries[i].kind == KIND_TRIGGER_MARK)
        mark_index.push_back(i);
      else begin
        record_index.push_back(i);
        records.push_back(entries[i]);
      end

    // every mark written
    // Every mark comes while at least the reserve is free, so it finds the one or three entries
    // that it needs. The fill trial runs the ring out only after its last mark.
    check(mark_index.size() == mark_cycle.size(),
          $sformatf("channel %0d, %s: %0d TRIGGER_MARK written where %0d were due, %s",
                    c, trial_name, mark_index.size(), mark_cycle.size(), drop_text));
    check(fills || dropped == 0, $sformatf("channel %0d, %s: %s although the ring never filled", c, trial_name, drop_text));
    for (int i = 0; i < popped[c].size(); i++)
      if (popped[c][i][28:25] == KIND_TRIGGER_MARK)
        check(popped[c][i][24:12] == 13'd0, $sformatf("channel %0d, %s: TRIGGER_MARK %08h with payload %0d",
                                                       c, trial_name, popped[c][i], popped[c][i][24:12]));

    // bus records
    if (fills)
      check_drops(records, dropped);
    else
      check(records.size() == (c == bus_channel ? expected.size() : 0),
            $sformatf("channel %0d, %s: %0d bus records where %0d were due",
                      c, trial_name, records.size(), c == bus_channel ? expected.size() : 0));
    if (c == bus_channel && !fills)
      for (int i = 0; i < records.size() && i < expected.size(); i++)
        check(records[i].kind == expected[i].kind && records[i].time_stamp == expected[i].time_stamp,
              $sformatf("channel %0d, %s: bus record %0d is %s at time %0h, expected %s at %0h",
                        c, trial_name, i, kind_name(records[i].kind), records[i].time_stamp,
                        kind_name(expected[i].kind), expected[i].time_stamp));

    // mark times and order
    // A mark takes the channel time of the cycle in which it reaches the ring writer, which is
    // no earlier than its cycle at the pin. Marks are matched to the pulses in order.
    for (int m = 0; m < mark_index.size() && m < mark_cycle.size(); m++) begin
      longint earliest = channel_time(mark_cycle[m]);
      longint mark_time = entries[mark_index[m]].time_stamp;
      check(mark_time >= earliest && mark_time <= earliest + MARK_WINDOW,
            $sformatf("channel %0d, %s: mark %0d at time %0h, expected %0h to %0h",
                      c, trial_name, m, mark_time, earliest, earliest + MARK_WINDOW));

      // A record sits in the record register, in front of the ring writer, in the cycle after it
      // formed (channel time t + 1). One that got there no later than the mark is written first.
      for (int r = 0; r < record_index.size(); r++)
        if (entries[record_index[r]].time_stamp + 1 <= mark_time)
          check(record_index[r] < mark_index[m],
                $sformatf("channel %0d, %s: %s at time %0h reached the ring writer no later than mark %0d at %0h, but is written after it",
                          c, trial_name, kind_name(entries[record_index[r]].kind), entries[record_index[r]].time_stamp,
                          m, mark_time));
    end
  endtask

  // TRIAL STEPS
  logic [31:0] start_status [2];
  logic [31:0] start_count [2];
  int          start_errors;
  longint      quiet_from = 0;   // no entry is written after this cycle until the next trial

  task automatic open_trial();
    start_errors = errors;
    step(TRIAL_GAP);
    for (int c = 0; c < 2; c++) begin
      channel_read(c, OFS_RING_STATUS, start_status[c]);
      channel_read(c, OFS_RECORD_COUNT, start_count[c]);
      check(start_status[c][9:0] == 10'd0, $sformatf("channel %0d, %s: ring fill %0d at the start",
                                                     c, trial_name, start_status[c][9:0]));
      popped[c].delete();
    end
  endtask

  task automatic drive(longint first_edge, int records, longint release_edge, longint last_cycle);
    while (cycle <= last_cycle) begin
      trig_mark = 1'b0;
      foreach (mark_cycle[m])
        if (cycle == mark_cycle[m])
          trig_mark = 1'b1;

      // Pads change at the falling edge, so the next rising edge takes them as its sample.
      @(negedge clk);
      pad_in[4 * bus_channel + 1] = sda_level(cycle + 1, first_edge, records, release_edge);
      step();
    end
    trig_mark = 1'b0;
  endtask

  task automatic close_trial(bit fills);
    step(48);

    // read back
    for (int c = 0; c < 2; c++)
      drain(c);
    step(8);
    quiet_from = cycle;

    check(rec_avail === 2'b00, $sformatf("%s: rec_avail %b after the drain", trial_name, rec_avail));
    for (int c = 0; c < 2; c++)
      check_channel(c, start_status[c], start_count[c], fills && c == bus_channel);
  endtask

  task automatic score_trial();
    case_trials++;
    if (errors != start_errors)
      case_errors++;
  endtask

  task automatic trial(int records, int marks, int spacing, int offset, int boundary = NO_BOUNDARY);
    longint first_edge;
    longint release_edge;
    longint last_cycle;

    if (records == 0)
      trial_name = $sformatf("%0d mark without records", marks);
    else
      trial_name = $sformatf("%0d marks %0d cycles apart from offset %0d beside %0d records",
                             marks, spacing, offset, records);
    if (boundary != NO_BOUNDARY)
      trial_name = $sformatf("%s, epoch step %0d cycles after the first mark", trial_name, boundary);
    open_trial();

    if (boundary != NO_BOUNDARY)
      while (channel_time(cycle + 12 + offset + boundary) % EPOCH != 0)
        step();

    // stimulus
    // An odd number of records leaves SDA low, and it rises again 7 cycles after the last one,
    // which gives one more STOP close behind the marks.
    first_edge = cycle + 12;
    release_edge = first_edge + records + 6;
    expected.delete();
    mark_cycle.delete();
    for (int i = 0; i < records; i++)
      expected.push_back('{kind: i % 2 == 0 ? KIND_START : KIND_STOP, payload: 13'd0, time_stamp: stamp(first_edge + i)});
    if (records % 2 == 1)
      expected.push_back('{kind: KIND_STOP, payload: 13'd0, time_stamp: stamp(release_edge)});
    for (int m = 0; m < marks; m++)
      mark_cycle.push_back(first_edge + offset + m * spacing);
    last_cycle = first_edge + 24;
    if (marks > 0 && mark_cycle[$] + 1 > last_cycle)
      last_cycle = mark_cycle[$] + 1;

    drive(first_edge, records, release_edge, last_cycle);
    close_trial(1'b0);
    score_trial();
  endtask

  // QUEUE WATCH
  // Channel 0's queue count and mark flags are read inside the design, which only this
  // partition testbench may do.
  bit     watching = 1'b0;
  int     queue_peak;
  int     marks_at_peak;
  int     waiting_peak;      // queue entries and marks together
  longint peak_cycle;
  int     largest_peak;
  int     queue_depth;

  initial queue_depth = dut.g_channel[0].u_channel.u_ring.QUEUE_DEPTH;

  always @(posedge clk)
    if (watching) begin
      int queued;
      int marks;
      queued = int'(dut.g_channel[0].u_channel.u_ring.queue_count);
      marks = int'(dut.g_channel[0].u_channel.u_ring.first_valid) + int'(dut.g_channel[0].u_channel.u_ring.second_valid);
      if (queued > queue_peak) begin
        queue_peak = queued;
        marks_at_peak = marks;
        peak_cycle = cycle;
      end
      if (queued + marks > waiting_peak)
        waiting_peak = queued + marks;
    end

  // BURST TRIAL
  // Channel 0 forms a record in every cycle from first_edge on, and nothing is popped until the
  // burst has ended, so the port writes in every cycle. The first record comes after a quiet spell
  // across a 4096-cycle step and needs a pair, and the record with index boundary is the first of
  // the next epoch. Two pairs of marks follow, the third mark THIRD_MARK cycles after the first.
  task automatic burst_trial(int records, int first_mark, int spacing, int boundary);
    int     offsets [4];
    longint first_edge;
    int     pairs;
    int     groups;

    offsets = '{first_mark, first_mark + spacing, first_mark + THIRD_MARK, first_mark + THIRD_MARK + spacing};
    trial_name = $sformatf("%0d records, marks at %0d %0d %0d %0d, epoch step at record %0d",
                           records, offsets[0], offsets[1], offsets[2], offsets[3], boundary);
    open_trial();

    while (stamp(cycle + 12 + boundary) % EPOCH != 0 || stamp(cycle + 12) / EPOCH <= stamp(quiet_from) / EPOCH)
      step();

    // stimulus
    first_edge = cycle + 12;
    expected.delete();
    mark_cycle.delete();
    for (int i = 0; i < records; i++)
      expected.push_back('{kind: i % 2 == 0 ? KIND_START : KIND_STOP, payload: 13'd0, time_stamp: stamp(first_edge + i)});
    foreach (offsets[m])
      mark_cycle.push_back(first_edge + offsets[m]);

    queue_peak = 0;
    marks_at_peak = 0;
    waiting_peak = 0;
    peak_cycle = 0;
    watching = 1'b1;
    drive(first_edge, records, first_edge + records, first_edge + records + 24);
    close_trial(1'b1);
    watching = 1'b0;

    // queue peak
    $display("%s: queue peak %0d of %0d entries at burst cycle %0d (%0d marks waiting), at most %0d entries and marks together",
             trial_name, queue_peak, queue_depth, peak_cycle - first_edge, marks_at_peak, waiting_peak);
    check(queue_peak <= QUEUE_BOUND, $sformatf("%s: queue peak %0d above the bound of %0d", trial_name, queue_peak, QUEUE_BOUND));
    check(queue_peak <= queue_depth, $sformatf("%s: queue count %0d beyond its %0d entries", trial_name, queue_peak, queue_depth));
    if (queue_peak > largest_peak)
      largest_peak = queue_peak;

    // A pair for the first record and one at the epoch step, and each overflow group has its own.
    pairs = 0;
    groups = 0;
    for (int i = 0; i < popped[0].size(); i++) begin
      pairs += popped[0][i][28:25] == KIND_TIME_LOW;
      groups += popped[0][i][28:25] == KIND_OVERFLOW;
    end
    check(pairs == 2 + groups, $sformatf("channel 0, %s: %0d extension pairs beside %0d OVERFLOW, expected %0d",
                                         trial_name, pairs, groups, 2 + groups));
    score_trial();
  endtask

  // PAIR WATCH
  // Each ring writer's pushes and port words are followed inside the design, only to report
  // whether a trial wrote the TIME_LOW of an entry from the epoch before after a record from the
  // new epoch had reached the queue's tail. The entry tags are shadowed here, not read from the
  // queue, so the report holds for any copy of the RTL.
  int late_pairs [2] = '{0, 0};

  for (genvar c = 0; c < 2; c++) begin : g_pair_watch
    bit shadow_tag [16];
    bit tail_tag_q;

    always @(posedge clk)
      if (rst_n) begin
        bit time_bit;
        bit tail_tag;
        bit low_word;
        time_bit = dut.g_channel[c].u_channel.u_ring.event_time[12];
        tail_tag = dut.g_channel[c].u_channel.u_ring.group_take ? time_bit
                                                                : dut.g_channel[c].u_channel.u_ring.record_time[12];
        low_word = dut.g_channel[c].u_channel.u_ring.write_now && dut.g_channel[c].u_channel.u_ring.word_pair
                   && dut.g_channel[c].u_channel.u_ring.word_step == 2'd0 && !dut.g_channel[c].u_channel.u_ring.mark_ready;

        if (low_word && shadow_tag[dut.g_channel[c].u_channel.u_ring.queue_head] != time_bit && tail_tag_q == time_bit)
          late_pairs[c]++;
        if (dut.g_channel[c].u_channel.u_ring.queue_push)
          shadow_tag[dut.g_channel[c].u_channel.u_ring.queue_tail] = tail_tag;
        tail_tag_q = tail_tag;
      end
  end

  // WAITING PAIR TRIAL
  // Two records are left in the ring, and the first record after them forms offset cycles from a
  // 4096-cycle step at least one epoch later, so it needs a pair. It reaches the ring writer four
  // cycles after its edge, and a pop of the stored records reads the ring delay cycles after that.
  // While fewer than three entries wait the read goes ahead of the pair. Two more records follow in
  // consecutive cycles, so one from after the step can reach the queue's tail while the pair waits.
  int waiting_pairs;

  task automatic waiting_pair_trial(int channel, int offset, int delay);
    longint first_edge;
    longint release_edge;
    longint stored_epoch;
    bit     answered;
    int     late_before;

    bus_channel = channel;
    trial_name = $sformatf("first record at %0d from an epoch step, ring read %0d cycles after it arrives", offset, delay);
    open_trial();

    // stored records
    first_edge = cycle + 12;
    expected.delete();
    mark_cycle.delete();
    for (int i = 0; i < 2; i++)
      expected.push_back('{kind: i % 2 == 0 ? KIND_START : KIND_STOP, payload: 13'd0, time_stamp: stamp(first_edge + i)});
    drive(first_edge, 2, first_edge + 2, first_edge + 24);
    stored_epoch = stamp(first_edge + 1) / EPOCH;

    while ((stamp(cycle + 12) - offset) % EPOCH != 0 || stamp(cycle + 12) / EPOCH <= stored_epoch)
      step();

    // stimulus
    first_edge = cycle + 12;
    release_edge = first_edge + 9;
    for (int i = 0; i < 3; i++)
      expected.push_back('{kind: i % 2 == 0 ? KIND_START : KIND_STOP, payload: 13'd0, time_stamp: stamp(first_edge + i)});
    expected.push_back('{kind: KIND_STOP, payload: 13'd0, time_stamp: stamp(release_edge)});
    late_before = late_pairs[channel];

    fork
      drive(first_edge, 3, release_edge, first_edge + 24);
      begin
        while (cycle < first_edge + 3 + delay)
          step();
        pop(channel, answered);
      end
    join
    close_trial(1'b0);
    bus_channel = 0;

    if (late_pairs[channel] != late_before) begin
      waiting_pairs++;
      $display("channel %0d, %s: pair from the epoch before written behind a newer record", channel, trial_name);
    end
    score_trial();
  endtask

  // CASES
  int wide_spacing [5] = '{4, 17, 100, 255, 300};

  // Records, first mark, spacing within a pair of marks and epoch step, as in burst_trial. A mark
  // reaches the ring writer together with the record formed three cycles after its pin cycle, so
  // a mark at offset b + 2 carries the pair of an epoch step at record b. The fill trial runs the
  // ring out of entries after the marks.
  int burst_plan [7][4] = '{
    '{BURST_RECORDS, 16, 2, 200},
    '{BURST_RECORDS, 41, 2, 40},
    '{BURST_RECORDS, 42, 2, 40},
    '{BURST_RECORDS, 43, 2, 40},
    '{BURST_RECORDS, 3, 2, 420},
    '{BURST_RECORDS, 60, 3, 409},
    '{FILL_RECORDS, 100, 2, 300}
  };

  task automatic sweep(int records, int spacing);
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++)
      trial(records, 2, spacing, offset);
  endtask

  // The epoch step moves from before the first mark to after the second, so that either mark,
  // or a record between them, needs the extension pair.
  task automatic boundary_sweep(int spacing);
    for (int boundary = -4; boundary <= spacing + 4; boundary++)
      trial(3, 2, spacing, 0, boundary);
  endtask

  task automatic run_case(string name);
    case_trials = 0;
    case_errors = 0;
    case (name)
      "plain":         trial(0, 1, 0, 0);
      "two_records":   sweep(2, 2);
      "three_records": sweep(3, 3);
      "offsets": begin
        sweep(2, 3);
        sweep(3, 2);
      end
      "wide":
        foreach (wide_spacing[i])
          sweep(3, wide_spacing[i]);
      "boundary": begin
        boundary_sweep(2);
        boundary_sweep(3);
        foreach (wide_spacing[i])
          trial(3, 2, wide_spacing[i], 0, wide_spacing[i] / 2);
      end
      "burst": begin
        largest_peak = 0;
        foreach (burst_plan[i])
          burst_trial(burst_plan[i][0], burst_plan[i][1], burst_plan[i][2], burst_plan[i][3]);
        $display("case burst: largest queue peak %0d of %0d entries, bound %0d", largest_peak, queue_depth, QUEUE_BOUND);
      end
      "waiting_pair": begin
        waiting_pairs = 0;
        for (int channel = 0; channel < 2; channel++)
          for (int offset = -2; offset <= 1; offset++)
            for (int delay = 0; delay <= 3; delay++)
              waiting_pair_trial(channel, offset, delay);
        $display("case waiting_pair: %0d trials wrote a pair from the epoch before behind a newer record", waiting_pairs);
      end
      default: check(1'b0, $sformatf("no case named %s", name));
    endcase
    $display("case %s: %0d trials, %0d of them failed", name, case_trials, case_errors);
  endtask

  // MAIN
  string       case_name;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "all";
    trial_name = "reset";
    step(5);
    rst_n = 1'b1;
    step(10);

    // configuration
    register_access(1'b0, ADDR_PARTITION_ID, 32'd0, value);
    check(value == 32'h0000_C0DE, $sformatf("PARTITION_ID reads %08h", value));
    for (int c = 0; c < 2; c++) begin
      channel_write(c, OFS_CONFIG, CONFIG_CAPTURE);
      channel_read(c, OFS_CONFIG, value);
      check(value == CONFIG_CAPTURE, $sformatf("channel %0d: CONFIG reads %08h after writing %08h",
                                               c, value, CONFIG_CAPTURE));
    end
    step(8);

    if (case_name == "all") begin
      run_case("plain");
      run_case("two_records");
      run_case("three_records");
      run_case("offsets");
      run_case("wide");
      run_case("boundary");
      run_case("burst");
      run_case("waiting_pair");
    end else
      run_case(case_name);

    if (errors == 0)
      $display("MARK SPACING PASS");
    else
      $display("MARK SPACING FAIL %0d errors", errors);
    $finish;
  end

endmodule
