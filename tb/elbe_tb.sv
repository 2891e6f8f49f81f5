// Chip-level testbench of the analyzer.
`timescale 1ns / 1ps

module elbe_tb;
  import elbe_model_pkg::*;
  import elbe_scoreboard_pkg::*;

  // RUN SELECTION
  string       test_name = "workload";
  int          seed = 1;
  real         period_ns = 8.0;
  longint      watchdog_cycles = 400000;

  // CHIP PINS
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        trig_in = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire  [31:0] chan_io;
  wire         upload_clk;
  wire         upload_valid;
  wire  [15:0] upload_data;
  wire         spi_miso;
  wire         trig_out;

  // Every channel pad has a board pull-up, so undriven pads read 1.
  logic [31:0] drive_enable = '0;
  logic [31:0] drive_level = '0;

  for (genvar i = 0; i < 32; i++) begin : g_pad
    assign chan_io[i] = drive_enable[i] ? drive_level[i] : 1'bz;
    pullup (chan_io[i]);
  end

  elbe_top dut (
    .chan_io      (chan_io),
    .upload_clk   (upload_clk),
    .upload_valid (upload_valid),
    .upload_data  (upload_data),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .trig_in      (trig_in),
    .trig_out     (trig_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en)
  );

  chip_model   model;
  scoreboard   board;

  // CLOCK AND CYCLE COUNT
  longint      edge_count = 0;
  longint      release_edge = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    edge_count <= edge_count + 1;

  always @(negedge core_clk)
    if (model != null)
      model.now = edge_count;

  always @(posedge core_clk)
    if (edge_count > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run %s still busy after %0d cycles", test_name, edge_count);
      $finish;
    end

  // REPORTING
  int          errors = 0;
  logic        started = 1'b0;               // outputs are judged only once the first reset has acted

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s (at %0t, cycle %0d)", text, $realtime, edge_count);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  task automatic finish_run();
    wait_uploads(20000);
    board.final_check();
    errors += board.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // RESET
  // The timestamp is 0 in the first cycle out of reset. That cycle starts at the edge at which the
  // second synchronizer stage takes rst_n high, one edge after the first edge that sees it high.
  localparam int RESET_DEPTH = 1;

  // spi_cs_n rises and rst_n falls just after time 0. A two-state simulator starts every flop at 0 and
  // runs no reset branch without an edge, so the first reset would otherwise not act.
  task automatic chip_reset(int low_cycles = 4);
    #0.5;
    spi_cs_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    @(negedge core_clk);
    cycles(low_cycles);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    model.origin = release_edge + RESET_DEPTH;
    model.reset_all();
    for (int c = 0; c < 8; c++)
      board.restart(c);
    spi_failed_expected = 2'd0;
    started = 1'b1;
    #1.0;
  endtask

  // PAD DRIVERS
  function automatic void drive(int c, int pad, logic level);
    drive_enable[4 * c + pad] = 1'b1;
    drive_level[4 * c + pad] = level;
  endfunction

  function automatic void open_drain(int c, int pad, logic level);
    drive_enable[4 * c + pad] = ~level;
    drive_level[4 * c + pad] = 1'b0;
  endfunction

  function automatic void release_pad(int c, int pad);
    drive_enable[4 * c + pad] = 1'b0;
  endfunction

  function automatic logic pad(int c, int index);
    return chan_io[4 * c + index];
  endfunction

  // PAD MONITORS
  realtime     pad_change_ns [32] = '{default: 0};
  int          contention = 0;

  for (genvar i = 0; i < 32; i++) begin : g_monitor
    always @(chan_io[i])
      if (!drive_enable[i])
        pad_change_ns[i] = $realtime;
  end

  // Checked a quarter period after the rising edge, when both sides have settled.
  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    if (rst_n && started && (drive_enable & (chan_io ^ drive_level)) != '0) begin
      contention++;
      if (contention <= 5)
        fail($sformatf("pad contention on chan_io %08h (pads %08h, bench drives %08h with %08h)",
                       drive_enable & (chan_io ^ drive_level), chan_io, drive_enable, drive_level));
    end
  end

  // A pad left to its pull-up reads 0 only when the chip drives it. That is allowed on the emulator's
  // own pads, and on MISO only during a frame. The margin covers the pipeline after CS_n or a
  // configuration change.
  localparam int DRIVE_MARGIN = 12;

  longint      drive_allowed_edge [32] = '{default: -100};
  int          undriven_errors = 0;

  function automatic bit chip_may_drive(int c, int index);
    if (!model.channel[c].emulate)
      return 1'b0;
    case (model.channel[c].protocol)
      PROTOCOL_I2C: return index < 2;
      PROTOCOL_I3C: return index == 1;
      PROTOCOL_SPI: return index == 2 && chan_io[4 * c + 3] === 1'b0;
      default:      return 1'b0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    if (started)
      for (int i = 0; i < 32; i++) begin
        if (chip_may_drive(i / 4, i % 4))
          drive_allowed_edge[i] = edge_count;
        else if (rst_n && !drive_enable[i] && chan_io[i] !== 1'b1 && edge_count > drive_allowed_edge[i] + DRIVE_MARGIN) begin
          undriven_errors++;
          if (undriven_errors <= 5)
            fail($sformatf("chan_io[%0d] (channel %0d pad %0d) driven low by the chip, protocol %0d, emulator %0d",
                           i, i / 4, i % 4, model.channel[i / 4].protocol, model.channel[i / 4].emulate));
        end
      end
  end

  // Emulator reply loop: from the clock edge at the pad to the bit at the pad, in whole cycles.
  int          reply_worst = 0;

  function automatic void note_reply(realtime clock_ns, realtime bit_ns);
    int measured;
    if (bit_ns <= clock_ns + 2.5 * period_ns)
      return;
    measured = cycles_between(clock_ns, bit_ns);
    if (measured > reply_worst)
      reply_worst = measured;
  endfunction

  // Edge of the filtered sample that completes a level change made at this negedge.
  function automatic longint last_sample(int c);
    return edge_count + longint'(model.channel[c].filter_length());
  endfunction

  // RECORD PREDICTION
  typedef struct {
    longint  edge_number;
    realtime pad_ns;
    int      extra;
  } trigger_t;

  trigger_t    trigger_expected [$];
  bit          marks_enabled = 1'b1;         // cleared where the ring reserve is known to be in use
  bit          spike_due [8] = '{default: 1'b0};   // SPIKE goes on the next I2C record

  function automatic void emit(int c, logic [3:0] kind, logic [12:0] payload, longint edge_number,
                               realtime pad_ns, int extra = 0, logic [12:0] care = 13'h1FFF);
    logic [MAX_COMPARATORS-1:0] hits;
    logic [79:0] vector;
    trigger_t item;
    if (bus_kind[c] == PROTOCOL_I2C && spike_due[c] && kind inside {KIND_START, KIND_STOP, KIND_ADDRESS, KIND_DATA}) begin
      payload[11] = 1'b1;
      spike_due[c] = 1'b0;
    end
    hits = model.channel[c].form(kind, payload, care, model.stamp(edge_number), edge_number, pad_ns);
    if (hits == '0)
      return;
    vector = '0;
    for (int k = 0; k < MAX_COMPARATORS; k++)
      if (hits[k] && k < model.comparators)
        vector[c * model.comparators + k] = 1'b1;
    if (model.sequencer.step(vector, 1'b0, edge_number + extra)) begin
      item.edge_number = edge_number;
      item.pad_ns = pad_ns;
      item.extra = extra;
      trigger_expected.push_back(item);
      if (marks_enabled)
        for (int m = 0; m < 8; m++)
          board.expect_mark(m, model.stamp(edge_number));
    end
  endfunction

  // TRIGGER OUTPUT
  realtime     trigger_rise [$];
  int          trigger_cycles_worst = 0;

  always @(posedge trig_out)
    if (rst_n && started)
      trigger_rise.push_back($realtime);

  // time of the core_clk edge after which edge_count equals number
  function automatic realtime edge_time(longint number);
    return (real'(number) - 0.5) * period_ns;
  endfunction

  function automatic int cycles_between(realtime start, realtime stop);
    real span;
    span = (stop - start) / period_ns;
    return int'(span + 0.999);
  endfunction

  // Compares trig_out rises with the model's trigger decisions.
  task automatic check_triggers(string where);
    trigger_t item;
    int measured;
    realtime rise;
    cycles(20);
    while (trigger_expected.size() > 0) begin
      item = trigger_expected.pop_front();
      if (trigger_rise.size() == 0) begin
        fail($sformatf("%s: trigger on the record at cycle %0d did not reach trig_out", where, item.edge_number));
        continue;
      end
      rise = trigger_rise.pop_front();
      measured = cycles_between(item.pad_ns, rise);
      if (measured > trigger_cycles_worst)
        trigger_cycles_worst = measured;
      // trig_out register at E8, one edge later for the second record of a sample
      check(rise > edge_time(item.edge_number + 8 + item.extra) - 0.01 &&
            rise < edge_time(item.edge_number + 8 + item.extra) + 0.01,
            $sformatf("%s: trig_out rose at %0t, the pipeline gives edge E0+%0d at %0t", where, rise, 8 + item.extra,
                      edge_time(item.edge_number + 8 + item.extra)));
      check(measured <= 12, $sformatf("%s: trig_out %0d cycles after the pad edge, limit 12", where, measured));
      check(measured >= 2, $sformatf("%s: trig_out only %0d cycles after the pad edge", where, measured));
      check(trig_out === 1'b1, $sformatf("%s: trig_out did not stay high", where));
    end
    check(trigger_rise.size() == 0, $sformatf("%s: %0d unexpected trig_out rises", where, trigger_rise.size()));
    trigger_rise.delete();
  endtask

  // SPI HOST
  localparam real SPI_HALF_NS = 25.0;

  logic        spi_busy = 1'b0;
  logic [1:0]  spi_failed_expected = 2'd0;   // 0 passes, 1 fails, 2 either
  logic [1:0]  spi_failed_before = 2'd0;
  logic [7:0]  last_status;
  int          miso_z_errors = 0;
  longint      spi_issue_edge = 0;           // edge count at rising edge 24 (read) or 56 (write)
  longint      spi_last_edge = 0;
  event        spi_issue;
  int          spi_edges = 0;                // rising edges of the frame in progress

  // Mode 0 frame, MISO bits returned. stop_edge ends the frame early. spi_cs_n rises with the last
  // falling edge, 25 ns after the last rising edge, which is the earliest that the port allows.
  task automatic spi_frame(input logic read, input logic [15:0] address, input logic [31:0] data,
                           output logic [63:0] received, input int stop_edge = 0);
    logic [63:0] sent;
    int          edges;
    wait (!spi_busy);
    spi_busy = 1'b1;
    sent = read ? {8'h80, address, 40'd0} : {8'h00, address, data, 8'd0};
    edges = read ? 64 : 56;
    if (stop_edge > 0)
      edges = stop_edge;
    received = '0;
    spi_mosi = sent[63];
    spi_cs_n = 1'b0;
    #(SPI_HALF_NS);
    for (int i = 0; i < edges; i++) begin
      spi_sclk = 1'b1;
      spi_edges = i + 1;
      received[63 - i] = spi_miso;
      spi_last_edge = edge_count;
      if ((read && i == 23) || (!read && i == 55)) begin
        spi_issue_edge = edge_count;
        -> spi_issue;
      end
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
      if (i < 63)
        spi_mosi = sent[62 - i];
      if (i < edges - 1)
        #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #50.0;
    spi_busy = 1'b0;
  endtask

  always @(posedge spi_cs_n)
    #1.0 if (started && spi_cs_n && spi_miso !== 1'bz && spi_miso !== 1'bx) miso_z_errors++;

  // FRAME START ON MISO
  // spi_cs_n launches the first MISO bit for the first rising edge and releases the MISO shift
  // register for the first falling edge, both multicycle paths. MISO is sampled in the middle of the
  // first three half periods, so that a change at the wrong edge fails although nothing has a delay.
  localparam logic [1:0] STATUS_LEAD = 2'b10;   // status bits 7:6 of every frame

  logic        miso_before_rise;
  logic        miso_before_fall;
  logic        miso_after_fall;

  always @(negedge spi_cs_n)
    if (started && rst_n === 1'b1 && test_mode === 1'b0) begin
      #(SPI_HALF_NS / 2.0);
      miso_before_rise = spi_miso;

      #(SPI_HALF_NS);
      miso_before_fall = spi_miso;
      if (rst_n === 1'b1) begin
        check(spi_cs_n === 1'b0 && spi_sclk === 1'b1 && spi_edges == 1, "MISO frame start checks out of step with the SPI host");
        check(miso_before_rise === STATUS_LEAD[1] && miso_before_fall === STATUS_LEAD[1],
              $sformatf("first MISO bit not held from spi_cs_n falling through the first rising spi_sclk edge (%b, then %b)",
                        miso_before_rise, miso_before_fall));
      end

      // A frame cut at its first falling edge raises spi_cs_n there and has no shift to judge.
      #(SPI_HALF_NS);
      miso_after_fall = spi_miso;
      if (rst_n === 1'b1 && spi_cs_n === 1'b0) begin
        check(spi_sclk === 1'b0 && spi_edges == 1, "MISO frame start checks out of step with the SPI host");
        check(miso_before_fall === STATUS_LEAD[1] && miso_after_fall === STATUS_LEAD[0],
              $sformatf("MISO shift register did not first move at the first falling spi_sclk edge (%b, then %b)",
                        miso_before_fall, miso_after_fall));
      end
    end

  // Status byte of a frame against the expected outcome of the access before it.
  function automatic void check_status(logic [7:0] status, string where);
    logic [1:0] failed_expected;
    check(status[7:6] == 2'b10 && status[2:0] == 3'd0,
          $sformatf("%s: status byte %02h has wrong constant bits", where, status));
    failed_expected = status[5] ? spi_failed_expected : spi_failed_before;
    if (failed_expected != 2'd2)
      check(status[4] == failed_expected[0],
            $sformatf("%s: status byte %02h, failed flag should be %0d", where, status, failed_expected[0]));
    last_status = status;
  endfunction

  // Status bytes that a frame must show in full
  localparam logic [7:0] STATUS_DONE = 8'hA0;
  localparam logic [7:0] STATUS_FAILED = 8'hB0;       // done and failed
  localparam logic [7:0] STATUS_BUSY = 8'h80;
  localparam logic [7:0] STATUS_AFTER_RST_N = 8'hA0;  // done, not failed, core in reset not judged

  function automatic void check_status_byte(logic [7:0] status, logic [7:0] expected, string where);
    check(status == expected, $sformatf("%s: status byte %02h, expected %02h", where, status, expected));
    last_status = status;
  endfunction

  function automatic void issued(logic [1:0] outcome);
    spi_failed_before = spi_failed_expected;
    spi_failed_expected = outcome;
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] value, logic [1:0] outcome = 2'd0);
    logic [63:0] bits;
    spi_frame(1'b0, address, value, bits);
    check_status(bits[63:56], $sformatf("write %04h", address));
    check(bits[55:0] == '0, $sformatf("write %04h: MISO not 0 after the status byte", address));
    issued(outcome);
    if (outcome == 2'd0)
      model.write(address, value);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value, input logic [1:0] outcome = 2'd0);
    logic [63:0] bits;
    spi_frame(1'b1, address, 32'd0, bits);
    check_status(bits[63:56], $sformatf("read %04h", address));
    check(bits[55:32] == '0, $sformatf("read %04h: MISO not 0 during address and turnaround", address));
    value = bits[31:0];
    issued(outcome);
  endtask

  task automatic reg_check(logic [15:0] address, string where = "");
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] care;
    reg_read(address, value);
    model.read(address, expected, care);
    check(((value ^ expected) & care) == 32'd0,
          $sformatf("%s register %04h reads %08h, expected %08h (mask %08h)", where, address, value, expected, care));
  endtask

  task automatic channel_write(int c, logic [9:0] offset, logic [31:0] value);
    reg_write(channel_address(c, offset), value);
  endtask

  task automatic channel_read(int c, logic [9:0] offset, output logic [31:0] value);
    reg_read(channel_address(c, offset), value);
  endtask

  // UPLOAD RECEIVER
  logic        upload_first = 1'b0;
  logic [15:0] upload_high;
  realtime     upload_change = 0;
  realtime     upload_last_rise = 0;
  realtime     record_times [$];
  int          upload_records = 0;
  int          uploads_forbidden = 0;
  logic        upload_forbid = 1'b0;

  always @(upload_data or upload_valid)
    upload_change = $realtime;

  always @(posedge upload_clk or negedge rst_n)
    if (!rst_n || !started) begin
      upload_first = 1'b0;
      upload_last_rise = 0;
    end else begin
      if (upload_last_rise > 0)
        check($realtime - upload_last_rise > 2.0 * period_ns - 0.01 && $realtime - upload_last_rise < 2.0 * period_ns + 0.01,
              $sformatf("upload_clk period %0t", $realtime - upload_last_rise));
      check($realtime - upload_change >= period_ns - 0.01 || upload_change == 0,
            "upload data changed less than half an upload_clk period before the rising edge");
      upload_last_rise = $realtime;
      if (upload_first) begin
        check(upload_valid === 1'b0, "upload_valid high on a second beat");
        upload_first = 1'b0;
        upload_records++;
        if (upload_forbid)
          uploads_forbidden++;
        board.receive({upload_high, upload_data}, $realtime);
      end else if (upload_valid === 1'b1) begin
        upload_first = 1'b1;
        upload_high = upload_data;
        record_times.push_back($realtime);
      end else
        check(upload_valid === 1'b0, "upload_valid unknown");
    end

  // Data and valid must hold across each rising upload_clk edge, where the board samples them.
  // They are taken in the low half of upload_clk and compared in the high half, so that a change
  // at the rising edge itself fails although the simulation has no delays.
  logic [16:0] upload_low_sample;
  logic        upload_low_seen = 1'b0;

  always @(negedge core_clk)
    if (!rst_n || !started || test_mode !== 1'b0) begin
      upload_low_seen = 1'b0;
    end else if (upload_clk === 1'b0) begin
      upload_low_sample = {upload_valid, upload_data};
      upload_low_seen = 1'b1;
    end else if (upload_low_seen) begin
      check({upload_valid, upload_data} === upload_low_sample,
            "upload data or valid changed at a rising upload_clk edge");
      upload_low_seen = 1'b0;
    end

  // Core edge that put the last second beat on the pins, taken at the falling core_clk edge after it.
  longint      second_beat_edge = 0;

  always @(negedge core_clk)
    if (started && rst_n && upload_clk === 1'b0 && upload_first)
      second_beat_edge = edge_count;

  // Waits until every expected record has been uploaded or the limit passes.
  task automatic wait_uploads(int limit);
    int waited;
    waited = 0;
    while (board.outstanding() > 0 && waited < limit) begin
      cycles(16);
      waited += 16;
    end
    cycles(64);
  endtask

  // TWO-WIRE BUS ENGINE (I2C AND I3C SDR)
  // I2C runs open drain with 12-cycle levels. I3C runs at 12.5 MHz (5 + 5 cycles), and a slot that the
  // emulator drives gets 9 cycles of SCL low, because the reply reaches the pad 5.5 cycles after the fall.
  realtime     bit_pad_ns [8] = '{default: 0};
  longint      bit_edge [8] = '{default: 0};

  logic [1:0]  bus_kind [8] = '{default: 2'd0};   // protocol that the bench drives, kept across chip resets

  function automatic bit is_i2c(int c);
    return bus_kind[c] == PROTOCOL_I2C;
  endfunction

  function automatic int scl_low(int c);
    return is_i2c(c) ? 12 : 5;
  endfunction

  function automatic int scl_high(int c);
    return is_i2c(c) ? 12 : 5;
  endfunction

  localparam int TARGET_LOW = 9;

  // Releases SCL and waits until the pad is high, which covers clock stretching.
  task automatic scl_rise(int c);
    if (is_i2c(c))
      open_drain(c, 0, 1'b1);
    else
      drive(c, 0, 1'b1);
    #0.001;
    while (pad(c, 0) !== 1'b1)
      cycles(1);
    bit_edge[c] = last_sample(c);
    bit_pad_ns[c] = $realtime;
  endtask

  realtime     slot_open_ns [8] = '{default: 0};

  task automatic scl_fall(int c);
    slot_open_ns[c] = $realtime;
    if (is_i2c(c))
      open_drain(c, 0, 1'b0);
    else
      drive(c, 0, 1'b0);
  endtask

  task automatic sda_set(int c, logic level, bit push_pull);
    if (push_pull)
      drive(c, 1, level);
    else
      open_drain(c, 1, level);
  endtask

  // Controller bit. SCL is low on entry and on return. A late bit waits for the target to let go of SDA.
  task automatic bit_out(int c, logic level, bit push_pull, bit late = 1'b0);
    int low;
    low = late ? TARGET_LOW : scl_low(c);
    cycles(late ? 7 : 3);
    sda_set(c, level, push_pull);
    cycles(low - (late ? 7 : 3));
    scl_rise(c);
    cycles(scl_high(c));
    scl_fall(c);
  endtask

  // Target bit: SDA released, sampled at the SCL rise. With bench_low the bench acts as another target.
  task automatic bit_in(int c, output logic level, input bit bench_low = 1'b0);
    int low;
    low = is_i2c(c) ? scl_low(c) : TARGET_LOW;
    cycles(2);
    if (bench_low)
      open_drain(c, 1, 1'b0);
    else
      release_pad(c, 1);
    cycles(low - 2);
    scl_rise(c);
    level = pad(c, 1);
    if (!bench_low)
      note_reply(slot_open_ns[c], pad_change_ns[4 * c + 1]);
    cycles(scl_high(c));
    scl_fall(c);
  endtask

  // START from a free bus (SCL and SDA high), or a repeated START with SCL low.
  task automatic bus_start(int c, bit repeated);
    if (repeated) begin
      cycles(7);
      sda_set(c, 1'b1, !is_i2c(c));
      cycles((is_i2c(c) ? scl_low(c) : TARGET_LOW) - 7);
      scl_rise(c);
      cycles(scl_high(c) / 2);
    end else begin
      if (is_i2c(c)) begin
        open_drain(c, 0, 1'b1);
        open_drain(c, 1, 1'b1);
      end else begin
        drive(c, 0, 1'b1);
        drive(c, 1, 1'b1);
      end
      cycles(scl_high(c));
    end
    sda_set(c, 1'b0, !is_i2c(c));
    emit(c, KIND_START, {12'd0, repeated}, last_sample(c), $realtime);
    cycles(scl_high(c) - scl_high(c) / 2);
    scl_fall(c);
  endtask

  // STOP with SCL low on entry; leaves the bus free.
  task automatic bus_stop(int c);
    cycles(3);
    sda_set(c, 1'b0, !is_i2c(c));
    cycles(scl_low(c) - 3);
    scl_rise(c);
    cycles(scl_high(c) / 2);
    sda_set(c, 1'b1, !is_i2c(c));
    emit(c, KIND_STOP, 13'd0, last_sample(c), $realtime);
    cycles(scl_high(c));
    release_pad(c, 0);
    release_pad(c, 1);
  endtask

  // I2C CONTROLLER
  logic        i2c_addressed [8] = '{default: 1'b0};
  bit          i2c_pointer_next [8];

  task automatic i2c_address(int c, logic [6:0] address, logic read, output logic ack);
    logic [7:0] value;
    logic       expected;
    value = {address, read};
    for (int i = 7; i >= 0; i--)
      bit_out(c, value[i], 1'b0);
    bit_in(c, ack);
    ack = ~ack;
    expected = model.channel[c].emulate && address == model.channel[c].i2c_address;
    check(ack == expected, $sformatf("channel %0d: I2C address %02h acknowledge %0d, expected %0d", c, address, ack, expected));
    i2c_addressed[c] = expected;
    i2c_pointer_next[c] = expected && !read;
    if (expected && read)
      model.channel[c].byte_index = 0;
    emit(c, KIND_ADDRESS, {3'd0, expected, ack, value}, bit_edge[c], bit_pad_ns[c]);
  endtask

  task automatic i2c_write(int c, logic [7:0] value);
    logic ack;
    for (int i = 7; i >= 0; i--)
      bit_out(c, value[i], 1'b0);
    bit_in(c, ack);
    ack = ~ack;
    check(ack == i2c_addressed[c], $sformatf("channel %0d: I2C data %02h acknowledge %0d", c, value, ack));
    if (i2c_pointer_next[c])
      model.channel[c].set_pointer(value);
    i2c_pointer_next[c] = 1'b0;
    emit(c, KIND_DATA, {2'd0, 1'b0, i2c_addressed[c], ack, value}, bit_edge[c], bit_pad_ns[c]);
  endtask

  task automatic i2c_read(int c, logic ack, output logic [7:0] value);
    logic [7:0] expected;
    logic       level;
    expected = i2c_addressed[c] ? model.channel[c].next_read_byte() : 8'hFF;
    for (int i = 7; i >= 0; i--) begin
      bit_in(c, level);
      value[i] = level;
    end
    check(value == expected, $sformatf("channel %0d: I2C read byte %02h, image gives %02h", c, value, expected));
    bit_out(c, ~ack, 1'b0);
    emit(c, KIND_DATA, {2'd0, 1'b1, i2c_addressed[c], ack, value}, bit_edge[c], bit_pad_ns[c]);
    if (!ack)
      i2c_addressed[c] = 1'b0;
  endtask

  // I3C SDR CONTROLLER
  // The bench acknowledges headers itself where the emulator stays silent and another target is meant.
  task automatic i3c_header(int c, logic [6:0] address, logic read, logic expected, bit bench_ack,
                            output logic ack);
    logic [7:0] value;
    value = {address, read};
    for (int i = 7; i >= 0; i--)
      bit_out(c, value[i], 1'b0);
    bit_in(c, ack, bench_ack);
    ack = ~ack;
    check(ack == (expected | bench_ack),
          $sformatf("channel %0d: I3C address %02h/%0d acknowledge %0d, expected %0d", c, address, read, ack, expected));
    emit(c, KIND_ADDRESS, {3'd0, expected, ack, value}, bit_edge[c], bit_pad_ns[c]);
  endtask

  // Written byte and its T bit. The first bit after an acknowledge waits for the target to release SDA.
  task automatic i3c_write(int c, logic [3:0] kind, logic [7:0] value, logic emulator_target, bit bad_parity = 1'b0,
                           bit after_ack = 1'b1);
    logic parity;
    parity = odd_parity(value) ^ bad_parity;
    for (int i = 7; i >= 0; i--)
      bit_out(c, value[i], 1'b1, after_ack && i == 7);
    bit_out(c, parity, 1'b1);
    if (kind == KIND_CCC)
      emit(c, KIND_CCC, {3'd0, bad_parity, parity, value}, bit_edge[c], bit_pad_ns[c]);
    else
      emit(c, KIND_DATA, {1'b0, emulator_target, 1'b0, bad_parity, parity, value}, bit_edge[c], bit_pad_ns[c]);
  endtask

  // Read byte from the target with its T bit. Returns with SCL high after the T bit when last is set.
  task automatic i3c_read(int c, logic [7:0] expected, logic expected_t, bit last, output logic [7:0] value,
                          output logic t_bit);
    logic level;
    for (int i = 7; i >= 0; i--) begin
      bit_in(c, level);
      value[i] = level;
    end
    cycles(2);
    release_pad(c, 1);
    cycles(TARGET_LOW - 2);
    scl_rise(c);
    t_bit = pad(c, 1);
    check(value == expected && t_bit == expected_t,
          $sformatf("channel %0d: I3C read byte %02h T %0d, expected %02h T %0d", c, value, t_bit, expected, expected_t));
    emit(c, KIND_DATA, {1'b0, 1'b1, 1'b1, 1'b0, t_bit, value}, bit_edge[c], bit_pad_ns[c]);
    if (!last) begin
      cycles(scl_high(c));
      scl_fall(c);
    end
  endtask

  // End of a read with SCL high after the T bit: STOP after T = 0, repeated START and STOP after T = 1.
  task automatic i3c_end_read(int c, logic t_bit);
    if (!t_bit) begin
      drive(c, 1, 1'b0);
      cycles(TARGET_LOW);
      drive(c, 1, 1'b1);
      emit(c, KIND_STOP, 13'd0, last_sample(c), $realtime);
      cycles(scl_high(c));
    end else begin
      cycles(TARGET_LOW);
      drive(c, 1, 1'b0);
      emit(c, KIND_START, 13'd1, last_sample(c), $realtime);
      cycles(scl_high(c));
      scl_fall(c);
      bus_stop(c);
    end
    release_pad(c, 1);
  endtask

  function automatic logic emulator_on(int c);
    return model.channel[c].emulate && model.channel[c].protocol == PROTOCOL_I3C;
  endfunction

  // Broadcast CCC opening: START or repeated START, 7E/W, code.
  task automatic i3c_ccc(int c, logic [7:0] code, bit repeated);
    logic ack;
    bus_start(c, repeated);
    i3c_header(c, 7'h7E, 1'b0, emulator_on(c), !emulator_on(c), ack);
    i3c_write(c, KIND_CCC, code, 1'b0);
  endtask

  // ENTHDR0 or ENTHDR2 from a free bus.
  task automatic sdr_enter_hdr(int c, logic [7:0] code);
    i3c_ccc(c, code, 1'b0);
    cycles(2);
  endtask

  // ENTDAA with the emulator and any number of targets played by the bench. Bench target n
  // answers with the PID and the address of the first one plus n.
  task automatic i3c_entdaa(int c, logic [6:0] emulator_address, int bench_targets, logic [63:0] bench_id,
                            logic [6:0] bench_address);
    logic        ack;
    logic [63:0] id;
    logic [6:0]  address;
    logic [7:0]  value;
    logic        level;
    logic        takes;
    int          bench_left;
    int          rounds;
    bench_left = bench_targets;
    rounds = bench_targets + 2;
    i3c_ccc(c, 8'h07, 1'b0);
    for (int round = 0; round < rounds; round++) begin
      takes = emulator_on(c) && !model.channel[c].dynamic_valid;
      if (!takes && bench_left == 0) begin
        bus_start(c, 1'b1);
        i3c_header(c, 7'h7E, 1'b1, 1'b0, 1'b0, ack);
        break;
      end
      bus_start(c, 1'b1);
      i3c_header(c, 7'h7E, 1'b1, takes, !takes, ack);
      id = takes ? {model.channel[c].pid, model.channel[c].bcr, model.channel[c].dcr}
                 : bench_id + (64'(bench_targets - bench_left) << 16);
      address = takes ? emulator_address : bench_address + 7'(bench_targets - bench_left);
      if (!takes)
        bench_left--;
      for (int b = 0; b < 8; b++) begin
        for (int i = 7; i >= 0; i--) begin
          bit_in(c, level, !takes && !id[63 - 8 * b - (7 - i)]);
          value[i] = level;
        end
        check(value == id[63 - 8 * b -: 8], $sformatf("channel %0d: DAA ID byte %0d reads %02h", c, b, value));
        emit(c, KIND_DATA, {1'b0, takes, 1'b1, 2'b00, value}, bit_edge[c], bit_pad_ns[c]);
      end
      value = {address, ~^address};
      for (int i = 7; i >= 0; i--)
        bit_out(c, value[i], 1'b0);
      bit_in(c, level, !takes);
      ack = ~level;
      check(ack, $sformatf("channel %0d: dynamic address %02h not acknowledged", c, value[7:1]));
      emit(c, KIND_DAA, {2'd0, takes, 1'b0, ack, value[0], value[7:1]}, bit_edge[c], bit_pad_ns[c]);
      model.channel[c].assign_entry(value[7:1], id[63:16], id[15:8], id[7:0]);
      if (takes) begin
        model.channel[c].dynamic_address = emulator_address;
        model.channel[c].dynamic_valid = 1'b1;
      end
    end
    scl_fall(c);
    bus_stop(c);
  endtask

  // SETDASA to the emulator's static address, or to a target played by the bench.
  task automatic i3c_setdasa(int c, logic [6:0] static_address, logic [6:0] new_address, bit bench_target = 1'b0);
    logic ack;
    logic expected;
    i3c_ccc(c, 8'h87, 1'b0);
    expected = emulator_on(c) && !model.channel[c].dynamic_valid && static_address == model.channel[c].static_address;
    bus_start(c, 1'b1);
    i3c_header(c, static_address, 1'b0, expected, bench_target && !expected, ack);
    if (!ack) begin
      bus_stop(c);
      return;
    end
    i3c_write(c, KIND_DATA, {new_address, 1'b0}, expected);
    model.channel[c].assign_entry(new_address, 48'd0, 8'd0, 8'd0);
    if (expected) begin
      model.channel[c].dynamic_address = new_address;
      model.channel[c].dynamic_valid = 1'b1;
    end
    bus_stop(c);
  endtask

  // Direct GET CCC to the emulator's dynamic address.
  task automatic i3c_get(int c, logic [7:0] code, logic [6:0] address);
    logic        ack;
    logic        expected;
    logic [7:0]  reply [$];
    logic [7:0]  value;
    logic        t_bit;
    i3c_ccc(c, code, 1'b0);
    expected = emulator_on(c) && model.channel[c].dynamic_valid && address == model.channel[c].dynamic_address;
    bus_start(c, 1'b1);
    i3c_header(c, address, 1'b1, expected, 1'b0, ack);
    if (!ack) begin
      bus_stop(c);
      return;
    end
    case (code)
      8'h8D: for (int b = 5; b >= 0; b--) reply.push_back(model.channel[c].pid[8 * b +: 8]);
      8'h8E: reply.push_back(model.channel[c].bcr);
      8'h8F: reply.push_back(model.channel[c].dcr);
      default: begin
        for (int b = 3; b >= 0; b--)
          reply.push_back(model.channel[c].mxds[8 * b +: 8]);
        reply.push_back(8'h00);
      end
    endcase
    foreach (reply[n])
      i3c_read(c, reply[n], n != reply.size() - 1, n == reply.size() - 1, value, t_bit);
    i3c_end_read(c, t_bit);
  endtask

  // Private write of a word pointer, then a private read of count bytes.
  task automatic i3c_private(int c, logic [6:0] address, logic [7:0] pointer, int count);
    logic       ack;
    logic       expected;
    logic [7:0] value;
    logic       t_bit;
    expected = emulator_on(c) && model.channel[c].dynamic_valid && address == model.channel[c].dynamic_address;
    bus_start(c, 1'b0);
    i3c_header(c, address, 1'b0, expected, 1'b0, ack);
    if (!ack) begin
      bus_stop(c);
      return;
    end
    i3c_write(c, KIND_DATA, pointer, expected);
    i3c_write(c, KIND_DATA, 8'hA5, expected, 1'b0, 1'b0);
    if (expected)
      model.channel[c].set_pointer(pointer);
    bus_start(c, 1'b1);
    i3c_header(c, address, 1'b1, expected, 1'b0, ack);
    if (!ack) begin
      bus_stop(c);
      return;
    end
    model.channel[c].byte_index = 0;
    for (int n = 0; n < count; n++)
      i3c_read(c, model.channel[c].next_read_byte(), 1'b1, n == count - 1, value, t_bit);
    i3c_end_read(c, t_bit);
  endtask

  // SETNEWDA to the emulator or to a target played by the bench.
  task automatic i3c_setnewda(int c, logic [6:0] address, logic [6:0] new_address);
    logic ack;
    logic expected;
    i3c_ccc(c, 8'h88, 1'b0);
    expected = emulator_on(c) && model.channel[c].dynamic_valid && address == model.channel[c].dynamic_address;
    bus_start(c, 1'b1);
    i3c_header(c, address, 1'b0, expected, !expected, ack);
    i3c_write(c, KIND_DATA, {new_address, 1'b0}, expected);
    model.channel[c].rename_entries(address, new_address);
    bus_stop(c);
  endtask

  task automatic i3c_rstdaa(int c);
    i3c_ccc(c, 8'h06, 1'b0);
    model.channel[c].reset_dynamic_addresses();
    bus_stop(c);
  endtask

  // SPI CONTROLLER
  // SCLK half period 9 cycles, above the 8 samples that the emulator needs. MISO is driven by the
  // bench when the emulator is off, so both directions carry sequence-marked bytes.
  localparam int SPI_HALF = 9;

  task automatic spi_channel_frame(int c, logic [7:0] mosi [$], logic [7:0] bench_miso [$], int cut_bits = 0);
    logic        cpol;
    logic        cpha;
    logic        emulate;
    logic [7:0]  miso_byte;
    logic [7:0]  seen;
    logic [7:0]  expected;
    int          bytes;
    realtime     shift_ns;
    shift_ns = $realtime + 1.0e6;
    cpol = model.channel[c].cpol;
    cpha = model.channel[c].cpha;
    emulate = model.channel[c].emulate && model.channel[c].protocol == PROTOCOL_SPI;
    if (emulate)
      release_pad(c, 2);
    bytes = mosi.size();
    drive(c, 0, cpol);
    drive(c, 1, 1'b0);
    if (!emulate)
      drive(c, 2, 1'b0);
    cycles(4);
    drive(c, 3, 1'b0);
    emit(c, KIND_START, 13'd0, last_sample(c), $realtime);
    for (int n = 0; n <= bytes; n++) begin
      if (n == bytes && cut_bits == 0)
        break;
      miso_byte = !emulate && n < bench_miso.size() ? bench_miso[n] : 8'h00;
      for (int i = 7; i >= 0; i--) begin
        if (n == bytes && (7 - i) == cut_bits)
          break;
        // leading edge: shift for CPHA 1, sample for CPHA 0
        if (cpha) begin
          cycles(SPI_HALF);
          drive(c, 0, ~cpol);
          shift_ns = $realtime;
        end
        cycles(2);
        drive(c, 1, n < bytes ? mosi[n][i] : 1'b0);
        if (!emulate)
          drive(c, 2, miso_byte[i]);
        cycles(SPI_HALF - 2);
        drive(c, 0, cpha ? cpol : ~cpol);
        bit_edge[c] = last_sample(c);
        bit_pad_ns[c] = $realtime;
        seen[i] = pad(c, 2);
        if (emulate)
          note_reply(shift_ns, pad_change_ns[4 * c + 2]);
        if (!cpha) begin
          cycles(SPI_HALF);
          drive(c, 0, cpol);
          shift_ns = $realtime;
        end
      end
      if (n == bytes)
        break;
      if (emulate) begin
        expected = n == 0 ? 8'h00 : model.channel[c].next_read_byte();
        check(seen == expected, $sformatf("channel %0d: SPI MISO byte %0d reads %02h, expected %02h", c, n, seen, expected));
        if (n == 0)
          model.channel[c].set_pointer(mosi[0]);
      end else
        check(seen == miso_byte, $sformatf("channel %0d: MISO pad reads %02h, bench drives %02h", c, seen, miso_byte));
      emit(c, KIND_DATA, {2'd0, 1'b0, n == 0, 1'b0, mosi[n]}, bit_edge[c], bit_pad_ns[c]);
      emit(c, KIND_DATA, {2'd0, emulate, n == 0, 1'b1, seen}, bit_edge[c], bit_pad_ns[c], 1);
    end
    cycles(4);
    drive(c, 3, 1'b1);
    emit(c, KIND_STOP, {11'd0, cut_bits != 0, 1'b0}, last_sample(c), $realtime);
    cycles(6);
    release_pad(c, 2);
  endtask

  // Lets the pull-ups take every line of a channel high, the idle level of I2C and I3C.
  task automatic bus_idle(int c);
    for (int p = 0; p < 4; p++)
      release_pad(c, p);
    cycles(8);
  endtask

  // HDR-DDR CONTROLLER
  logic [7:0]  serial [8] = '{default: 8'd0};     // next data byte per channel

  // One bit per SCL edge, 5 cycles per edge: SDA is set 3 cycles ahead of the edge.
  function automatic logic [1:0] word_parity(logic [15:0] data);
    return {data[15] ^ data[13] ^ data[11] ^ data[9] ^ data[7] ^ data[5] ^ data[3] ^ data[1],
            ~(data[14] ^ data[12] ^ data[10] ^ data[8] ^ data[6] ^ data[4] ^ data[2] ^ data[0])};
  endfunction

  function automatic logic [4:0] crc5_word(logic [4:0] crc, logic [15:0] data);
    logic feedback;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[4] ^ data[i];
      crc = {crc[3:0], 1'b0};
      if (feedback)
        crc = crc ^ 5'h05;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [15:0] data);
    logic feedback;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  task automatic ddr_bits(int c, logic [19:0] bits, int count);
    for (int i = count - 1; i >= 0; i--) begin
      drive(c, 1, bits[i]);
      cycles(3);
      drive(c, 0, ~pad(c, 0));
      bit_edge[c] = last_sample(c);
      bit_pad_ns[c] = $realtime;
      cycles(2);
    end
  endtask

  // Command word (command = 1) or data word, both halves recorded.
  task automatic ddr_word(int c, bit command, logic [15:0] data, logic read_flag, bit bad_parity = 1'b0);
    logic [1:0] parity;
    logic [12:0] flags;
    parity = word_parity(data) ^ {1'b0, bad_parity};
    ddr_bits(c, {command ? 2'b01 : 2'b10, data, parity}, 20);
    flags = {1'b0, read_flag, 1'b0, bad_parity, command, 8'd0};
    emit(c, KIND_HDR_HIGH, flags | data[15:8], bit_edge[c], bit_pad_ns[c]);
    emit(c, KIND_HDR_LOW, flags | data[7:0], bit_edge[c], bit_pad_ns[c], 1);
  endtask

  task automatic ddr_crc(int c, logic [4:0] crc);
    ddr_bits(c, {9'd0, 2'b01, 4'b1100, crc}, 11);
    emit(c, KIND_HDR_CONTROL, {2'd0, 1'b0, 1'b0, 1'b0, 3'd0, crc}, bit_edge[c], bit_pad_ns[c]);
  endtask

  // HDR PATTERNS
  // Both patterns start from SCL low and SDA high. A restart is a repeated START.
  task automatic hdr_pattern_start(int c);
    cycles(2);
    drive(c, 0, 1'b0);
    cycles(2);
    drive(c, 1, 1'b1);
    cycles(5);
  endtask

  task automatic hdr_restart(int c, logic ternary);
    hdr_pattern_start(c);
    for (int i = 0; i < 4; i++) begin
      drive(c, 1, ~pad(c, 1));
      cycles(5);
    end
    drive(c, 0, 1'b1);
    emit(c, KIND_START, {1'b1, 1'b0, ternary, 9'd0, 1'b1}, last_sample(c) + (ternary ? 1 : 0), $realtime);
    cycles(5);
    drive(c, 0, 1'b0);
    cycles(5);
  endtask

  task automatic hdr_exit(int c, logic ternary);
    hdr_pattern_start(c);
    for (int i = 0; i < 7; i++) begin
      drive(c, 1, ~pad(c, 1));
      if (i == 6)
        emit(c, KIND_STOP, {1'b1, 1'b0, ternary, 10'd0}, last_sample(c) + (ternary ? 1 : 0), $realtime);
      cycles(5);
    end
    drive(c, 0, 1'b1);
    cycles(5);
    drive(c, 1, 1'b1);
    cycles(10);
  endtask

  // One HDR-DDR message with sequence-marked data bytes. A read message carries R/W = 1 in its command
  // word, and the decoder repeats that flag on every data word of the message.
  task automatic ddr_message(int c, int words, logic [6:0] target, logic read = 1'b0);
    logic [15:0] command_word;
    logic [15:0] data;
    logic [4:0]  crc;
    command_word = {read, 7'h20 + 7'(c), target, 1'b0};
    ddr_word(c, 1'b1, command_word, read);
    crc = 5'h1F;
    for (int w = 0; w < words; w++) begin
      data = {serial[c], serial[c] + 8'd1};
      serial[c] = serial[c] + 8'd2;
      ddr_word(c, 1'b0, data, read);
      crc = crc5_word(crc, data);
    end
    ddr_crc(c, crc);
  endtask

  task automatic ddr_session(int c, int messages, int words);
    sdr_enter_hdr(c, 8'h20);
    for (int m = 0; m < messages; m++) begin
      if (m > 0)
        hdr_restart(c, 1'b0);
      ddr_message(c, words, 7'h30 + 7'(c));
    end
    hdr_exit(c, 1'b0);
  endtask

  // HDR-TERNARY CONTROLLER
  // Symbols 5 cycles apart. Trit 0 toggles SCL, 1 toggles SDA, 2 toggles both in the same cycle.
  task automatic ternary_symbol(int c, logic [1:0] trit, bit glitch = 1'b0);
    if (trit != 2'd1)
      drive(c, 0, ~pad(c, 0));
    if (trit != 2'd0)
      drive(c, 1, ~pad(c, 1));
    bit_edge[c] = last_sample(c) + 1;
    bit_pad_ns[c] = $realtime;
    if (!glitch) begin
      cycles(5);
      return;
    end

    // One-cycle SCL pulse between two symbols. With FILTER 1 the decoder sees SCL back at its old
    // level in the second sample of the window, so no symbol may be counted. FILTER 2 removes it.
    cycles(2);
    drive(c, 0, ~pad(c, 0));
    cycles(1);
    drive(c, 0, ~pad(c, 0));
    cycles(2);
  endtask

  task automatic ternary_trits(int c, logic [17:0] value, bit first_two, bit glitch = 1'b0);
    logic [1:0] trits [12];
    int number;
    number = int'(value);
    for (int i = 0; i < 12; i++) begin
      trits[i] = 2'(number % 3);
      number = number / 3;
    end
    if (first_two)
      trits[11] = 2'd2;
    for (int i = 11; i >= 0; i--)
      ternary_symbol(c, trits[i], glitch && i == 6);
  endtask

  task automatic ternary_word(int c, bit command, logic [15:0] data, logic read_flag, bit glitch = 1'b0);
    logic [12:0] flags;
    ternary_trits(c, {data, word_parity(data)}, 1'b0, glitch);
    flags = {1'b0, read_flag, 1'b1, 1'b0, command, 8'd0};
    emit(c, KIND_HDR_HIGH, flags | data[15:8], bit_edge[c], bit_pad_ns[c]);
    emit(c, KIND_HDR_LOW, flags | data[7:0], bit_edge[c], bit_pad_ns[c], 1);
  endtask

  task automatic ternary_crc(int c, logic [15:0] crc, bit crc_error = 1'b0);
    ternary_trits(c, {1'b0, crc, ~^crc}, 1'b1);
    emit(c, KIND_HDR_CONTROL, {2'd0, 1'b1, 1'b0, crc_error, crc[15:8]}, bit_edge[c], bit_pad_ns[c]);
    emit(c, KIND_HDR_CONTROL, {2'd1, 1'b1, 1'b0, crc_error, crc[7:0]}, bit_edge[c], bit_pad_ns[c], 1);
  endtask

  // A data word from FA00 to FAFF starts with three SDA-only symbols and a trit 0. The decoder
  // must read it as data and not drop it as the start of a pattern.
  task automatic ternary_message(int c, int words, bit bad_crc = 1'b0, bit leading_ones = 1'b0, bit glitch = 1'b0);
    logic [15:0] data;
    logic [15:0] crc;
    ternary_word(c, 1'b1, {1'b0, 7'h21, 7'h30 + 7'(c), 1'b0}, 1'b0);
    crc = 16'hFFFF;
    for (int w = 0; w < words; w++) begin
      data = {serial[c], serial[c] + 8'd1};
      if (leading_ones && w == 0)
        data[15:8] = 8'hFA;
      serial[c] = serial[c] + 8'd2;
      ternary_word(c, 1'b0, data, 1'b0, glitch && w == 0);
      crc = crc16_word(crc, data);
    end
    if (bad_crc)
      ternary_crc(c, crc ^ 16'h0410, 1'b1);
    else
      ternary_crc(c, crc);
  endtask

  // The ternary decoder takes the levels after the wait for SCL low as its reference.
  task automatic ternary_session(int c, int messages, int words);
    sdr_enter_hdr(c, 8'h22);
    cycles(4);
    for (int m = 0; m < messages; m++) begin
      if (m > 0)
        hdr_restart(c, 1'b1);
      ternary_message(c, words);
    end
    hdr_exit(c, 1'b1);
  endtask

  // CHANNEL SET-UP
  task automatic configure(int c, logic [1:0] protocol, bit filter2, bit emulate, bit capture = 1'b1,
                           logic [2:0] spike = 3'd0, bit cpol = 1'b0, bit cpha = 1'b0);
    bus_kind[c] = protocol;
    channel_write(c, OFS_CONFIG, {22'd0, emulate, capture, cpha, cpol, spike, filter2, protocol});
  endtask

  // RUNS
  int          active_channels = 0;

  task automatic wait_channels();
    cycles(1);
    wait (active_channels == 0);
  endtask

  task automatic image_fill(int c, int first, int count, logic [31:0] base);
    for (int w = first; w < first + count; w++)
      channel_write(c, OFS_IMAGE + 10'(w), base + 32'(w) * 32'h0102_0304);
  endtask

  task automatic check_channel_registers(int c);
    logic [31:0] value;
    reg_check(channel_address(c, OFS_CONFIG));
    reg_check(channel_address(c, OFS_EMU_STATUS));
    channel_read(c, OFS_RECORD_COUNT, value);
    check(value == 32'(board.received[c]),
          $sformatf("channel %0d: RECORD_COUNT %0d, %0d records uploaded", c, value, board.received[c]));
    channel_read(c, OFS_RING_STATUS, value);
    check(value[9:0] == 10'd0, $sformatf("channel %0d: ring fill %0d after the drain", c, value[9:0]));
  endtask

  // Mean upload spacing, in core cycles, over the records that arrived while a backlog waited.
  // Only the workload prints the figure, other runs print the same measurement under their own label.
  task automatic report_upload_rate(string label = "");
    real per_record;
    check(record_times.size() > 100, $sformatf("backlog drained only %0d records", record_times.size()));
    if (record_times.size() > 100) begin
      per_record = (record_times[record_times.size() - 1] - record_times[0]) / period_ns
                   / real'(record_times.size() - 1);
      if (label == "")
        $display("FIGURE upload_cycles_per_record %0.2f", per_record);
      else
        $display("upload cycles per record, %s: %0.2f over %0d records", label, per_record, record_times.size());
      check(per_record <= 4.0 + 1e-6, $sformatf("upload takes %0.2f cycles per record %s", per_record, label));
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    int          held_from;
    int          messages;
    int          words;
    logic [31:0] value;

    for (int c = 0; c < 8; c++)
      configure(c, PROTOCOL_I3C, 1'b1, 1'b0);
    for (int c = 0; c < 8; c++)
      serial[c] = 8'(c * 32 + seed * 7);

    // all channels in HDR-DDR at once
    messages = 4 + seed % 3;
    words = 6 + seed % 5;
    for (int c = 0; c < 8; c++)
      fork
        automatic int channel = c;
        begin
          active_channels++;
          cycles(channel * 7 + seed % 5);
          ddr_session(channel, messages, words);
          active_channels--;
        end
      join_none
    wait_channels();
    wait_uploads(20000);

    // backlog behind the upload hold, then released
    reg_write(REG_CONTROL, 32'h2);
    held_from = upload_records;
    for (int c = 0; c < 8; c++)
      fork
        automatic int channel = c;
        begin
          active_channels++;
          cycles(channel * 3);
          ddr_session(channel, 8, 8);
          active_channels--;
        end
      join_none
    wait_channels();
    cycles(50);
    check(upload_records - held_from <= 1, $sformatf("%0d records uploaded while the upload was held",
                                                     upload_records - held_from));
    record_times.delete();
    reg_write(REG_CONTROL, 32'h0);
    wait_uploads(20000);
    report_upload_rate();

    reg_read(REG_UPLOAD_COUNT, value);
    check(value == 32'(upload_records), $sformatf("UPLOAD_COUNT %0d, receiver counted %0d", value, upload_records));
    for (int c = 0; c < 8; c++)
      check_channel_registers(c);
    $display("FIGURE cycles %0d", edge_count);
  endtask

  // PROTOCOLS
  // Channel 3 sees one address more than its tracker holds, so the last one replaces the oldest.
  int          tracker_entries = 16;

  task automatic run_protocols();
    logic [7:0]  mosi [$];
    logic [7:0]  miso [$];
    logic        ack;
    logic [7:0]  value;

    // ch0 I2C target, ch1 SPI target, ch2 I3C with ENTDAA, ch3 I3C with SETDASA,
    // ch4 HDR-Ternary, ch5 SPI mode 3 without target, ch6 I2C without target, ch7 HDR-DDR errors
    configure(0, PROTOCOL_I2C, 1'b1, 1'b1);
    channel_write(0, OFS_EMU_ADDRESS, 32'h0000_0050);
    image_fill(0, 0, 3, 32'h1020_3040);

    // two stages on channel 0 DATA records: three, then two more
    channel_write(0, OFS_COMP, {3'd0, KIND_DATA, 25'd0});
    channel_write(0, OFS_COMP + 10'd1, 32'h1E00_0000);
    channel_write(0, OFS_COMP + 10'd2, 32'h8000_0000);
    reg_write(REG_STAGE, 32'h0000_0001);
    reg_write(REG_STAGE + 16'd3, 32'h0000_0003);
    reg_write(REG_STAGE + 16'd4, 32'h0000_0001);
    reg_write(REG_STAGE + 16'd7, 32'h0000_0002);
    reg_write(REG_TRIG_CONTROL, 32'h0000_0011);
    reg_check(REG_TRIG_STATUS, "armed");
    configure(1, PROTOCOL_SPI, 1'b1, 1'b1);
    image_fill(1, 7, 2, 32'h8899_AABB);
    configure(2, PROTOCOL_I3C, 1'b1, 1'b1);
    channel_write(2, OFS_EMU_PID_LOW, 32'h1234_5678);
    channel_write(2, OFS_EMU_PID_HIGH, 32'h4627_9ABC);
    channel_write(2, OFS_EMU_MXDS, 32'h0038_1122);
    image_fill(2, 16, 2, 32'hC0DE_0000);
    configure(3, PROTOCOL_I3C, 1'b0, 1'b1);
    channel_write(3, OFS_EMU_ADDRESS, 32'h0000_2A00);
    channel_write(3, OFS_EMU_PID_HIGH, 32'h0166_0000);
    channel_write(3, OFS_EMU_MXDS, 32'h0138_0000);
    configure(4, PROTOCOL_I3C, 1'b1, 1'b0);
    configure(5, PROTOCOL_SPI, 1'b1, 1'b0, 1'b1, 3'd0, 1'b1, 1'b1);
    configure(6, PROTOCOL_I2C, 1'b0, 1'b0);
    configure(7, PROTOCOL_I3C, 1'b1, 1'b0);
    for (int c = 0; c < 8; c++)
      serial[c] = 8'(16 * c + seed);

    fork
      begin
        i2c_transfer_write(0, 7'h50, 8'd1, 3);
        i2c_transfer_read(0, 7'h50, 6);
        i2c_transfer_read(0, 7'h50, 3);
      end
      begin
        mosi = '{8'd7, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66};
        spi_channel_frame(1, mosi, miso);
        mosi = '{8'd8, 8'h01, 8'h02};
        spi_channel_frame(1, mosi, miso, 3);
      end
      begin
        i3c_entdaa(2, 7'h0B, 1, 64'h07C0_0000_1234_2660, 7'h0C);
        i3c_get(2, 8'h94, 7'h0B);
        i3c_get(2, 8'h8D, 7'h0B);
        i3c_private(2, 7'h0B, 8'd16, 6);
        i3c_private(2, 7'h0C, 8'd3, 2);
      end
      begin
        i3c_setdasa(3, 7'h2A, 7'h1D);
        i3c_get(3, 8'h94, 7'h1D);
        i3c_get(3, 8'h8E, 7'h1D);
        i3c_setdasa(3, 7'h2A, 7'h1E);
        i3c_entdaa(3, 7'h1D, tracker_entries, 64'h0455_0000_0100_2731, 7'h50);
      end
      begin
        ternary_session(4, 2, 3);
      end
      begin
        mosi = '{serial[5], serial[5] + 8'd1, serial[5] + 8'd2};
        miso = '{8'h5A, 8'hC3, 8'h0F};
        spi_channel_frame(5, mosi, miso);
      end
      begin
        bus_start(6, 1'b0);
        i2c_address(6, 7'h33, 1'b0, ack);
        bus_stop(6);
      end
      begin
        ddr_errors(7);
      end
    join
    wait_uploads(20000);

    // registers that the traffic changed
    for (int c = 0; c < 8; c++)
      check_channel_registers(c);
    for (int e = 0; e < tracker_entries; e++)
      for (int k = 0; k < 3; k++) begin
        if (e < 2)
          reg_check(channel_address(2, OFS_TRACK + 10'(4 * e + k)), "channel 2 tracker");
        reg_check(channel_address(3, OFS_TRACK + 10'(4 * e + k)), "channel 3 tracker");
      end
    check_triggers("two-stage sequence on I2C data");
    reg_check(REG_TRIG_STATUS, "after the two-stage sequence");
    reg_check(channel_address(0, OFS_COMP + 10'd3), "channel 0 comparator");
    reg_check(16'h1800, "partition 0");
    reg_check(16'h4800, "partition 3");
    reg_check(16'h5000, "undecoded");

    run_all_channels();
    comparator_targets();
  endtask

  // EVERY PROTOCOL ON EVERY CHANNEL
  // Each step runs on all eight channels at once, with the register checks in between. The loops
  // below take their bounds from variables. Verilator unrolls loops with constant bounds and would
  // copy every transfer task into each pass, which made the build take many times longer.
  int          channel_count = 8;
  int          i3c_step_count = 8;
  int          i2c_transfer_count = 3;
  int          step_count = 6;

  task automatic fork_channels(int step);
    for (int c = 0; c < channel_count; c++)
      fork
        automatic int channel = c;
        begin
          active_channels++;
          cycles(channel * 3);
          channel_step(channel, step);
          active_channels--;
        end
      join_none
  endtask

  // Image words read through the register port while the emulators read the same images.
  task automatic image_reads_while_busy();
    int n;
    n = 0;
    cycles(1);
    while (active_channels > 0) begin
      reg_check(channel_address(n % 8, OFS_IMAGE + 10'(1 + (n / 8) % 4)), "image during traffic");
      n++;
    end
  endtask

  // SDA pulse with SCL low after a START. A pulse of spike_samples or fewer samples is a spike.
  task automatic i2c_pulse(int c, int length);
    cycles(2);
    open_drain(c, 1, 1'b1);
    cycles(length);
    open_drain(c, 1, 1'b0);
    if (length <= int'(model.channel[c].spike_samples))
      spike_due[c] = 1'b1;
    cycles(4);
  endtask

  function automatic logic [6:0] static_of(int c);
    return 7'h20 + 7'(2 * c);
  endfunction

  // I3C steps as a list, so that each transfer task has one call site
  task automatic i3c_steps(int c, bit second);
    int          operation;
    logic [7:0]  code;
    logic [6:0]  address;
    logic [6:0]  other;
    int          count;
    for (int n = 0; n < i3c_step_count; n++) begin
      operation = -1;
      code = 8'd0;
      address = 7'd0;
      other = 7'd0;
      count = 0;
      if (!second)
        case (n)
          0: begin operation = 0; address = static_of(c) | 7'h01; other = 7'h10 + 7'(c); end
          1: begin operation = 0; address = static_of(c); other = 7'h10 + 7'(c); end
          2: begin operation = 1; code = 8'h94; address = 7'h10 + 7'(c); end
          3: begin operation = 1; code = 8'h8D; address = 7'h10 + 7'(c); end
          4: begin operation = 2; code = 8'd3; address = 7'h10 + 7'(c); count = 5; end
          5: begin operation = 3; address = 7'h10 + 7'(c); other = 7'h18 + 7'(c); end
          6: begin operation = 1; code = 8'h8E; address = 7'h18 + 7'(c); end
          default: operation = 4;
        endcase
      else
        case (n)
          0: operation = 5;
          1: begin operation = 3; address = 7'h30 + 7'(c); other = 7'h38 + 7'(c); end
          2: begin operation = 1; code = 8'h8F; address = 7'h40 + 7'(c); end
          3: begin operation = 1; code = 8'h94; address = 7'h40 + 7'(c); end
          4: begin operation = 2; code = 8'd4; address = 7'h40 + 7'(c); count = 3; end
          5: begin operation = 2; code = 8'd1; address = 7'h38 + 7'(c); count = 1; end
          default: ;
        endcase
      case (operation)
        0: i3c_setdasa(c, address, other);
        1: i3c_get(c, code, address);
        2: i3c_private(c, address, code, count);
        3: i3c_setnewda(c, address, other);
        4: i3c_rstdaa(c);
        5: i3c_entdaa(c, 7'h40 + 7'(c), 1, {40'hC5_0000_0000 + 40'(c), 8'(8'h10 * c), 8'h27, 8'h60}, 7'h30 + 7'(c));
        default: ;
      endcase
    end
  endtask

  // I2C with spike pulses: a write, a read and a foreign address
  task automatic i2c_steps(int c);
    logic        ack;
    logic [7:0]  value;
    logic [7:0]  data [4];
    data = '{8'd1, serial[c], ~serial[c], serial[c] ^ 8'h24};
    for (int t = 0; t < i2c_transfer_count; t++) begin
      bus_start(c, 1'b0);
      if (t < 2)
        i2c_pulse(c, 2 + t);
      i2c_address(c, (t == 2 ? 7'h58 : 7'h50) + 7'(c), t == 1, ack);
      for (int n = 0; n < (t == 0 ? 4 : t == 1 ? 5 : 0); n++)
        if (t == 0)
          i2c_write(c, data[n]);
        else begin
          i2c_read(c, n < 4, value);
        end
      bus_stop(c);
    end
  endtask

  // SPI target in the channel's mode with a cut frame, or the bench as target
  task automatic spi_steps(int c, bit target);
    logic [7:0]  mosi [$];
    logic [7:0]  miso [$];
    for (int n = 0; n < (target ? 2 : 1); n++) begin
      if (!target) begin
        mosi = '{serial[c], 8'h96};
        miso = '{8'hA5, ~serial[c]};
      end else if (n == 0)
        mosi = '{8'd2, serial[c], 8'h3C, 8'hC3, 8'hFF, 8'h00};
      else
        mosi = '{8'd3, 8'h81};
      spi_channel_frame(c, mosi, miso, n == 1 ? 5 : 0);
    end
  endtask

  // HDR-DDR with errors, HDR-Ternary with an SCL glitch and a CRC error
  task automatic hdr_steps(int c);
    ddr_errors(c);
    sdr_enter_hdr(c, 8'h22);
    cycles(4);
    for (int m = 0; m < 2; m++) begin
      if (m > 0)
        hdr_restart(c, 1'b1);
      ternary_message(c, 2 - m, m == 1, m == 1, m == 0);
    end
    hdr_exit(c, 1'b1);
  endtask

  task automatic channel_step(int c, int step);
    if (step == 1 || step == 3)
      bus_idle(c);
    case (step)
      0:       i2c_steps(c);
      1, 2:    spi_steps(c, step == 1);
      3, 4:    i3c_steps(c, step == 4);
      default: hdr_steps(c);
    endcase
  endtask

  task automatic check_trackers(int entries);
    for (int c = 0; c < channel_count; c++) begin
      reg_check(channel_address(c, OFS_EMU_STATUS), $sformatf("channel %0d", c));
      for (int e = 0; e < entries; e++)
        for (int k = 0; k < 3; k++)
          reg_check(channel_address(c, OFS_TRACK + 10'(4 * e + k)), $sformatf("channel %0d tracker", c));
    end
  endtask

  task automatic check_comparators(string where);
    for (int c = 0; c < channel_count; c++)
      reg_check(channel_address(c, OFS_COMP + 10'd3), $sformatf("%s, channel %0d", where, c));
  endtask

  task automatic release_all();
    drive_enable = '0;
    cycles(8);
  endtask

  task automatic run_all_channels();
    release_all();
    for (int c = 0; c < channel_count; c++) begin
      serial[c] = 8'hA5 ^ 8'(8'h11 * c);
      channel_write(c, OFS_EMU_ADDRESS, {17'd0, static_of(c), 1'b0, 7'h50 + 7'(c)});
      channel_write(c, OFS_EMU_PID_LOW, 32'h5A00_0000 + 32'h1111 * 32'(c));
      channel_write(c, OFS_EMU_PID_HIGH, {8'(8'h40 + c), 8'(8'h06 + c), 16'(16'h0A00 + c)});
      channel_write(c, OFS_EMU_MXDS, 32'h0038_0000 + 32'(c));
      image_fill(c, 1, 4, 32'h3300_0000 * 32'(c + 1));
      // STOP records counted by a disabled comparator must leave it at 0
      channel_write(c, OFS_COMP, {3'd0, KIND_STOP, 25'd0});
      channel_write(c, OFS_COMP + 10'd1, 32'h1E00_0000);
      channel_write(c, OFS_COMP + 10'd2, 32'h0000_0000);
    end

    // steps: I2C, SPI target in all four modes, SPI without target, two I3C SDR steps, HDR
    for (int step = 0; step < step_count; step++) begin
      if (step == 3)
        release_all();
      for (int c = 0; c < channel_count; c++)
        case (step)
          0: configure(c, PROTOCOL_I2C, 1'(c % 2), 1'b1, 1'b1, 3'd2);
          1: configure(c, PROTOCOL_SPI, 1'(c % 2), 1'b1, 1'b1, 3'd0, 1'(c / 2 % 2), 1'(c % 2));
          2: configure(c, PROTOCOL_SPI, 1'(c % 2), 1'b0, 1'b1, 3'd0, 1'((c + 1) / 2 % 2), 1'((c + 1) % 2));
          3: configure(c, PROTOCOL_I3C, 1'(c % 2), 1'b1);
          default: ;
        endcase
      fork_channels(step);
      if (step != 2 && step != 5)
        image_reads_while_busy();
      wait_channels();
      if (step == 0)
        check_comparators("disabled comparator");
      for (int c = 0; c < channel_count && step == 0; c++)
        channel_write(c, OFS_COMP + 10'd2, 32'h8000_0000);
      if (step == 3 || step == 4)
        check_trackers(step - 1);
    end

    wait_uploads(20000);
    check_comparators("enabled comparator");
    for (int c = 0; c < channel_count; c++)
      check_channel_registers(c);
  endtask

  // OCCURRENCE TARGETS
  // One comparator on I2C DATA records, re-armed for each target on channels 0 and 1. The trigger
  // must come from the target'th DATA record of the transfer, which carries one record more.
  task automatic comparator_targets();
    logic [15:0] targets [4];
    int          c;
    targets = '{16'd2, 16'd3, 16'd5, 16'd6};
    release_all();
    for (int channel = 0; channel < 2; channel++) begin
      configure(channel, PROTOCOL_I2C, 1'b0, 1'b1);
      channel_write(channel, OFS_COMP, {3'd0, KIND_DATA, 25'd0});
      channel_write(channel, OFS_COMP + 10'd1, 32'h1E00_0000);
    end

    for (int n = 0; n < 4; n++) begin
      c = n % 2;
      channel_write(c, OFS_COMP + 10'd2, {16'h8000, targets[n]});
      reg_write(REG_STAGE, 32'd1 << (c * model.comparators));
      reg_write(REG_STAGE + 16'd3, 32'h0000_0001);
      reg_write(REG_TRIG_CONTROL, 32'h0000_0001);
      i2c_transfer_write(c, 7'h50 + 7'(c), 8'd0, int'(targets[n]));
      check_triggers($sformatf("comparator target %0d on channel %0d", targets[n], c));
      reg_check(channel_address(c, OFS_COMP + 10'd3), $sformatf("count after target %0d", targets[n]));
    end
    reg_check(REG_TRIG_STATUS, "after the comparator targets");
  endtask

  task automatic i2c_transfer_write(int c, logic [6:0] address, logic [7:0] pointer, int count);
    logic ack;
    bus_start(c, 1'b0);
    i2c_address(c, address, 1'b0, ack);
    i2c_write(c, pointer);
    for (int n = 0; n < count; n++) begin
      i2c_write(c, serial[c]);
      serial[c]++;
    end
    bus_stop(c);
  endtask

  task automatic i2c_transfer_read(int c, logic [6:0] address, int count);
    logic       ack;
    logic [7:0] value;
    bus_start(c, 1'b0);
    i2c_address(c, address, 1'b1, ack);
    for (int n = 0; n < count; n++)
      i2c_read(c, n < count - 1, value);
    bus_stop(c);
  endtask

  // HDR-DDR message with a parity error in one data word and a wrong CRC, then a clean read message.
  task automatic ddr_errors(int c);
    logic [15:0] data;
    logic [4:0]  crc;
    sdr_enter_hdr(c, 8'h20);
    ddr_word(c, 1'b1, {1'b0, 7'h25, 7'h30, 1'b0}, 1'b0);
    crc = 5'h1F;
    for (int w = 0; w < 3; w++) begin
      data = {serial[c], serial[c] + 8'd1};
      serial[c] = serial[c] + 8'd2;
      ddr_word(c, 1'b0, data, 1'b0, w == 1);
      crc = crc5_word(crc, data);
    end
    ddr_bits(c, {9'd0, 2'b01, 4'b1100, crc ^ 5'h04}, 11);
    emit(c, KIND_HDR_CONTROL, {2'd0, 1'b0, 1'b0, 1'b1, 3'd0, crc ^ 5'h04}, bit_edge[c], bit_pad_ns[c]);
    hdr_restart(c, 1'b0);
    ddr_message(c, 2, 7'h31, 1'b1);
    hdr_exit(c, 1'b0);
  endtask

  // LATENCY
  task automatic arm_trigger(int c, logic [31:0] pattern, logic [31:0] mask);
    channel_write(c, OFS_COMP, pattern);
    channel_write(c, OFS_COMP + 10'd1, mask);
    channel_write(c, OFS_COMP + 10'd2, 32'h8000_0001);
    reg_write(REG_STAGE, 32'h0000_0001);
    reg_write(REG_STAGE + 16'd3, 32'h0000_0001);
    reg_write(REG_TRIG_CONTROL, 32'h0000_0001);
  endtask

  localparam logic [31:0] MASK_KIND_PAYLOAD = 32'h1FFF_F000;

  task automatic run_latency();
    logic        ack;
    logic [7:0]  mosi [$];
    logic [7:0]  miso [$];
    logic [31:0] value;
    int          reply;

    // I2C, after more than 4096 idle cycles so the START needs an extension pair
    configure(0, PROTOCOL_I2C, 1'b1, 1'b1);
    channel_write(0, OFS_EMU_ADDRESS, 32'h0000_0050);
    arm_trigger(0, {3'd0, KIND_START, 13'd0, 12'd0}, MASK_KIND_PAYLOAD);
    cycles(4200);
    serial[0] = 8'h40;
    reply_worst = 0;
    i2c_transfer_write(0, 7'h50, 8'd0, 2);
    check_triggers("I2C START after an extension pair");
    reg_check(REG_TRIG_STATUS, "after the I2C trigger");

    // SPI reply on MISO, trigger on the MISO record, which is formed one cycle after the MOSI record
    configure(0, PROTOCOL_SPI, 1'b1, 1'b1);
    channel_write(0, OFS_IMAGE + 10'd5, 32'hA55A_F00F);
    arm_trigger(0, {3'd0, KIND_DATA, 13'h05A5, 12'd0}, MASK_KIND_PAYLOAD);
    mosi = '{8'd5, 8'h00, 8'h00, 8'h00};
    spi_channel_frame(0, mosi, miso);
    check_triggers("SPI MISO record");

    // I3C: SETDASA, GETMXDS
    bus_idle(0);
    configure(0, PROTOCOL_I3C, 1'b1, 1'b1);
    channel_write(0, OFS_EMU_ADDRESS, 32'h0000_1200);
    channel_write(0, OFS_EMU_MXDS, 32'h0038_0000);
    i3c_setdasa(0, 7'h12, 7'h13);
    i3c_get(0, 8'h94, 7'h13);

    // HDR-DDR word, trigger on its second half
    serial[0] = 8'h60;
    arm_trigger(0, {3'd0, KIND_HDR_LOW, 5'd0, 8'h63, 12'd0}, 32'h1E0F_F000);
    ddr_session(0, 1, 3);
    check_triggers("HDR-DDR second half");
    reg_check(REG_TRIG_STATUS, "after the HDR trigger");

    $display("FIGURE reply_cycles %0d", reply_worst);
    $display("FIGURE trigger_cycles %0d", trigger_cycles_worst);
    check(reply_worst > 0, "no emulator reply measured");
    check(reply_worst <= 7, $sformatf("reply loop %0d cycles, limit 7", reply_worst));
  endtask

  // MBIST
  task automatic mbist_wait(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_read(REG_MBIST_STATUS, status);
      polls++;
    end while (status[0] && polls < 60);
    check(!status[0], "MBIST still busy after 60 polls");
  endtask

  // One run, and an image read of partition 2 issued lead cycles after the start was issued. The
  // read fails or returns the word that a read after the run returns.
  task automatic race_read(longint lead, output bit failed);
    logic [31:0] status;
    logic [31:0] early;
    logic [31:0] late;
    longint      start_edge;
    reg_write(REG_CONTROL, 32'h4);
    start_edge = spi_issue_edge;
    model.reset_channels();
    wait (edge_count >= start_edge + lead - longint'(1175.0 / period_ns));
    @(negedge core_clk);
    reg_read(channel_address(4, OFS_IMAGE + 10'd1), early, 2'd2);
    mbist_wait(status);
    reg_read(channel_address(4, OFS_IMAGE + 10'd1), late);
    check(early == 32'hFFFF_FFFF || early == late,
          $sformatf("image read %0d cycles after an MBIST start returns %08h, the word is %08h", lead, early, late));
    failed = early == 32'hFFFF_FFFF;
  endtask

  // Reads that reach the register master in the cycles around the end of a run. The end is found
  // by bisection from the run's length, then the first reads after it are checked one cycle apart.
  task automatic race_reads_at_run_end(logic [31:0] run_cycles);
    longint low;
    longint high;
    longint middle;
    bit     failed;
    low = longint'(run_cycles) - 100;
    high = longint'(run_cycles) + 2000;
    race_read(low, failed);
    check(failed, "image read during an MBIST run did not fail");
    race_read(high, failed);
    check(!failed, "image read long after an MBIST run failed");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      race_read(middle, failed);
      if (failed)
        low = middle;
      else
        high = middle;
    end
    for (longint lead = high + 1; lead <= high + 4; lead++)
      race_read(lead, failed);
  endtask

  task automatic run_mbist();
    logic [31:0] status;
    logic [31:0] value;
    logic [63:0] bits;
    longint      write_edge;
    longint      idle_delay;
    longint      run_delay;
    logic [31:0] run_cycles;
    int          march_words[2] = '{0, 255};

    for (int c = 0; c < 4; c++)
      configure(c, PROTOCOL_I3C, 1'b1, 1'b0);
    for (int c = 0; c < 4; c++)
      serial[c] = 8'(c * 64);
    for (int c = 0; c < 4; c++)
      fork
        automatic int channel = c;
        begin
          active_channels++;
          ddr_session(channel, 6, 8);
          active_channels--;
        end
      join_none

    // start in mid-traffic; everything formed from here on may be lost
    cycles(1500);
    board.lossy = 1'b1;
    reg_write(REG_CONTROL, 32'h4);
    model.reset_channels();
    cycles(40);
    for (int c = 0; c < 8; c++)
      board.restart(c);
    board.lossy = 1'b0;
    upload_forbid = 1'b1;

    // a partition access fails during the run, a top access does not
    spi_frame(1'b1, 16'h1800, 32'd0, bits);
    check_status(bits[63:56], "read during MBIST");
    issued(2'd1);
    reg_read(REG_ID, value);
    check(value == 32'hE1BE_0001, "ID read during MBIST");
    mbist_wait(status);
    upload_forbid = 1'b0;
    wait_channels();
    check(status[1] && !status[2], $sformatf("MBIST_STATUS %08h after the run", status));
    reg_read(REG_MBIST_FAIL, value);
    check(value == 32'd0, $sformatf("MBIST_FAIL %08h", value));
    reg_read(REG_MBIST_CYCLES, value);
    run_cycles = value;
    $display("FIGURE mbist_cycles %0d", value);
    check(value > 10000 && value < 40000, $sformatf("MBIST_CYCLES %0d", value));
    check(uploads_forbidden == 0, $sformatf("%0d records uploaded during the MBIST run", uploads_forbidden));

    // channel registers are back at reset, the trigger registers are not
    for (int c = 0; c < 4; c++)
      reg_check(channel_address(c, OFS_CONFIG), "after MBIST");

    // images hold the checkerboard base word that the last March write left
    for (int c = 0; c < 8; c++)
      foreach (march_words[i]) begin
        reg_read(channel_address(c, OFS_IMAGE + 10'(march_words[i])), value);
        check(value == (march_words[i][0] ? 32'hAAAA_AAAA : 32'h5555_5555),
              $sformatf("channel %0d image word %0d reads %08h after MBIST", c, march_words[i], value));
      end

    // traffic resumes
    for (int c = 0; c < 4; c++)
      configure(c, PROTOCOL_I3C, 1'b1, 1'b0);
    for (int c = 0; c < 4; c++)
      fork
        automatic int channel = c;
        begin
          active_channels++;
          cycles(channel * 5);
          ddr_session(channel, 2, 4);
          active_channels--;
        end
      join_none
    wait_channels();
    wait_uploads(20000);

    // Image reads of partition 2 that reach the register master in the cycles around the end of a
    // run. Each one fails or returns the word that a read after the run returns.
    race_reads_at_run_end(run_cycles);

    // A software reset in mid-run ends the run before the reset acts and discards its result. The
    // timestamp origin, against that of a reset with no run, shows the wind-down of 9 to 11 cycles.
    soft_reset(write_edge);
    reg_read(REG_TIME_LOW, value);
    idle_delay = spi_issue_edge - longint'(value) - write_edge;
    reg_write(REG_CONTROL, 32'h4);
    cycles(3000);
    soft_reset(write_edge);
    reg_read(REG_TIME_LOW, value);
    run_delay = spi_issue_edge - longint'(value) - write_edge;
    check(run_delay - idle_delay >= 8 && run_delay - idle_delay <= 12,
          $sformatf("software reset during MBIST began %0d cycles later than one with no run, the wind-down takes 9 to 11",
                    run_delay - idle_delay));
    mbist_wait(status);
    check(status == 32'd0, $sformatf("MBIST_STATUS %08h after a run ended by a software reset", status));
    reg_read(REG_MBIST_FAIL, value);
    check(value == 32'd0, $sformatf("MBIST_FAIL %08h after a run ended by a software reset", value));
    reg_read(REG_MBIST_CYCLES, value);
    check(value == 32'd0, $sformatf("MBIST_CYCLES %0d after a run ended by a software reset", value));

    // a start written together with the reset is ignored
    reg_write(REG_CONTROL, 32'h5);
    write_edge = spi_last_edge;
    soft_reset_expected(write_edge);
    reg_read(REG_MBIST_STATUS, status);
    check(status == 32'd0, $sformatf("MBIST_STATUS %08h after a start written with the reset", status));
    reg_write(REG_STAGE + 16'd3, 32'h0505_0505);
    reg_check(REG_STAGE + 16'd3, "after the software reset with an MBIST start");
  endtask

  // RESETS
  // rst_n pulse of the given length, placed between core_clk edges.
  task automatic pulse_rst_n(real length_ns);
    rst_n = 1'b0;
    upload_first = 1'b0;
    for (int c = 0; c < 8; c++)
      board.restart(c);
    model.reset_all();
    #(length_ns / 2.0);
    check(upload_clk === 1'b0 && upload_valid === 1'b0 && trig_out === 1'b0 && chan_io === 32'hFFFF_FFFF
          || drive_enable != '0, "outputs not at their reset levels while rst_n is low");
    #(length_ns / 2.0);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    model.origin = release_edge + RESET_DEPTH;
    model.origin_pending = 1'b0;
    spi_failed_expected = 2'd0;
    spi_failed_before = 2'd0;
    #1.0;
  endtask

  // First frame after rst_n, a read and then a write, every MISO bit checked.
  task automatic first_frames(string where);
    logic [63:0] bits;
    logic [31:0] value;
    spi_frame(1'b1, REG_ID, 32'd0, bits);
    check(bits[63:60] == STATUS_AFTER_RST_N[7:4] && bits[58:0] == {3'b000, 24'd0, 32'hE1BE_0001},
          $sformatf("%s: first read frame MISO %016h", where, bits));
    issued(2'd0);
    spi_frame(1'b0, REG_STAGE + 16'd31, 32'h5A5A_0F0F, bits);
    check(bits[63:56] == 8'hA0 && bits[55:0] == '0, $sformatf("%s: first write frame MISO %016h", where, bits));
    issued(2'd0);
    model.write(REG_STAGE + 16'd31, 32'h5A5A_0F0F);
    reg_check(REG_STAGE + 16'd31, where);
  endtask

  // Registers written with distinct values, then read back, to catch phantom or lost writes.
  task automatic register_sweep(int round);
    logic [15:0] address [6];
    address[0] = REG_STAGE + 16'd3;
    address[1] = REG_STAGE + 16'd7;
    address[2] = REG_STAGE + 16'd11;
    address[3] = channel_address(1, OFS_EMU_PID_LOW);
    address[4] = channel_address(6, OFS_EMU_MXDS);
    address[5] = channel_address(3, OFS_COMP + 10'd1);
    foreach (address[n])
      reg_write(address[n], 32'hC0DE_0000 ^ (32'(round) << 8) ^ 32'(n));
    foreach (address[n])
      reg_check(address[n], $sformatf("register sweep %0d", round));
    reg_check(REG_CONTROL, "register sweep");
  endtask

  // Records around the reset may be lost; the scoreboard starts afresh 40 cycles after the write.
  task automatic soft_reset(output longint write_edge);
    board.lossy = 1'b1;
    reg_write(REG_CONTROL, 32'h1);
    write_edge = spi_last_edge;
    model.reset_all();
    model.origin_pending = 1'b1;
    model.origin_low = write_edge + 16;
    model.origin_high = write_edge + 48;
    fork
      begin
        cycles(40);
        for (int c = 0; c < 8; c++)
          board.restart(c);
        board.lossy = 1'b0;
      end
    join_none
  endtask

  // TIME_LOW after a software reset must count from that one reset.
  task automatic check_time_after(longint write_edge, string where);
    logic [31:0] value;
    longint      issue_edge;
    reg_read(REG_TIME_LOW, value);
    issue_edge = spi_issue_edge;
    check(longint'(value) >= issue_edge - (write_edge + 48) && longint'(value) <= issue_edge + 12 - (write_edge + 16),
          $sformatf("%s: TIME_LOW %0d, a single reset after cycle %0d gives %0d to %0d", where, value, write_edge,
                    issue_edge - (write_edge + 48), issue_edge + 12 - (write_edge + 16)));
  endtask

  task automatic traffic_start(int first, int last);
    for (int c = first; c <= last; c++)
      fork
        automatic int channel = c;
        begin
          active_channels++;
          ddr_session(channel, 3, 6);
          active_channels--;
        end
      join_none
  endtask

  // CORE CLOCK RATIO
  // At 8 ns every access is acknowledged long before the next frame can issue one. The handshake
  // cases slow core_clk instead, and the upload_clk period check restarts at each change.
  localparam real SLOW_CORE_NS = 4000.0;

  task automatic set_core_period(real period);
    @(negedge core_clk);
    period_ns = period;
    // The clock generator may still be in a wait of the old period: the next frame must not
    // start before the core has seen an edge at the new rate.
    @(posedge core_clk);
    upload_last_rise = 0;
  endtask

  task automatic soft_reset_expected(longint write_edge);
    model.reset_all();
    model.origin_pending = 1'b1;
    model.origin_low = write_edge + 16;
    model.origin_high = write_edge + 48;
    for (int c = 0; c < 8; c++)
      board.restart(c);
  endtask

  // REFUSED AND LATE ACCESSES
  task automatic refused_accesses();
    logic [63:0] bits;
    logic [31:0] value;

    reg_write(REG_STAGE + 16'd23, 32'h0000_2323);
    set_core_period(SLOW_CORE_NS);

    // accepted write, then a write and a read that complete while it is still outstanding
    spi_frame(1'b0, REG_STAGE + 16'd19, 32'h0000_1919, bits);
    check_status_byte(bits[63:56], STATUS_DONE, "first write on the slow core");
    model.write(REG_STAGE + 16'd19, 32'h0000_1919);
    spi_frame(1'b0, REG_STAGE + 16'd23, 32'h0000_DEAD, bits);
    check_status_byte(bits[63:56], STATUS_BUSY, "write behind an outstanding write");
    spi_frame(1'b1, REG_ID, 32'd0, bits);
    check_status_byte(bits[63:56], STATUS_FAILED, "read after a refused write");
    check(bits[31:0] == 32'hFFFF_FFFF, $sformatf("refused read returns %08h", bits[31:0]));

    // The first write is acknowledged while no frame runs. Its acknowledge is taken in at the start of
    // the next frame and must leave the refusal in the status byte.
    cycles(8);
    spi_frame(1'b1, REG_ID, 32'd0, bits);
    check_status_byte(bits[63:56], STATUS_FAILED, "late acknowledge of the first write");
    check(bits[31:0] == 32'hFFFF_FFFF, $sformatf("read with no acknowledge by edge 32 returns %08h", bits[31:0]));

    // the late read stays failed after its own acknowledge
    cycles(8);
    set_core_period(8.0);
    spi_frame(1'b1, REG_ID, 32'd0, bits);
    check_status_byte(bits[63:56], STATUS_FAILED, "late read after its acknowledge");
    check(bits[31:0] == 32'hE1BE_0001, $sformatf("ID reads %08h after the slow accesses", bits[31:0]));
    issued(2'd0);
    issued(2'd0);
    reg_read(REG_ID, value);
    check_status_byte(last_status, STATUS_DONE, "read after the late read");
    reg_check(REG_STAGE + 16'd19, "write acknowledged late");
    reg_check(REG_STAGE + 16'd23, "refused write");
  endtask

  // An access completed at every point from just after the reset write until long after it. Whether it
  // is refused, refused for the reset, or issued and cut by the reset, it fails and never runs.
  task automatic access_across_reset();
    logic [63:0] bits;
    logic [7:0]  status;
    longint      write_edge;
    int          seen_done = 0;

    for (int step = 0; step < 48; step++) begin
      set_core_period(SLOW_CORE_NS);
      spi_frame(1'b0, REG_CONTROL, 32'h1, bits);
      check_status_byte(bits[63:56], STATUS_DONE, $sformatf("reset write, step %0d", step));
      write_edge = spi_last_edge;
      #(real'(step) * 400.0);
      spi_frame(1'b0, REG_STAGE + 16'd27, 32'h2727_0000 + 32'(step), bits);
      status = bits[63:56];
      check(status[7:6] == 2'b10 && status[2:0] == 3'd0 && !(status[5] && status[4]),
            $sformatf("write after the reset write, step %0d: status byte %02h", step, status));
      if (status[5] && !status[3])
        seen_done++;
      cycles(32);
      set_core_period(8.0);
      soft_reset_expected(write_edge);
      spi_frame(1'b1, REG_STAGE + 16'd27, 32'd0, bits);
      check_status_byte(bits[63:56], STATUS_FAILED, $sformatf("write around the software reset, step %0d", step));
      check(bits[31:0] == 32'd0, $sformatf("write around the software reset ran, step %0d: %08h", step, bits[31:0]));
      issued(2'd0);
      issued(2'd0);
    end
    // The reset acknowledge and the core-in-reset flag cross into spi_clk at the same edge in a
    // simulation, so this window opens only in silicon; the handshake model covers it.
    $display("accesses issued after the reset write was seen done: %0d of 48", seen_done);
    reg_check(REG_STAGE + 16'd27, "after the steps around the software reset");
  endtask

  // rst_n while a write waits on the slow core: it is lost and never runs afterwards
  task automatic access_lost_at_rst_n();
    logic [63:0] bits;
    set_core_period(SLOW_CORE_NS);
    spi_frame(1'b0, REG_STAGE + 16'd27, 32'h2727_FFFF, bits);
    check_status_byte(bits[63:56], STATUS_DONE, "write before rst_n on the slow core");
    pulse_rst_n(20.0);
    set_core_period(8.0);
    cycles(2);
    first_frames("rst_n with a write pending");
    reg_check(REG_STAGE + 16'd27, "write pending at rst_n");
  endtask

  // RESETS DURING AN UPLOAD
  // A software reset or MBIST start lands in each cycle of the four-cycle record while the backlog
  // drains. The uploaded stream must stay an exact prefix of each channel, so a cut or false record fails.

  // The second beat stays on the pins for two cycles. The reset asserts two edges after it has gone
  // and holds the core for 16 cycles, so the timestamp restarts 20 edges after the beat at the earliest.
  localparam int BEAT_TO_ORIGIN = 20;

  task automatic reset_in_record(logic [31:0] control, int offset);
    logic [31:0] status;
    longint      write_edge;
    longint      beat_edge;
    configure(0, PROTOCOL_I2C, 1'b0, 1'b0);
    configure(1, PROTOCOL_I2C, 1'b0, 1'b0);
    reg_write(REG_CONTROL, 32'h2);
    fork
      start_stop_burst(0, 120);
      start_stop_burst(1, 120);
    join
    cycles(20);
    reg_write(REG_CONTROL, 32'h0);
    #(real'(offset) * period_ns / 2.0);
    reg_write(REG_CONTROL, control);
    write_edge = spi_last_edge;
    cycles(40);
    if (control[0]) begin
      beat_edge = second_beat_edge;
      soft_reset_expected(write_edge);

      // One record after the reset gives the exact timestamp origin.
      configure(0, PROTOCOL_I2C, 1'b0, 1'b0);
      start_stop_burst(0, 1);
      wait_uploads(2000);
      check(!model.origin_pending && model.origin >= beat_edge + BEAT_TO_ORIGIN,
            $sformatf("software reset at offset %0d: timestamp origin %0d edges after the last second beat, at least %0d",
                      offset, model.origin - beat_edge, BEAT_TO_ORIGIN));
    end else begin
      model.reset_channels();
      for (int c = 0; c < 8; c++)
        board.restart(c);
      upload_forbid = 1'b1;
      mbist_wait(status);
      upload_forbid = 1'b0;
      check(status[1] && !status[2], $sformatf("MBIST_STATUS %08h after a start during an upload", status));
    end
    check(uploads_forbidden == 0, $sformatf("%0d records uploaded during MBIST", uploads_forbidden));
  endtask

  task automatic run_resets();
    logic [63:0] bits;
    logic [31:0] value;
    longint      write_edge;

    // first frames after the power-on reset, in the first cycle after it
    first_frames("power-on");

    // rst_n alone in mid-traffic, at its minimum length, then an access at once
    for (int c = 0; c < 4; c++)
      configure(c, PROTOCOL_I3C, 1'b1, 1'b0);
    register_sweep(1);
    traffic_start(0, 3);
    cycles(900);
    pulse_rst_n(20.0);
    first_frames("rst_n in mid-traffic");
    wait_channels();
    reg_check(channel_address(0, OFS_CONFIG), "after rst_n");
    reg_check(REG_STAGE + 16'd3, "after rst_n");

    // spi_cs_n alone in mid-traffic: frames cut before and after the point of issue
    for (int c = 0; c < 4; c++)
      configure(c, PROTOCOL_I3C, 1'b1, 1'b0);
    traffic_start(0, 3);
    reg_write(REG_STAGE + 16'd11, 32'h1111_2222);
    spi_frame(1'b0, REG_STAGE + 16'd11, 32'h3333_4444, bits, 55);
    check_status(bits[63:56], "write cut at edge 55");
    spi_frame(1'b1, REG_TIME_LOW, 32'd0, bits, 24);
    check_status(bits[63:56], "read cut at edge 24");
    issued(2'd0);
    spi_frame(1'b0, REG_STAGE + 16'd11, 32'h5555_6666, bits, 56);
    check_status(bits[63:56], "write of exactly 56 edges");
    issued(2'd0);
    model.write(REG_STAGE + 16'd11, 32'h5555_6666);
    reg_check(REG_STAGE + 16'd11, "after cut frames");
    wait_channels();
    wait_uploads(20000);

    // software reset alone in mid-traffic, after an even and an odd number of accesses
    traffic_start(0, 3);
    cycles(700);
    soft_reset(write_edge);
    reg_check(REG_STAGE + 16'd11, "access right after the software reset");
    check_time_after(write_edge, "even");
    wait_channels();
    for (int c = 0; c < 2; c++)
      configure(c, PROTOCOL_I3C, 1'b1, 1'b0);
    traffic_start(0, 1);
    wait_channels();
    wait_uploads(20000);
    reg_read(REG_ID, value);
    soft_reset(write_edge);
    check_time_after(write_edge, "odd");
    check_time_after(write_edge, "odd, again");

    // software reset at every quarter-cycle phase of the SPI clock against core_clk: it acts once,
    // holds the core while the next frame starts, and the access after it works
    for (int phase = 0; phase < 8; phase++) begin
      #(real'(phase) * period_ns / 4.0);
      soft_reset(write_edge);
      check_time_after(write_edge, $sformatf("phase %0d", phase));
      check(last_status[3], $sformatf("phase %0d: status byte %02h does not show the core in reset", phase, last_status));
      reg_write(REG_STAGE + 16'd7, 32'hABC0_0000 + 32'(phase));
      reg_check(REG_STAGE + 16'd7, $sformatf("phase %0d", phase));
    end

    // rst_n low from rising edge 20 of a read to after the frame: the read is never issued
    fork
      spi_frame(1'b1, REG_TIME_LOW, 32'd0, bits);
      begin
        wait (spi_edges == 20);
        rst_n = 1'b0;
        wait (spi_cs_n);
        pulse_rst_n(20.0);
      end
    join
    first_frames("rst_n during a read");

    // rst_n in each cycle of the handshake after a write, at its minimum length and rising after CS
    for (int offset = 0; offset < 10; offset++) begin
      fork
        spi_frame(1'b0, REG_STAGE + 16'd7, 32'h7700_0000 + 32'(offset), bits);
        begin
          @(spi_issue);
          #(real'(offset) * period_ns);
          pulse_rst_n(real'(offset) * period_ns > 6.0 ? 20.0 : 26.0 - real'(offset) * period_ns + 20.0);
        end
      join
      cycles(1);
      first_frames($sformatf("rst_n at offset %0d", offset));
      reg_check(REG_STAGE + 16'd7, "phantom write after rst_n");
    end

    // resets together: software reset, then rst_n inside its hold, both at their minimum lengths
    register_sweep(2);
    soft_reset(write_edge);
    #(30.0);
    pulse_rst_n(20.0);
    first_frames("software reset and rst_n together");

    // rst_n during an MBIST run discards it
    reg_write(REG_CONTROL, 32'h4);
    cycles(2000);
    pulse_rst_n(20.0);
    first_frames("rst_n during MBIST");
    reg_read(REG_MBIST_STATUS, value);
    check(value == 32'd0, $sformatf("MBIST_STATUS %08h after an aborted run", value));

    // software reset and MBIST start in each half cycle of an upload record
    for (int offset = 0; offset < 8; offset++)
      reset_in_record(32'h1, offset);
    for (int offset = 0; offset < 8; offset++)
      reset_in_record(32'h4, offset);

    // handshake cases on a slow core, rst_n last
    access_across_reset();
    refused_accesses();
    access_lost_at_rst_n();

    // traffic still works after all of it
    for (int c = 0; c < 2; c++)
      configure(c, PROTOCOL_I3C, 1'b1, 1'b0);
    traffic_start(0, 1);
    wait_channels();
    wait_uploads(20000);
    register_sweep(3);
    check(miso_z_errors == 0, $sformatf("spi_miso driven while spi_cs_n was high (%0d frames)", miso_z_errors));
  endtask

  // BACKLOG
  // I2C START and STOP pairs at FILTER 1, one record every two cycles, with the upload held.
  // A one-cycle low writes the ring in two of every three cycles, so pops issued four cycles apart
  // wait for the ring by different amounts.
  task automatic start_stop_burst(int c, int pairs, int low_cycles = 2);
    drive(c, 0, 1'b1);
    drive(c, 1, 1'b1);
    cycles(4);
    for (int n = 0; n < pairs; n++) begin
      drive(c, 1, 1'b0);
      emit(c, KIND_START, 13'd0, last_sample(c), $realtime);
      cycles(low_cycles);
      drive(c, 1, 1'b1);
      emit(c, KIND_STOP, 13'd0, last_sample(c), $realtime);
      cycles(2);
    end
    release_pad(c, 0);
    release_pad(c, 1);
  endtask

  // START and STOP pairs in runs, each run followed by a gap, until the length in cycles has passed.
  task automatic paced_burst(int c, int length, int pairs, int low_cycles, int high_cycles, int gap);
    longint stop_edge;
    drive(c, 0, 1'b1);
    drive(c, 1, 1'b1);
    cycles(4);
    stop_edge = edge_count + length;
    while (edge_count < stop_edge) begin
      for (int n = 0; n < pairs; n++) begin
        drive(c, 1, 1'b0);
        emit(c, KIND_START, 13'd0, last_sample(c), $realtime);
        cycles(low_cycles);
        drive(c, 1, 1'b1);
        emit(c, KIND_STOP, 13'd0, last_sample(c), $realtime);
        cycles(high_cycles);
      end
      cycles(gap);
    end
    release_pad(c, 0);
    release_pad(c, 1);
  endtask

  task automatic run_backlog();
    int          held_from;
    logic [31:0] value;
    int          expected_drops;

    configure(0, PROTOCOL_I2C, 1'b0, 1'b0);
    channel_write(0, OFS_COMP, {3'd0, KIND_START, 13'd0, 12'd0});
    channel_write(0, OFS_COMP + 10'd1, 32'h1C00_0000);
    channel_write(0, OFS_COMP + 10'd2, 32'h8000_0000);
    reg_write(REG_STAGE, 32'h0000_0001);
    reg_write(REG_STAGE + 16'd3, 32'h0000_0001);
    reg_write(REG_CONTROL, 32'h2);
    held_from = upload_records;

    // fill the staging buffers and the ring, then keep dropping
    start_stop_burst(0, 1200);

    // after 4096 quiet cycles the mark needs its own pair, which the reserve holds
    cycles(4200);
    reg_write(REG_TRIG_CONTROL, 32'h0000_0001);
    start_stop_burst(0, 1);
    check_triggers("trigger into a full ring");

    // saturate the occurrence counter; hits go on after saturation
    start_stop_burst(0, 31700);
    channel_read(0, OFS_COMP + 10'd3, value);
    check(value == 32'h0000_FFFF, $sformatf("COMP_COUNT %08h after %0d matches", value, model.channel[0].formed));
    reg_write(REG_TRIG_CONTROL, 32'h0000_0001);
    marks_enabled = 1'b0;
    start_stop_burst(0, 1);
    check_triggers("trigger after saturation, mark dropped");
    marks_enabled = 1'b1;
    reg_check(channel_address(0, OFS_COMP + 10'd3), "saturated counter");

    // release and drain
    check(upload_records - held_from <= 1, $sformatf("%0d records uploaded while the upload was held",
                                                     upload_records - held_from));
    record_times.delete();
    reg_write(REG_CONTROL, 32'h0);
    wait_uploads(40000);
    report_upload_rate("one channel");
    check(board.overflows[0] >= 1, "no overflow record");
    check(board.marks_received[0] == 1, $sformatf("%0d trigger marks on channel 0", board.marks_received[0]));
    expected_drops = model.channel[0].formed - board.matched[0] + 1;
    channel_read(0, OFS_RING_STATUS, value);
    check(value[31:16] == 16'(expected_drops > 65535 ? 65535 : expected_drops),
          $sformatf("RING_STATUS %08h, %0d records and marks dropped", value, expected_drops));

    // one partition: both channels of partition 0 behind the hold
    configure(1, PROTOCOL_I2C, 1'b0, 1'b0);
    reg_write(REG_CONTROL, 32'h2);
    held_from = upload_records;
    fork
      start_stop_burst(0, 200);
      start_stop_burst(1, 200);
    join
    cycles(50);
    check(upload_records == held_from, $sformatf("%0d records uploaded while the upload was held",
                                                 upload_records - held_from));
    record_times.delete();
    reg_write(REG_CONTROL, 32'h0);
    wait_uploads(40000);
    report_upload_rate("one partition");

    // every partition: the staging buffer fills at the full pop rate, so the merge orders answers
    // from four partitions at once
    for (int c = 2; c < channel_count; c++)
      configure(c, PROTOCOL_I2C, 1'b0, 1'b0);
    reg_write(REG_CONTROL, 32'h2);
    held_from = upload_records;
    for (int c = 0; c < channel_count; c++)
      fork
        automatic int channel = c;
        begin
          active_channels++;
          cycles(channel);
          start_stop_burst(channel, 150, 1);
          active_channels--;
        end
      join_none
    wait_channels();
    cycles(50);
    check(upload_records == held_from, $sformatf("%0d records uploaded while the upload was held",
                                                 upload_records - held_from));
    record_times.delete();
    reg_write(REG_CONTROL, 32'h0);
    wait_uploads(40000);
    report_upload_rate("all partitions");

    // bunched ring writes while the staging buffer fills
    // Pops run at the full rate only while the staging buffer has room, so each round starts
    // empty and the upload stays on. Odd channels write runs of twelve records, one per cycle,
    // and their pops wait for the gap. Even channels write a single record every 24 cycles, and
    // the arbiter takes the even channel of a partition first whenever it holds one. Its prompt
    // answer then follows a delayed odd one in the next cycle, while the merge queue of that
    // partition still holds a record and another partition may win the merge.
    for (int round = 0; round < 12; round++) begin
      for (int c = 0; c < channel_count; c++)
        fork
          automatic int channel = c;
          begin
            active_channels++;
            cycles(channel + round);
            if (channel % 2 == 0)
              paced_burst(channel, 150, 1, 12, 12, (channel / 2 + round) % 3);
            else
              paced_burst(channel, 150, 6, 1, 1, 1 + (channel / 2 + round) % 3);
            active_channels--;
          end
        join_none
      wait_channels();
      wait_uploads(20000);
    end
  endtask

  // ADDRESS TRACKER
  // Bench targets only: seven from one ENTDAA, so the table fills past its fifth entry, one renamed,
  // its old address given again to a new target, SETDASA to a new address and to one that entry 0
  // holds already, then seven more targets to fill the table. Last, SETNEWDA moves every entry in
  // turn to an address that no entry holds, so a rename is seen at each entry.
  function automatic logic [6:0] unused_address(int c);
    for (int a = 1; a < 7'h7E; a++) begin
      bit taken;
      taken = 1'b0;
      for (int e = 0; e < 16; e++)
        if (model.channel[c].track_valid[e] && model.channel[c].track_address[e] == 7'(a))
          taken = 1'b1;
      if (!taken)
        return 7'(a);
    end
    return 7'h7D;
  endfunction

  task automatic tracker_steps(int c);
    logic [6:0] base;
    base = 7'h08 + 7'(3 * c);
    i3c_entdaa(c, 7'h00, 7, {40'h0455_0000_00 + 40'(c), 8'h10, 8'h27, 8'h31}, base);
    i3c_setnewda(c, base + 7'd2, base + 7'h40);
    i3c_entdaa(c, 7'h00, 1, {40'h0A66_0000_00 + 40'(c), 8'h20, 8'h46, 8'h62}, base + 7'd2);
    i3c_setdasa(c, 7'h3A, base + 7'h48, 1'b1);
    i3c_setdasa(c, 7'h3B, base, 1'b1);
    i3c_entdaa(c, 7'h00, 7, {40'h0C77_0000_00 + 40'(c), 8'h30, 8'h55, 8'h73}, base + 7'h28);
    for (int e = 0; e < 16; e++)
      i3c_setnewda(c, model.channel[c].track_address[e], unused_address(c));
  endtask

  task automatic run_tracker();
    for (int c = 0; c < channel_count; c++)
      configure(c, PROTOCOL_I3C, 1'(c % 2), 1'b0);
    for (int c = 0; c < channel_count; c++)
      fork
        automatic int channel = c;
        begin
          active_channels++;
          cycles(channel * 5);
          tracker_steps(channel);
          active_channels--;
        end
      join_none
    wait_channels();
    wait_uploads(20000);
    for (int c = 0; c < channel_count; c++)
      for (int e = 0; e < 16; e++)
        for (int k = 0; k < 3; k++)
          reg_check(channel_address(c, OFS_TRACK + 10'(4 * e + k)), $sformatf("channel %0d tracker", c));
  endtask

  // UPLOAD RATE, STAGE SETTINGS AND SRAM RESETS

  // LINE HELPERS
  // SCL and SDA driven high, the idle level from which SDA alone makes START and STOP records.
  task automatic bus_high(int c);
    drive(c, 0, 1'b1);
    drive(c, 1, 1'b1);
  endtask

  // START or STOP at the next edge, SCL high, FILTER 1
  task automatic sda_step(int c, logic level, output longint record_edge);
    drive(c, 1, level);
    record_edge = last_sample(c);
    emit(c, level ? KIND_STOP : KIND_START, 13'd0, record_edge, $realtime);
  endtask

  // An even number of records, one every spacing cycles from the next falling core_clk edge
  task automatic sda_toggles(int c, int records, int spacing);
    longint record_edge;
    cycles(1);
    for (int n = 0; n < records; n++) begin
      sda_step(c, 1'(n % 2), record_edge);
      cycles(spacing);
    end
  endtask

  // UPLOAD RATE UNDER A BACKLOG
  // At each first beat the bench notes whether another bus record formed RATE_LEAD or more cycles
  // earlier still waits. The next first beat must then follow four cycles later. The lead is far
  // longer than any path from the ring to the pins, so no pipeline start is judged.
  localparam int RATE_LEAD = 64;

  bit          rate_watch = 1'b0;
  realtime     rate_beat_ns [$];
  longint      rate_beat_edge [$];
  bit          rate_waited [$];

  function automatic int records_waiting(longint limit, logic [15:0] high_half);
    int count;
    int c;
    count = 0;
    for (int channel = 0; channel < 8; channel++)
      foreach (model.channel[channel].queue[n])
        if (model.channel[channel].queue[n].edge_number <= limit)
          count++;

    // the record on the pins is still queued, unless the ring writer made it
    c = int'(high_half[15:13]);
    if (!(high_half[12:9] inside {KIND_TRIGGER_MARK, KIND_OVERFLOW, KIND_TIME_LOW, KIND_TIME_HIGH})
        && model.channel[c].queue.size() > 0 && model.channel[c].queue[0].edge_number <= limit)
      count--;
    return count;
  endfunction

  always @(posedge upload_clk)
    if (rst_n && started && rate_watch && upload_valid === 1'b1) begin
      rate_beat_ns.push_back($realtime);
      rate_beat_edge.push_back(edge_count);
      rate_waited.push_back(records_waiting(edge_count - RATE_LEAD, upload_data) > 0);
    end

  task automatic judge_upload_rate(string label, longint quiet_edge);
    int    gaps [2];
    int    long_gaps [2];
    int    total [2];
    int    gap;
    int    phase;
    real   mean;
    string phase_name [2];
    phase_name = '{"rings written", "bus quiet"};
    gaps = '{0, 0};
    long_gaps = '{0, 0};
    total = '{0, 0};
    for (int i = 0; i + 1 < rate_beat_ns.size(); i++)
      if (rate_waited[i]) begin
        phase = rate_beat_edge[i] >= quiet_edge ? 1 : 0;
        gap = int'((rate_beat_ns[i + 1] - rate_beat_ns[i]) / period_ns);
        gaps[phase]++;
        total[phase] += gap;
        if (gap > 4)
          long_gaps[phase]++;
      end

    for (int p = 0; p < 2; p++) begin
      mean = gaps[p] > 0 ? real'(total[p]) / real'(gaps[p]) : 0.0;
      $display("upload, %s, %s: %0.2f cycles per record over %0d records, %0d gaps over four cycles",
               label, phase_name[p], mean, gaps[p], long_gaps[p]);
      check(gaps[p] >= 100, $sformatf("upload, %s, %s: only %0d gaps measured while records waited", label,
                                      phase_name[p], gaps[p]));
      check(long_gaps[p] == 0,
            $sformatf("upload, %s, %s: %0.2f cycles per record, %0d of %0d gaps over four cycles; while records wait the port must send one record every four core cycles",
                      label, phase_name[p], mean, long_gaps[p], gaps[p]));
    end
    rate_beat_ns.delete();
    rate_beat_edge.delete();
    rate_waited.delete();
  endtask

  // The records of a round fall early in one 4096-cycle epoch, so none needs an extension pair
  // except the first of each ring. A pair writes the ring in three cycles in a row.
  task automatic backlog_round(string label, int first, int second, int first_spacing, int second_spacing,
                               int records);
    longint quiet_edge;
    bus_high(first);
    bus_high(second);
    while (model.stamp(edge_count) % 4096 != 16)
      cycles(1);
    rate_watch = 1'b1;
    fork
      sda_toggles(first, records, first_spacing);
      if (second != first) begin
        cycles(1);
        sda_toggles(second, records, second_spacing);
      end
    join
    quiet_edge = edge_count + 8;
    wait_uploads(20000);
    rate_watch = 1'b0;
    judge_upload_rate(label, quiet_edge);
    release_all();
  endtask

  // Every channel in I2C with capture on and the staging buffers empty. One partition forms
  // records faster than the port takes them while the others stay idle.
  task automatic run_upload_rate();
    for (int c = 0; c < channel_count; c++)
      configure(c, PROTOCOL_I2C, 1'b0, 1'b0);
    backlog_round("channel 2, a record every 2 cycles", 2, 2, 2, 2, 600);
    backlog_round("channel 2, a record every 3 cycles", 2, 2, 3, 3, 540);
    backlog_round("channels 4 and 5, each a record every 2 cycles", 4, 5, 2, 2, 450);
    backlog_round("channels 4 and 5, a record every 3 and 2 cycles", 4, 5, 3, 2, 450);
  endtask

  // STAGE COUNT WRITTEN WHILE ARMED
  task automatic trig_status_is(logic [31:0] expected, string where);
    logic [31:0] value;
    reg_read(REG_TRIG_STATUS, value);
    check(value == expected, $sformatf("%s: TRIG_STATUS %02h, expected %02h", where, value, expected));
  endtask

  task automatic every_record_hits(int c);
    configure(c, PROTOCOL_I2C, 1'b0, 1'b0, 1'b0);
    channel_write(c, OFS_COMP + 10'd1, 32'd0);
    channel_write(c, OFS_COMP + 10'd2, 32'h8000_0000);
  endtask

  // Stage 0 is the last stage and counts the records of channel 1, each of which is a hit.
  task automatic run_stage_count();
    every_record_hits(1);
    bus_high(1);
    reg_write(REG_STAGE, 32'd1 << model.comparators);

    // raised from 4 to 8 after two occurrences
    reg_write(REG_STAGE + 16'd3, 32'd4);
    reg_write(REG_TRIG_CONTROL, 32'h0000_0001);
    sda_toggles(1, 2, 2);
    cycles(100);
    reg_write(REG_STAGE + 16'd3, 32'd8);
    cycles(100);
    sda_toggles(1, 2, 2);
    cycles(50);
    check(trig_out === 1'b0,
          "STAGE_COUNT0 raised from 4 to 8 after two occurrences: trig_out rose on the fourth, a stage register write while armed takes effect in the next cycle");
    trig_status_is(32'h01, "STAGE_COUNT0 raised from 4 to 8 after two occurrences, four seen");
    sda_toggles(1, 4, 2);
    check_triggers("STAGE_COUNT0 raised from 4 to 8, eighth occurrence");
    trig_status_is(32'h02, "STAGE_COUNT0 raised from 4 to 8, eight occurrences seen");

    // lowered from 10 to 6 after four occurrences
    reg_write(REG_STAGE + 16'd3, 32'd10);
    reg_write(REG_TRIG_CONTROL, 32'h0000_0001);
    sda_toggles(1, 4, 2);
    cycles(100);
    reg_write(REG_STAGE + 16'd3, 32'd6);
    cycles(100);
    trig_status_is(32'h01, "STAGE_COUNT0 lowered from 10 to 6 after four occurrences");
    sda_toggles(1, 2, 2);
    cycles(50);
    check(trig_out === 1'b1,
          "STAGE_COUNT0 lowered from 10 to 6 after four occurrences: trig_out still low after the sixth, the stage must trigger when it has seen its number of occurrences");
    check_triggers("STAGE_COUNT0 lowered from 10 to 6, sixth occurrence");
    trig_status_is(32'h02, "STAGE_COUNT0 lowered from 10 to 6 after four occurrences, six seen");
    release_all();
  endtask

  // STAGE TIMEOUTS
  // Stage 0 completes on one record of channel 2. Stage 1 is the last and counts the records of
  // channel 5. Both comparators hit on every record.
  localparam int STAGE_CHANNEL_A = 2;
  localparam int STAGE_CHANNEL_B = 5;

  // Arms with STAGE_COUNT1 and enters stage 1. Returns the first cycle of stage 1.
  task automatic enter_stage_one(logic [31:0] stage_count, output longint first_cycle);
    longint start_edge;
    longint stop_edge;
    reg_write(REG_STAGE + 16'd7, stage_count);
    reg_write(REG_TRIG_CONTROL, 32'h0000_0011);
    cycles(20);
    sda_step(STAGE_CHANNEL_A, 1'b0, start_edge);
    cycles(2);
    sda_step(STAGE_CHANNEL_A, 1'b1, stop_edge);
    first_cycle = start_edge + HIT_DELAY + 1;
  endtask

  task automatic wait_edge(longint number);
    while (edge_count < number)
      cycles(1);
  endtask

  task automatic run_stage_timeout();
    longint      first_cycle;
    longint      record_edge;
    longint      spent;
    logic [31:0] value;
    string       where;

    every_record_hits(STAGE_CHANNEL_A);
    every_record_hits(STAGE_CHANNEL_B);
    bus_high(STAGE_CHANNEL_A);
    bus_high(STAGE_CHANNEL_B);
    reg_write(REG_STAGE, 32'd1 << (STAGE_CHANNEL_A * model.comparators));
    reg_write(REG_STAGE + 16'd3, 32'd1);
    reg_write(REG_STAGE + 16'd4, 32'd1 << (STAGE_CHANNEL_B * model.comparators));

    // A timeout of 1 unit written after 650 cycles in stage 1 takes effect at once, both when it
    // lowers one of 4 units and when the stage had none.
    for (int variant = 0; variant < 2; variant++) begin
      enter_stage_one(variant == 0 ? 32'h0004_0005 : 32'h0000_0005, first_cycle);
      wait_edge(first_cycle + 300);
      reg_write(REG_STAGE + 16'd7, 32'h0001_0005);
      spent = spi_issue_edge - first_cycle;
      if (variant == 0)
        where = $sformatf("timeout lowered from 4 units to 1 after %0d cycles in stage 1", spent);
      else
        where = $sformatf("timeout of 1 unit first set after %0d cycles in stage 1", spent);
      check(spent >= 576 && spent <= 766, $sformatf("%s: the write left the SPI port outside 576 to 766 cycles", where));
      reg_read(REG_TRIG_STATUS, value);
      check(value == 32'h05,
            $sformatf("%s: TRIG_STATUS %02h %0d cycles after the write, expected 05, because a stage that has not completed within its timeout returns to stage 0 and sets the timeout flag",
                      where, value, spi_issue_edge - first_cycle - spent));
      cycles(2000);
      trig_status_is(32'h05, $sformatf("%s, 2000 cycles later", where));
      check_triggers(where);
    end

    // A hit in every cycle from 140 cycles into stage 1, which needs 150 and times out after 1 unit.
    // About 110 hits come before the deadline, and the rest must find the sequencer in stage 0.
    enter_stage_one(32'h0001_0096, first_cycle);
    wait_edge(first_cycle + 140 - HIT_DELAY - 2);
    sda_toggles(STAGE_CHANNEL_B, 200, 1);
    cycles(50);
    where = "stage 1 needing 150 hits with a timeout of 1 unit, a hit in every cycle from 140 cycles into the stage";
    check(trig_out === 1'b0, $sformatf("%s: trig_out rose, hits that do not complete a stage must not hold off its timeout", where));
    trig_status_is(32'h05, $sformatf("%s, which must time out at its deadline", where));
    check_triggers(where);

    // A completing hit 256 cycles after the first cycle of the stage still counts, one a cycle later
    // finds the stage timed out.
    for (int late = 0; late < 2; late++) begin
      enter_stage_one(32'h0001_0001, first_cycle);
      wait_edge(first_cycle + 256 + late - HIT_DELAY - 1);
      sda_step(STAGE_CHANNEL_B, 1'b0, record_edge);
      cycles(2);
      sda_step(STAGE_CHANNEL_B, 1'b1, record_edge);
      cycles(30);
      where = $sformatf("completing hit %0d cycles after the first cycle of stage 1, timeout 1 unit", 256 + late);
      check_triggers(where);
      trig_status_is(late == 0 ? 32'h12 : 32'h05,
                     $sformatf("%s; a hit up to 256 cycles after the first cycle completes the stage, a later one finds it timed out",
                               where));
    end
    release_all();
  endtask

  // MARKS AROUND A RE-ARM
  // Channel 2 completes the last stage with a START about 30 cycles before the issue of a
  // TRIG_CONTROL write that re-arms, and again with a record that follows the START by the
  // spacing. Channels 3 and 6 capture an idle bus, so they get the two marks alone. In a burst
  // round each completing record is followed by 11 more in consecutive cycles, so that records
  // wait in the ring writer's queue when the mark arrives.
  localparam int REARM_CHANNEL = 2;
  localparam int REARM_LEAD = 30;                // cycles from the first record to the write's issue
  localparam int WRITE_ISSUE_HALVES = 111;       // SCLK half periods from spi_cs_n falling to rising edge 56

  localparam int REARM_BURST = 11;

  int          rearm_rings [3] = '{REARM_CHANNEL, 3, 6};
  bit          rearm_written;

  // SDA toggles in consecutive cycles from low, so an odd count leaves the bus high
  task automatic rearm_burst(int records);
    longint record_edge;
    for (int k = 1; k <= records; k++) begin
      cycles(1);
      sda_step(REARM_CHANNEL, 1'(k % 2), record_edge);
    end
  endtask

  task automatic rearm_round(int spacing, bit across_epoch, int burst = 0);
    logic [31:0] status_before [3];
    logic [31:0] status;
    int          marks_before [3];
    int          overflows_before [3];
    int          c;
    longint      first_edge;
    longint      second_edge;
    longint      lead;
    realtime     issue_ns;
    realtime     pad_ns;
    string       where;

    where = $sformatf("records %0d cycles apart around a re-arm%s%s", spacing,
                      across_epoch ? ", epoch step between the marks" : "",
                      burst > 0 ? $sformatf(", each followed by %0d in consecutive cycles", burst) : "");
    foreach (rearm_rings[i]) begin
      c = rearm_rings[i];
      channel_read(c, OFS_RING_STATUS, status_before[i]);
      marks_before[i] = board.marks_received[c];
      overflows_before[i] = board.overflows[c];
    end
    reg_write(REG_TRIG_CONTROL, 32'h0000_0001);

    // The epoch step goes half a spacing after the first record, which comes lead cycles after
    // the frame starts.
    lead = longint'(SPI_HALF_NS * WRITE_ISSUE_HALVES / period_ns) - REARM_LEAD;
    if (across_epoch)
      while ((model.stamp(edge_count) + lead + spacing / 2) % 4096 != 0)
        cycles(1);

    // re-arm under way
    rearm_written = 1'b0;
    issue_ns = $realtime + SPI_HALF_NS * WRITE_ISSUE_HALVES;
    fork
      begin
        reg_write(REG_TRIG_CONTROL, 32'h0000_0001);
        rearm_written = 1'b1;
      end
    join_none
    while ($realtime < issue_ns - REARM_LEAD * period_ns)
      cycles(1);
    sda_step(REARM_CHANNEL, 1'b0, first_edge);
    rearm_burst(burst);

    // The model takes the re-arm when the frame ends, a few cycles after the chip does, so the
    // second record reaches the model only then.
    wait_edge(first_edge + spacing - model.channel[REARM_CHANNEL].filter_length());
    drive(REARM_CHANNEL, 1, burst == 0);
    second_edge = last_sample(REARM_CHANNEL);
    pad_ns = $realtime;
    wait (rearm_written);
    emit(REARM_CHANNEL, burst == 0 ? KIND_STOP : KIND_START, 13'd0, second_edge, pad_ns);
    rearm_burst(burst);

    // bench placement
    $display("%s: first record %0d cycles before the write's issue", where, spi_issue_edge - first_edge);
    check(spi_issue_edge - first_edge >= REARM_LEAD - 3 && spi_issue_edge - first_edge <= REARM_LEAD + 3,
          $sformatf("%s: the first record came %0d cycles before the write's issue, the bench places it about %0d",
                    where, spi_issue_edge - first_edge, REARM_LEAD));
    check(second_edge + HIT_DELAY > spi_issue_edge + 7,
          $sformatf("%s: the second hit comes before the re-arm takes effect", where));
    check(!across_epoch || model.stamp(first_edge + 16) / 4096 != model.stamp(second_edge) / 4096,
          $sformatf("%s: no epoch step between the marks", where));
    check(trigger_expected.size() == 2,
          $sformatf("%s: the model expects %0d triggers, the bench two", where, trigger_expected.size()));

    // trigger output and status
    check_triggers(where);
    trig_status_is(32'h02, where);

    // rings
    wait_uploads(2000);
    foreach (rearm_rings[i]) begin
      c = rearm_rings[i];
      channel_read(c, OFS_RING_STATUS, status);
      check(board.marks_received[c] - marks_before[i] == 2 && board.mark_earliest[c].size() == 0,
            $sformatf("channel %0d, %s: %0d TRIGGER_MARK records, RING_STATUS %08h with %0d dropped before. Interface, Ring writer: on trig_mark every channel with capture enabled writes a TRIGGER_MARK record, and a mark is dropped only when it finds fewer entries free than it needs",
                      c, where, board.marks_received[c] - marks_before[i], status, status_before[i][31:16]));
      check(status[31:16] == status_before[i][31:16] && status[9:0] == 10'd0,
            $sformatf("channel %0d, %s: RING_STATUS %08h, %08h before, the ring never held more than a few entries",
                      c, where, status, status_before[i]));
      check(board.overflows[c] == overflows_before[i],
            $sformatf("channel %0d, %s: %0d OVERFLOW records", c, where, board.overflows[c] - overflows_before[i]));
      board.mark_earliest[c].delete();
    end
  endtask

  task automatic run_rearm_marks();
    int spacing [5] = '{40, 100, 170, 240, 300};

    configure(REARM_CHANNEL, PROTOCOL_I2C, 1'b0, 1'b0);
    channel_write(REARM_CHANNEL, OFS_COMP + 10'd1, 32'd0);
    channel_write(REARM_CHANNEL, OFS_COMP + 10'd2, 32'h8000_0001);
    for (int i = 1; i < 3; i++)
      configure(rearm_rings[i], PROTOCOL_I2C, 1'b0, 1'b0);
    bus_high(REARM_CHANNEL);
    reg_write(REG_STAGE, 32'd1 << (REARM_CHANNEL * model.comparators));
    reg_write(REG_STAGE + 16'd3, 32'd1);
    board.mark_order = 1'b1;

    foreach (spacing[i])
      rearm_round(spacing[i], 1'b0);
    rearm_round(100, 1'b1);
    rearm_round(240, 1'b1);
    rearm_round(40, 1'b0, REARM_BURST);
    rearm_round(170, 1'b1, REARM_BURST);
    release_all();
  endtask

  // SRAM INPUTS AT RESET
  // rst_n falls just before or after a core_clk edge at which macros take accesses. The SRAM
  // models flag any input that then changes inside its setup or hold window, and an A_BIST_EN
  // change at either of the two edges after an access was cut short.
  localparam logic [7:0] IMAGE_TARGET = 8'h2C;

  // rst_n falls offset_ns from the edge that starts cycle number, and rises 20 ns later or once
  // spi_cs_n has risen.
  task automatic rst_n_at_edge(longint number, real offset_ns, realtime cs_high_ns = 0);
    realtime fall_ns;
    real     length_ns;
    fall_ns = edge_time(number) + offset_ns;
    check(fall_ns > $realtime, $sformatf("rst_n placed %0t before the present time", $realtime - fall_ns));
    if (fall_ns > $realtime)
      #(fall_ns - $realtime);
    length_ns = cs_high_ns + 1.0 - fall_ns;
    pulse_rst_n(length_ns > 20.0 ? length_ns : 20.0);
  endtask

  function automatic string edge_side(real offset_ns);
    return offset_ns < 0.0 ? $sformatf("%0.1f ns before", -offset_ns) : $sformatf("%0.1f ns after", offset_ns);
  endfunction

  function automatic logic [31:0] image_word(int c, logic [7:0] address);
    return 32'hC300_0000 | (32'(c) << 16) | (32'(address) << 8) | 32'(address);
  endfunction

  task automatic run_sram_reset();
    real         offsets [3];
    logic [31:0] value;
    logic [31:0] written [8][$];
    logic [63:0] bits;
    logic [7:0]  address;
    realtime     cs_high_ns;
    longint      issue_edge;
    bit          found;

    // MBIST read in every cycle: 4700 cycles after the start the run is in the last element of
    // the solid background, up(r0), below address 256, so that all 18 macros read.
    offsets = '{1.5, -0.5, 0.5};
    for (int n = 0; n < 3; n++) begin
      reg_write(REG_CONTROL, 32'h4);
      model.reset_channels();
      rst_n_at_edge(spi_issue_edge + 4700, offsets[n]);
      first_frames($sformatf("rst_n %s an edge during MBIST reads", edge_side(offsets[n])));
      reg_read(REG_MBIST_STATUS, value);
      check(value == 32'd0, $sformatf("MBIST_STATUS %08h after rst_n cut the run", value));
    end

    // image words the host writes: the target and every address with part of its bits cleared
    for (int c = 0; c < channel_count; c++)
      for (int a = 0; a < 256; a++)
        if ((8'(a) & ~IMAGE_TARGET) == 8'd0) begin
          channel_write(c, OFS_IMAGE + 10'(a), image_word(c, 8'(a)));
          if (8'(a) == IMAGE_TARGET)
            written[c].push_back(image_word(c, 8'(a)));
        end

    // ring and staging writes: every ring written in every second cycle while the staging buffers
    // fill, rst_n near two edges of each parity
    for (int trial = 0; trial < 4; trial++) begin
      for (int c = 0; c < channel_count; c++) begin
        configure(c, PROTOCOL_I2C, 1'b0, 1'b0);
        bus_high(c);
      end
      cycles(4);
      for (int c = 0; c < channel_count; c++)
        fork
          automatic int channel = c;
          begin
            active_channels++;
            sda_toggles(channel, 400, 2);
            active_channels--;
          end
        join_none
      cycles(150);
      rst_n_at_edge(edge_count + 2 + trial % 2, trial < 2 ? -0.5 : 0.5);
      wait_channels();
      release_all();
    end

    // host image writes with rst_n near each edge of the path from the SPI port to the collar
    for (int c = 0; c < channel_count; c++)
      for (int d = 2; d < 12; d++)
        for (int side = 0; side < 2; side++) begin
          value = 32'h5A00_0000 | (32'(c) << 16) | (32'(d) << 8) | 32'(side);
          written[c].push_back(value);
          fork
            begin
              spi_frame(1'b0, channel_address(c, OFS_IMAGE + 10'(IMAGE_TARGET)), value, bits);
              check_status(bits[63:56], "image write cut by rst_n");
            end
            begin
              @(spi_issue);
              issue_edge = spi_issue_edge;
              cs_high_ns = $realtime + SPI_HALF_NS;
              rst_n_at_edge(issue_edge + d, side == 0 ? -0.5 : 0.5, cs_high_ns);
            end
          join
          cycles(4);
        end

    // Every word that the host wrote holds its value. The target holds one of the values written
    // to it, because a write cut by rst_n may be lost.
    for (int c = 0; c < channel_count; c++)
      for (int a = 0; a < 256; a++)
        if ((8'(a) & ~IMAGE_TARGET) == 8'd0) begin
          address = 8'(a);
          channel_read(c, OFS_IMAGE + 10'(address), value);
          if (address != IMAGE_TARGET)
            check(value == image_word(c, address),
                  $sformatf("channel %0d image word %02h reads %08h after rst_n cut writes of word %02h, the host wrote %08h",
                            c, address, value, IMAGE_TARGET, image_word(c, address)));
          else begin
            found = 1'b0;
            foreach (written[c][n])
              if (written[c][n] == value)
                found = 1'b1;
            check(found, $sformatf("channel %0d image word %02h reads %08h, which the host never wrote",
                                   c, address, value));
          end
        end
  endtask

  // WORD BOUNDARIES AND RING WRITER
  // Loop bounds are variables here too, so that Verilator does not copy the transfer tasks.
  int          timed_read_count = 4;
  int          burst_case_count = 5;

  // I3C private read with a given SCL low in each target slot and a given SCL high after each T bit.
  // A controller that goes on reading may lower SCL 3 samples after the T bit rises.
  task automatic timed_private_read(int c, logic [6:0] address, logic [7:0] pointer, int count, int low,
                                    int t_high);
    logic       ack;
    logic       t_bit;
    logic [7:0] value;
    logic [7:0] expected;
    int         word;
    int         part;

    // pointer write
    bus_start(c, 1'b0);
    i3c_header(c, address, 1'b0, 1'b1, 1'b0, ack);
    if (!ack) begin
      bus_stop(c);
      return;
    end
    i3c_write(c, KIND_DATA, pointer, 1'b1);
    model.channel[c].set_pointer(pointer);

    // read
    bus_start(c, 1'b1);
    i3c_header(c, address, 1'b1, 1'b1, 1'b0, ack);
    if (!ack) begin
      bus_stop(c);
      return;
    end
    model.channel[c].byte_index = 0;
    for (int n = 0; n < count; n++) begin
      word = int'(model.channel[c].pointer);
      part = model.channel[c].byte_index;
      expected = model.channel[c].next_read_byte();
      for (int i = 8; i >= 0; i--) begin
        cycles(2);
        release_pad(c, 1);
        cycles(low - 2);
        scl_rise(c);
        if (i > 0)
          value[i - 1] = pad(c, 1);
        else
          t_bit = pad(c, 1);
        if (i > 0 || n < count - 1) begin
          cycles(i > 0 ? scl_high(c) : t_high);
          scl_fall(c);
        end
      end
      check(value == expected && t_bit === 1'b1,
            $sformatf("channel %0d: I3C private read byte %0d (word %0d bits %0d:%0d) reads %02h T %0d, image gives %02h T 1, FILTER %0d, SCL low %0d, SCL high %0d after each T bit. Bus protocols, Target emulator: after the fourth byte the next byte is bits 31:24 of the new word",
                      c, n, word, 31 - 8 * part, 24 - 8 * part, value, t_bit, expected,
                      model.channel[c].filter_length(), low, t_high));
      emit(c, KIND_DATA, {1'b0, 1'b1, 1'b1, 1'b0, t_bit, value}, bit_edge[c], bit_pad_ns[c]);
    end
    i3c_end_read(c, t_bit);
  endtask

  // Image words from the pointer on, with bit 31 alternating from word to word.
  task automatic alternating_image(int c, logic [7:0] pointer, int words, logic first_msb);
    logic [31:0] value;
    for (int w = 0; w < words; w++) begin
      value = (w % 2 == 0) == first_msb ? 32'h9122_3344 : 32'h1155_6677;
      value[30:0] = value[30:0] ^ {7'(w), 8'(pointer), 16'(c)};
      channel_write(c, OFS_IMAGE + 10'(8'(pointer + 8'(w))), value);
    end
  endtask

  // Reads of three words each, the last wrapping from word 255 to word 0.
  task automatic word_boundary_reads(int c, bit filter2, logic [6:0] address);
    logic [7:0] pointers [4];
    pointers = '{8'h10, 8'h41, 8'h82, 8'hFE};
    configure(c, PROTOCOL_I3C, filter2, 1'b1);
    channel_write(c, OFS_EMU_ADDRESS, {17'd0, 7'h2A, 8'd0});
    for (int r = 0; r < timed_read_count; r++)
      alternating_image(c, pointers[r], 4, 1'(r % 2));
    i3c_setdasa(c, 7'h2A, address);
    for (int r = 0; r < timed_read_count; r++)
      timed_private_read(c, address, pointers[r], 12, r < 2 ? 8 : 12, 3 + r % 2);
    bus_idle(c);
  endtask

  task automatic run_emulator_words();
    fork
      word_boundary_reads(0, 1'b0, 7'h1D);
      word_boundary_reads(5, 1'b1, 7'h2D);
    join
    wait_uploads(20000);
  endtask

  // SDA toggles in every cycle while SCL stays high, so a START or a STOP forms in every cycle.
  task automatic toggle_burst(int c, int count);
    logic level;
    level = 1'b1;
    for (int n = 0; n < count; n++) begin
      level = ~level;
      drive(c, 1, level);
      emit(c, level ? KIND_STOP : KIND_START, 13'd0, last_sample(c), $realtime);
      cycles(1);
    end
    if (!level) begin
      cycles(4);
      drive(c, 1, 1'b1);
      emit(c, KIND_STOP, 13'd0, last_sample(c), $realtime);
      cycles(1);
    end
  endtask

  task automatic idle_high(int c);
    drive(c, 0, 1'b1);
    drive(c, 1, 1'b1);
    cycles(4);
  endtask

  // Waits until a pad change at the next falling core_clk edge gives a record of the given time.
  task automatic wait_stamp(int c, longint stamp);
    while (model.stamp(last_sample(c)) < stamp)
      cycles(1);
  endtask

  // The first record of the burst falls into a 4096-cycle span that no earlier record of the
  // channel reached, so it needs a pair, and the next boundary comes after the leading records.
  task automatic burst_across_boundary(int c, int leading, int trailing, inout longint last_stamp);
    longint      start;
    longint      boundary;
    logic [31:0] previous;
    logic [31:0] status;
    logic [31:0] count;
    int          overflows;
    channel_read(c, OFS_RING_STATUS, previous);
    overflows = board.overflows[c];
    start = model.stamp(edge_count) + 64 + leading;
    if (last_stamp >= 0 && start < ((last_stamp >> 12) + 1) * 4096 + leading)
      start = ((last_stamp >> 12) + 1) * 4096 + leading;
    boundary = (start + 4095) / 4096 * 4096;
    wait_stamp(c, boundary - leading);
    toggle_burst(c, leading + trailing);
    last_stamp = boundary + trailing - 1;
    wait_uploads(4000);

    // drops, fill and count
    check(board.overflows[c] == overflows,
          $sformatf("channel %0d: %0d records in consecutive cycles, %0d of them before a 4096-cycle boundary, ring empty: %0d OVERFLOW records. Interface, Ring writer: a bus-side record is dropped only when fewer than three entries would stay free",
                    c, leading + trailing, leading, board.overflows[c] - overflows));
    channel_read(c, OFS_RING_STATUS, status);
    check(status[31:16] == previous[31:16] && status[9:0] == 10'd0,
          $sformatf("channel %0d: RING_STATUS %08h after %0d records in consecutive cycles into an empty ring (%0d dropped before). Interface, Ring writer: a bus-side record is written if three entries stay free afterwards",
                    c, status, leading + trailing, previous[31:16]));
    channel_read(c, OFS_RECORD_COUNT, count);
    check(count == 32'(board.received[c]),
          $sformatf("channel %0d: RECORD_COUNT %0d, %0d records uploaded", c, count, board.received[c]));
  endtask

  task automatic run_ring_burst();
    int     leading [5];
    longint last_stamp;
    leading = '{18, 1, 35, 9, 27};
    configure(0, PROTOCOL_I2C, 1'b0, 1'b0);
    configure(7, PROTOCOL_I2C, 1'b0, 1'b0);
    idle_high(0);
    idle_high(7);
    last_stamp = -1;
    for (int k = 0; k < burst_case_count; k++)
      burst_across_boundary(0, leading[k], 36 - leading[k], last_stamp);
    last_stamp = -1;
    burst_across_boundary(7, 18, 42, last_stamp);
  endtask

  // The upload hold stops the pops once the staging buffers are full, and the burst goes on until
  // records drop. The bus then stays quiet past several 4096-cycle boundaries. The last group
  // waits for six free entries, so it is written between the release of the hold and the first
  // RECORD_COUNT read that shows it, which the register master answers within 32 cycles.
  task automatic quiet_overflow(int c, int quiet);
    logic [31:0] status;
    logic [31:0] written;
    logic [31:0] count;
    longint      earliest;
    longint      latest;
    longint      stamp;
    int          reads;
    configure(c, PROTOCOL_I2C, 1'b0, 1'b0);
    reg_write(REG_CONTROL, 32'h2);
    start_stop_burst(c, 800);
    cycles(quiet);
    channel_read(c, OFS_RING_STATUS, status);
    channel_read(c, OFS_RECORD_COUNT, written);
    check(status[31:16] != 16'd0, $sformatf("channel %0d: RING_STATUS %08h, the fill dropped nothing", c, status));

    // pops resume
    reg_write(REG_CONTROL, 32'h0);
    earliest = model.stamp(spi_issue_edge) - 3;
    reads = 0;
    do begin
      channel_read(c, OFS_RECORD_COUNT, count);
      reads++;
    end while (count < written + 32'd3 && reads < 8);
    latest = model.stamp(spi_issue_edge + 32) - 3;
    check(count == written + 32'd3,
          $sformatf("channel %0d: RECORD_COUNT %0d after the pops resumed, %0d before", c, count, written));
    wait_uploads(20000);

    // time of the last group
    check(board.overflow_stamps[c].size() > 0, $sformatf("channel %0d: no OVERFLOW record after the quiet spell", c));
    if (board.overflow_stamps[c].size() > 0) begin
      stamp = board.overflow_stamps[c][$];
      check(stamp >= earliest && stamp <= latest,
            $sformatf("channel %0d: OVERFLOW and its pair give time %0d, but the group was written between channel times %0d and %0d, after %0d cycles of quiet bus. Interface, Ring writer: its time is the channel time in the cycle in which it is written",
                      c, stamp, earliest, latest, quiet));
    end
  endtask

  // One record per cycle against one pop every four cycles keeps the ring full, with an overflow
  // group every few pops. The scoreboard checks each OVERFLOW against the records that it counts
  // and those written ahead of it.
  task automatic full_ring_overflow(int c, int length, int leading);
    logic [31:0] status;
    int          overflows;
    int          expected_drops;
    configure(c, PROTOCOL_I2C, 1'b0, 1'b0);
    idle_high(c);
    overflows = board.overflows[c];
    wait_stamp(c, (model.stamp(edge_count) + 64 + leading + 4095) / 4096 * 4096 - longint'(leading));
    toggle_burst(c, length);
    wait_uploads(40000);
    check(board.overflows[c] - overflows >= 10,
          $sformatf("channel %0d: %0d OVERFLOW records from %0d records in consecutive cycles", c,
                    board.overflows[c] - overflows, length));
    expected_drops = model.channel[c].formed - board.matched[c];
    channel_read(c, OFS_RING_STATUS, status);
    check(status[31:16] == 16'(expected_drops),
          $sformatf("channel %0d: RING_STATUS %08h, %0d records dropped", c, status, expected_drops));
  endtask

  task automatic run_overflow_time();
    quiet_overflow(0, 9600);
    quiet_overflow(3, 5200);
    fork
      full_ring_overflow(6, 1600, 18);
      full_ring_overflow(7, 1600, 1100);
      full_ring_overflow(2, 1600, 700);
    join
  endtask

  // MAIN
  initial begin
    model = new();
    board = new(model);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%d", board.trace_channel));
    if (test_name == "backlog")
      watchdog_cycles = 600000;
    chip_reset();
    case (test_name)
      "workload":  run_workload();
      "protocols": run_protocols();
      "latency":   run_latency();
      "mbist":     run_mbist();
      "resets":    run_resets();
      "backlog":   run_backlog();
      "tracker":   run_tracker();
      "upload_rate":   run_upload_rate();
      "stage_count":   run_stage_count();
      "stage_timeout": run_stage_timeout();
      "rearm_marks":   run_rearm_marks();
      "sram_reset":    run_sram_reset();
      "emulator_words": run_emulator_words();
      "ring_burst":     run_ring_burst();
      "overflow_time":  run_overflow_time();
      default:     fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
