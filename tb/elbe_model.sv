// Reference model of the analyzer as seen at its pins.
package elbe_model_pkg;

  // RECORD KINDS
  localparam logic [3:0] KIND_START        = 4'd0;
  localparam logic [3:0] KIND_STOP         = 4'd1;
  localparam logic [3:0] KIND_ADDRESS      = 4'd2;
  localparam logic [3:0] KIND_DATA         = 4'd3;
  localparam logic [3:0] KIND_CCC          = 4'd4;
  localparam logic [3:0] KIND_DAA          = 4'd5;
  localparam logic [3:0] KIND_HDR_HIGH     = 4'd6;
  localparam logic [3:0] KIND_HDR_LOW      = 4'd7;
  localparam logic [3:0] KIND_ERROR        = 4'd8;
  localparam logic [3:0] KIND_TRIGGER_MARK = 4'd9;
  localparam logic [3:0] KIND_OVERFLOW     = 4'd10;
  localparam logic [3:0] KIND_TIME_LOW     = 4'd11;
  localparam logic [3:0] KIND_TIME_HIGH    = 4'd12;
  localparam logic [3:0] KIND_HDR_CONTROL  = 4'd13;

  // PROTOCOLS
  localparam logic [1:0] PROTOCOL_OFF = 2'd0;
  localparam logic [1:0] PROTOCOL_I2C = 2'd1;
  localparam logic [1:0] PROTOCOL_SPI = 2'd2;
  localparam logic [1:0] PROTOCOL_I3C = 2'd3;

  // TOP REGISTERS
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CONTROL      = 16'h0001;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h0002;
  localparam logic [15:0] REG_MBIST_FAIL   = 16'h0003;
  localparam logic [15:0] REG_MBIST_CYCLES = 16'h0004;
  localparam logic [15:0] REG_TIME_LOW     = 16'h0005;
  localparam logic [15:0] REG_TIME_HIGH    = 16'h0006;
  localparam logic [15:0] REG_UPLOAD_COUNT = 16'h0007;
  localparam logic [15:0] REG_TRIG_CONTROL = 16'h0008;
  localparam logic [15:0] REG_TRIG_STATUS  = 16'h0009;
  localparam logic [15:0] REG_STAGE        = 16'h0010;

  // CHANNEL REGISTER OFFSETS
  localparam logic [9:0] OFS_CONFIG         = 10'h000;
  localparam logic [9:0] OFS_EMU_ADDRESS    = 10'h001;
  localparam logic [9:0] OFS_EMU_PID_LOW    = 10'h002;
  localparam logic [9:0] OFS_EMU_PID_HIGH   = 10'h003;
  localparam logic [9:0] OFS_EMU_MXDS       = 10'h004;
  localparam logic [9:0] OFS_EMU_STATUS     = 10'h005;
  localparam logic [9:0] OFS_RING_STATUS    = 10'h006;
  localparam logic [9:0] OFS_RECORD_COUNT   = 10'h007;
  localparam logic [9:0] OFS_COMP           = 10'h010;
  localparam logic [9:0] OFS_TRACK          = 10'h040;
  localparam logic [9:0] OFS_IMAGE          = 10'h100;

  localparam int MAX_COMPARATORS = 10;

  // A record's comparator hit is in the top's trig_hit input register at E7.
  localparam int HIT_DELAY = 7;
  localparam int TIMEOUT_UNIT = 256;

  function automatic logic [15:0] channel_address(int channel, logic [9:0] offset);
    return {4'(channel / 2 + 1), 1'b0, 1'(channel % 2), offset};
  endfunction

  function automatic logic [15:0] partition_address(int partition, logic [11:0] offset);
    return {4'(partition + 1), offset};
  endfunction

  function automatic logic odd_parity(logic [7:0] value);
    return ~^value;
  endfunction

  // one expected record
  typedef struct {
    logic [3:0]  kind;
    logic [12:0] payload;
    logic [12:0] care;
    longint      stamp;
    longint      edge_number;
    realtime     pad_ns;
    int          number;
  } expected_t;

  class channel_model;
    int          index;

    // CONFIGURATION
    logic [1:0]  protocol;
    logic        filter2;
    logic [2:0]  spike_samples;
    logic        cpol;
    logic        cpha;
    logic        capture;
    logic        emulate;
    logic [6:0]  i2c_address;
    logic [6:0]  static_address;
    logic [47:0] pid;
    logic [7:0]  bcr;
    logic [7:0]  dcr;
    logic [31:0] mxds;
    logic [31:0] image [256];

    // EMULATOR AND TRACKER
    logic [6:0]  dynamic_address;
    logic        dynamic_valid;
    logic [7:0]  pointer;
    int          byte_index;
    logic        track_valid [16];
    logic [6:0]  track_address [16];
    logic [47:0] track_pid [16];
    logic [7:0]  track_bcr [16];
    logic [7:0]  track_dcr [16];
    int          replace_pointer;

    // COMPARATORS
    logic [31:0] pattern [MAX_COMPARATORS];
    logic [31:0] mask [MAX_COMPARATORS];
    logic [15:0] target [MAX_COMPARATORS];
    logic        enable [MAX_COMPARATORS];
    logic [15:0] count [MAX_COMPARATORS];

    // RECORD STREAM
    expected_t   queue [$];
    int          formed;

    function new(int index);
      this.index = index;
      foreach (image[i])
        image[i] = 32'd0;
      reset_all();
    endfunction

    function void reset_all();
      protocol = PROTOCOL_OFF;
      filter2 = 1'b0;
      spike_samples = 3'd0;
      cpol = 1'b0;
      cpha = 1'b0;
      capture = 1'b0;
      emulate = 1'b0;
      i2c_address = 7'd0;
      static_address = 7'd0;
      pid = 48'd0;
      bcr = 8'd0;
      dcr = 8'd0;
      mxds = 32'd0;
      foreach (pattern[k]) begin
        pattern[k] = 32'd0;
        mask[k] = 32'd0;
        target[k] = 16'd0;
        enable[k] = 1'b0;
      end
      reset_state();
    endfunction

    // state that a channel reset clears, configuration kept
    function void reset_state();
      dynamic_address = 7'd0;
      dynamic_valid = 1'b0;
      pointer = 8'd0;
      byte_index = 0;
      foreach (track_valid[e]) begin
        track_valid[e] = 1'b0;
        track_address[e] = 7'd0;
        track_pid[e] = 48'd0;
        track_bcr[e] = 8'd0;
        track_dcr[e] = 8'd0;
      end
      replace_pointer = 0;
      foreach (count[k]) count[k] = 16'd0;
      queue.delete();
      formed = 0;
    endfunction

    function int filter_length();
      return filter2 ? 2 : 1;
    endfunction

    // REGISTER WRITES
    function void write(logic [9:0] offset, logic [31:0] value);
      int k;
      if (offset == OFS_CONFIG) begin
        protocol = value[1:0];
        if (value[1:0] != PROTOCOL_I3C || !value[9])
          dynamic_valid = 1'b0;
        filter2 = value[2];
        spike_samples = value[5:3];
        cpol = value[6];
        cpha = value[7];
        capture = value[8];
        emulate = value[9];
      end else if (offset == OFS_EMU_ADDRESS) begin
        i2c_address = value[6:0];
        static_address = value[14:8];
      end else if (offset == OFS_EMU_PID_LOW) begin
        pid[31:0] = value;
      end else if (offset == OFS_EMU_PID_HIGH) begin
        pid[47:32] = value[15:0];
        bcr = value[23:16];
        dcr = value[31:24];
      end else if (offset == OFS_EMU_MXDS) begin
        mxds = value;
      end else if (offset >= OFS_COMP && offset < OFS_COMP + 4 * MAX_COMPARATORS) begin
        k = (offset - OFS_COMP) / 4;
        case (offset[1:0])
          2'd0: pattern[k] = value;
          2'd1: mask[k] = value;
          2'd2: begin
            target[k] = value[15:0];
            enable[k] = value[31];
            count[k] = 16'd0;
          end
          default: ;
        endcase
      end else if (offset >= OFS_IMAGE && offset < OFS_IMAGE + 256) begin
        image[offset - OFS_IMAGE] = value;
      end
    endfunction

    // REGISTER READS (care = bits that the model knows)
    function void read(logic [9:0] offset, int comparators, output logic [31:0] value, output logic [31:0] care);
      int k;
      int e;
      value = 32'd0;
      care = 32'hFFFF_FFFF;
      if (offset == OFS_CONFIG)
        value = {22'd0, emulate, capture, cpha, cpol, spike_samples, filter2, protocol};
      else if (offset == OFS_EMU_ADDRESS)
        value = {17'd0, static_address, 1'b0, i2c_address};
      else if (offset == OFS_EMU_PID_LOW)
        value = pid[31:0];
      else if (offset == OFS_EMU_PID_HIGH)
        value = {dcr, bcr, pid[47:32]};
      else if (offset == OFS_EMU_MXDS)
        value = mxds;
      else if (offset == OFS_EMU_STATUS) begin
        value = {24'd0, dynamic_valid, dynamic_address};
        if (!dynamic_valid)
          care = 32'hFFFF_FF80;
      end
      else if (offset == OFS_RING_STATUS || offset == OFS_RECORD_COUNT)
        care = 32'd0;
      else if (offset >= OFS_COMP && offset < OFS_COMP + 4 * MAX_COMPARATORS) begin
        k = (offset - OFS_COMP) / 4;
        if (k < comparators)
          case (offset[1:0])
            2'd0: value = pattern[k];
            2'd1: value = mask[k];
            2'd2: value = {enable[k], 15'd0, target[k]};
            default: value = {16'd0, count[k]};
          endcase
      end else if (offset >= OFS_TRACK && offset < OFS_TRACK + 64) begin
        e = (offset - OFS_TRACK) / 4;
        case (offset[1:0])
          2'd0: value = {24'd0, track_valid[e], track_address[e]};
          2'd1: value = track_pid[e][31:0];
          2'd2: value = {track_dcr[e], track_bcr[e], track_pid[e][47:32]};
          default: value = 32'd0;
        endcase
      end else if (offset >= OFS_IMAGE && offset < OFS_IMAGE + 256)
        value = image[offset - OFS_IMAGE];
    endfunction

    // RECORD FORMATION
    // Returns the comparator hits of the record; the record joins the expected stream when capture is on.
    function logic [MAX_COMPARATORS-1:0] form(logic [3:0] kind, logic [12:0] payload, logic [12:0] care,
                                              longint stamp, longint edge_number, realtime pad_ns);
      logic [31:0] record;
      logic [MAX_COMPARATORS-1:0] hits;
      expected_t item;
      record = {3'(index), kind, payload, stamp[11:0]};
      hits = '0;
      for (int k = 0; k < MAX_COMPARATORS; k++)
        if (enable[k] && ((record ^ pattern[k]) & mask[k]) == 32'd0) begin
          if (count[k] != 16'hFFFF)
            count[k] = count[k] + 16'd1;
          if (count[k] >= (target[k] == 16'd0 ? 16'd1 : target[k]))
            hits[k] = 1'b1;
        end
      if (capture) begin
        item.kind = kind;
        item.payload = payload;
        item.care = care;
        item.stamp = stamp;
        item.edge_number = edge_number;
        item.pad_ns = pad_ns;
        item.number = formed;
        queue.push_back(item);
      end
      formed++;
      return hits;
    endfunction

    // ADDRESS TRACKER
    function void assign_entry(logic [6:0] address, logic [47:0] id, logic [7:0] bcr_value, logic [7:0] dcr_value);
      int entry;
      entry = -1;
      for (int e = 0; e < 16 && entry < 0; e++)
        if (track_valid[e] && track_address[e] == address)
          entry = e;
      for (int e = 0; e < 16 && entry < 0; e++)
        if (!track_valid[e])
          entry = e;
      if (entry < 0) begin
        entry = replace_pointer;
        replace_pointer = (replace_pointer + 1) % 16;
      end
      track_valid[entry] = 1'b1;
      track_address[entry] = address;
      track_pid[entry] = id;
      track_bcr[entry] = bcr_value;
      track_dcr[entry] = dcr_value;
    endfunction

    // SETNEWDA: every valid entry of the addressed target is renamed, other fields kept
    function void rename_entries(logic [6:0] address, logic [6:0] new_address);
      foreach (track_valid[e])
        if (track_valid[e] && track_address[e] == address)
          track_address[e] = new_address;
      if (dynamic_valid && dynamic_address == address && emulate && protocol == PROTOCOL_I3C)
        dynamic_address = new_address;
    endfunction

    function void reset_dynamic_addresses();
      foreach (track_valid[e])
        track_valid[e] = 1'b0;
      replace_pointer = 0;
      dynamic_valid = 1'b0;
      dynamic_address = 7'd0;
    endfunction

    // EMULATOR IMAGE READS
    function void set_pointer(logic [7:0] value);
      pointer = value;
      byte_index = 0;
    endfunction

    function logic [7:0] next_read_byte();
      logic [31:0] word;
      word = image[pointer];
      next_read_byte = word[31 - 8 * byte_index -: 8];
      byte_index++;
      if (byte_index == 4) begin
        byte_index = 0;
        pointer = pointer + 8'd1;
      end
    endfunction
  endclass

  // TRIGGER SEQUENCER
  class sequencer_model;
    logic [79:0] stage_mask [8];
    logic        stage_trig_in [8];
    logic [15:0] stage_count [8];
    logic [15:0] stage_timeout [8];
    logic [2:0]  last_stage;
    logic        armed;
    logic        triggered;
    logic        timed_out;
    logic [2:0]  stage;
    int          occurrences;
    longint      entered;          // first cycle of the current stage
    longint      settled;          // first cycle with the current stage's latest settings

    function new();
      reset_all();
    endfunction

    function void reset_all();
      foreach (stage_mask[s]) begin
        stage_mask[s] = '0;
        stage_trig_in[s] = 1'b0;
        stage_count[s] = 16'd0;
        stage_timeout[s] = 16'd0;
      end
      last_stage = 3'd0;
      armed = 1'b0;
      triggered = 1'b0;
      timed_out = 1'b0;
      stage = 3'd0;
      occurrences = 0;
      entered = 0;
      settled = 0;
    endfunction

    // A stage that has not completed by the end of cycle entered + 256 x timeout times out at the
    // end of that cycle. A timeout written later counts from the cycle after the write, so a
    // deadline that has already passed expires there.
    function void advance(longint cycle);
      longint deadline;
      while (armed && stage_timeout[stage] != 16'd0) begin
        deadline = entered + TIMEOUT_UNIT * longint'(stage_timeout[stage]);
        if (deadline < settled)
          deadline = settled;
        if (cycle <= deadline)
          break;
        timed_out = 1'b1;
        stage = 3'd0;
        occurrences = 0;
        entered = deadline + 1;
        settled = deadline + 1;
      end
    endfunction

    // A write takes effect in the cycle after the one given.
    function void write(logic [11:0] address, logic [31:0] value, longint cycle);
      int s;
      advance(cycle);
      if (address == REG_TRIG_CONTROL[11:0]) begin
        last_stage = value[6:4];
        if (value[0]) begin
          armed = 1'b1;
          triggered = 1'b0;
          timed_out = 1'b0;
          stage = 3'd0;
          occurrences = 0;
          entered = cycle + 1;
          settled = cycle + 1;
        end
      end else if (address >= 12'h010 && address < 12'h030) begin
        s = (address - 12'h010) / 4;
        if (address[1:0] == 2'd3 && s == int'(stage))
          settled = cycle + 1;
        case (address[1:0])
          2'd0: stage_mask[s][31:0] = value;
          2'd1: stage_mask[s][63:32] = value;
          2'd2: begin
            stage_mask[s][79:64] = value[15:0];
            stage_trig_in[s] = value[31];
          end
          default: begin
            stage_count[s] = value[15:0];
            stage_timeout[s] = value[31:16];
          end
        endcase
      end
    endfunction

    function logic [31:0] read(logic [11:0] address);
      int s;
      read = 32'd0;
      if (address == REG_TRIG_CONTROL[11:0])
        read = {25'd0, last_stage, 4'd0};
      else if (address == REG_TRIG_STATUS[11:0])
        read = {25'd0, stage, 1'b0, timed_out, triggered, armed};
      else if (address >= 12'h010 && address < 12'h030) begin
        s = (address - 12'h010) / 4;
        case (address[1:0])
          2'd0: read = stage_mask[s][31:0];
          2'd1: read = stage_mask[s][63:32];
          2'd2: read = {stage_trig_in[s], 15'd0, stage_mask[s][79:64]};
          default: read = {stage_timeout[s], stage_count[s]};
        endcase
      end
    endfunction

    // One cycle of hits, already merged, from a record whose last sample was captured at edge
    // record_edge; true when this cycle fires the trigger.
    function bit step(logic [79:0] hits, logic trig_in, longint record_edge);
      int needed;
      longint cycle;
      cycle = record_edge + HIT_DELAY;
      advance(cycle);
      if (!armed)
        return 1'b0;
      if ((hits & stage_mask[stage]) == '0 && !(trig_in && stage_trig_in[stage]))
        return 1'b0;
      needed = stage_count[stage] == 16'd0 ? 1 : int'(stage_count[stage]);
      occurrences++;
      if (occurrences < needed)
        return 1'b0;
      occurrences = 0;
      if (stage == last_stage) begin
        armed = 1'b0;
        triggered = 1'b1;
        return 1'b1;
      end
      stage = stage + 3'd1;
      entered = cycle + 1;
      settled = cycle + 1;
      return 1'b0;
    endfunction
  endclass

  // CHIP
  class chip_model;
    channel_model   channel [8];
    sequencer_model sequencer;
    int             comparators;
    longint         origin;           // first cycle of the timestamp, as a core_clk edge number
    bit             origin_pending;   // after a software reset, learnt from the first record
    longint         origin_low;
    longint         origin_high;
    logic           upload_hold;
    longint         now;              // current core cycle, kept by the testbench

    function new();
      for (int c = 0; c < 8; c++)
        channel[c] = new(c);
      sequencer = new();
      comparators = 1;
      origin = 0;
      origin_pending = 1'b0;
      origin_low = 0;
      origin_high = 0;
      upload_hold = 1'b0;
      now = 0;
    endfunction

    // Takes the origin from a matched record and restamps every waiting record.
    function bit calibrate(longint edge_number, longint stamp);
      longint candidate;
      candidate = edge_number - stamp;
      origin_pending = 1'b0;
      origin = candidate;
      foreach (channel[c])
        foreach (channel[c].queue[n])
          channel[c].queue[n].stamp = channel[c].queue[n].edge_number - origin;
      return candidate >= origin_low && candidate <= origin_high;
    endfunction

    function longint stamp(longint edge_number);
      return edge_number - origin;
    endfunction

    function void reset_all();
      reset_channels();
      sequencer.reset_all();
      upload_hold = 1'b0;
    endfunction

    function void reset_channels();
      foreach (channel[c])
        channel[c].reset_all();
    endfunction

    function void write(logic [15:0] address, logic [31:0] value);
      int partition;
      int c;
      if (address[15:12] == 4'd0) begin
        if (address[11:0] == REG_CONTROL[11:0])
          upload_hold = value[1];
        else
          sequencer.write(address[11:0], value, now);
      end else if (address[15:12] <= 4'd4 && address[11] == 1'b0) begin
        partition = address[15:12] - 1;
        c = 2 * partition + address[10];
        channel[c].write(address[9:0], value);
      end
    endfunction

    // expected read value and the bits the model knows
    function void read(logic [15:0] address, output logic [31:0] value, output logic [31:0] care);
      int partition;
      int c;
      value = 32'd0;
      care = 32'hFFFF_FFFF;
      if (address[15:12] == 4'd0) begin
        case (address[11:0])
          REG_ID[11:0]:           value = 32'hE1BE_0001;
          REG_CONTROL[11:0]:      value = {30'd0, upload_hold, 1'b0};
          REG_MBIST_STATUS[11:0],
          REG_MBIST_FAIL[11:0],
          REG_MBIST_CYCLES[11:0],
          REG_TIME_LOW[11:0],
          REG_TIME_HIGH[11:0],
          REG_UPLOAD_COUNT[11:0]: care = 32'd0;
          REG_TRIG_STATUS[11:0]: begin
            sequencer.advance(now);
            value = sequencer.read(address[11:0]);
            if (!sequencer.armed)
              care = 32'h0000_0007;
          end
          default:                value = sequencer.read(address[11:0]);
        endcase
      end else if (address[15:12] <= 4'd4) begin
        partition = address[15:12] - 1;
        if (address[11:10] == 2'd2)
          value = address[9:0] == 10'd0 ? 32'h0000_C0DE : 32'd0;
        else if (address[11:10] == 2'd3)
          value = 32'd0;
        else begin
          c = 2 * partition + address[10];
          channel[c].read(address[9:0], comparators, value, care);
        end
      end
    endfunction
  endclass

endpackage
