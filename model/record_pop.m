-- Record pop path of one partition, from ring write to the upload pads, one rule firing per core cycle.

const
  DEPTH: 6;                             -- ring entries
  SEQ: 4;                               -- sequence numbers, modulo
  OUTSTANDING: 2;                       -- pops in flight per partition
  POP_GAP: 4;                           -- cycles between pops
  READ_CYCLES: 3;                       -- ring read to the capture register
  STAGING: 3;                           -- staging entries
  RESET_CYCLES: 3;                      -- top reset length

type
  Channel: 0..1;
  Index: 0..DEPTH-1;
  Fill: 0..DEPTH;
  Seq: 0..SEQ-1;
  Gap: 0..POP_GAP;
  Count: 0..OUTSTANDING;
  Stage: 0..READ_CYCLES;
  Slot: 0..STAGING-1;
  Entry: record
    valid: boolean;
    chan: Channel;
    seq: Seq;
  end;

var
  -- PARTITION
  ring: array [Channel] of array [Index] of Seq; -- oldest first
  fill: array [Channel] of Fill;        -- written, not yet read
  unpopped: array [Channel] of Fill;    -- written, not yet popped
  pop_pin: array [Channel] of boolean;  -- rec_pop pin register
  avail_out: array [Channel] of boolean;
  waiting: array [Channel] of Count;    -- accepted, read not issued
  read_stage: array [Channel] of Stage; -- 0 idle, READ_CYCLES in the capture register
  read_seq: array [Channel] of Seq;
  order_count: Count;
  order_head: Channel;
  order_next: Channel;
  rec_out: Entry;                       -- rec_valid, rec_chan, rec_data pin register
  reset_pin: boolean;                   -- chan_reset pin register

  -- TOP
  top_reset: boolean;
  reset_count: 0..RESET_CYCLES;
  reset_wanted: boolean;
  chan_reset_out: boolean;
  pop_out: array [Channel] of boolean;  -- rec_pop output register
  avail_view: array [Channel] of boolean;
  rec_in: Entry;
  merge: Entry;                         -- merge queue, one entry with one partition
  since_pop: Gap;
  outstanding: Count;
  round_robin: Channel;
  staging: array [Slot] of Entry;
  staged: 0..STAGING;
  upload_phase: 0..4;                   -- cycles 1 and 2 high beat, 3 and 4 low
  upload_record: Entry;

  -- CHECKER
  written: array [Channel] of Seq;
  expected: array [Channel] of Seq;
  armed: boolean;                       -- no more writes or resets

-- PROCEDURES

procedure clear_record(var r: Entry);
begin
  r.valid := false;
  undefine r.chan;
  undefine r.seq;
end;

procedure reset_partition();
begin
  for c: Channel do
    for i: Index do
      undefine ring[c][i];
    end;
    fill[c] := 0;
    unpopped[c] := 0;
    avail_out[c] := false;
    waiting[c] := 0;
    read_stage[c] := 0;
    undefine read_seq[c];
    written[c] := 0;
    expected[c] := 0;
  end;
  order_count := 0;
  undefine order_head;
  undefine order_next;
  clear_record(rec_out);
end;

procedure reset_top();
begin
  for c: Channel do
    pop_out[c] := false;
    avail_view[c] := false;
  end;
  clear_record(rec_in);
  clear_record(merge);
  since_pop := POP_GAP;
  outstanding := 0;
  round_robin := 0;
  for s: Slot do
    clear_record(staging[s]);
  end;
  staged := 0;
  upload_phase := 0;
  clear_record(upload_record);
end;

startstate
begin
  reset_partition();
  reset_top();
  for c: Channel do
    pop_pin[c] := false;
  end;
  reset_pin := false;
  top_reset := false;
  reset_count := 0;
  reset_wanted := false;
  chan_reset_out := false;
  armed := false;
end;

-- ONE CORE CYCLE

ruleset write0: boolean; write1: boolean; request_reset: boolean do
rule "core cycle"
  !armed | (!request_reset & !write0 & !write1)
==>
var
  writes: array [Channel] of boolean;
  accept: array [Channel] of boolean;
  released: array [Channel] of boolean;
  issue: boolean;
  push: boolean;
  push_channel: Channel;
  take: boolean;
  next_out: Entry;
  chosen: Channel;
  picked: boolean;
  pop_wire: array [Channel] of boolean;
  avail_wire: array [Channel] of boolean;
  rec_wire: Entry;
  reset_wire: boolean;
begin
  writes[0] := write0;
  writes[1] := write1;
  pop_wire := pop_out;
  avail_wire := avail_out;
  rec_wire := rec_out;
  reset_wire := chan_reset_out;

  -- PARTITION
  if reset_pin then
    reset_partition();
  else
    -- pops from the pin register
    assert !(pop_pin[0] & pop_pin[1]) "pops of both channels in one cycle";
    push := false;
    for c: Channel do
      accept[c] := pop_pin[c];
      if pop_pin[c] then
        assert unpopped[c] > 0 "pop to an empty ring";
        unpopped[c] := unpopped[c] - 1;
        push := true;
        push_channel := c;
      end;
    end;

    -- ring writes, a full ring drops the record before the pop path
    for c: Channel do
      if writes[c] & fill[c] = DEPTH then
        writes[c] := false;
      end;
      if writes[c] then
        ring[c][fill[c]] := written[c];
        fill[c] := fill[c] + 1;
        unpopped[c] := unpopped[c] + 1;
        written[c] := (written[c] + 1) % SEQ;
      end;
    end;

    -- answer of the oldest pop
    take := false;
    clear_record(next_out);
    for c: Channel do
      released[c] := false;
    end;
    if order_count > 0 then
      if read_stage[order_head] = READ_CYCLES then
        take := true;
        released[order_head] := true;
        next_out.valid := true;
        next_out.chan := order_head;
        next_out.seq := read_seq[order_head];
      end;
    end;

    -- reads wait for a cycle without a write, one in flight per ring
    for c: Channel do
      issue := !writes[c] & (waiting[c] > 0 | accept[c]) & (read_stage[c] = 0 | released[c]);
      if accept[c] & !issue then
        waiting[c] := waiting[c] + 1;
      elsif !accept[c] & issue then
        waiting[c] := waiting[c] - 1;
      end;
      if issue then
        assert fill[c] > 0 "read of an empty ring";
        read_seq[c] := ring[c][0];
        for i: Index do
          if i < fill[c] - 1 then
            ring[c][i] := ring[c][i + 1];
          end;
        end;
        undefine ring[c][fill[c] - 1];
        fill[c] := fill[c] - 1;
        read_stage[c] := 1;
      elsif released[c] then
        read_stage[c] := 0;
        undefine read_seq[c];
      elsif read_stage[c] > 0 & read_stage[c] < READ_CYCLES then
        read_stage[c] := read_stage[c] + 1;
      end;
    end;

    -- answer order
    if push & !take then
      assert order_count < OUTSTANDING "more pops than the order queue holds";
      if order_count = 0 then
        order_head := push_channel;
      else
        order_next := push_channel;
      end;
      order_count := order_count + 1;
    elsif !push & take then
      if order_count > 1 then
        order_head := order_next;
      else
        undefine order_head;
      end;
      undefine order_next;
      order_count := order_count - 1;
    elsif push & take then
      if order_count = 1 then
        order_head := push_channel;
      else
        order_head := order_next;
        order_next := push_channel;
      end;
    end;

    rec_out := next_out;
    for c: Channel do
      avail_out[c] := unpopped[c] > 0;
    end;
  end;

  -- TOP
  if top_reset then
    reset_top();
    if reset_count < RESET_CYCLES then
      reset_count := reset_count + 1;
    else
      top_reset := false;
      reset_count := 0;
    end;
  else
    -- arbiter on the cycle-start registers, reserving staging for every pop in flight
    -- and for the record in the merge queue, which is not counted as outstanding
    picked := false;
    if since_pop = POP_GAP & outstanding < OUTSTANDING
       & staged + (merge.valid ? 1 : 0) + outstanding < STAGING then
      if avail_view[round_robin] then
        chosen := round_robin;
        picked := true;
      elsif avail_view[1 - round_robin] then
        chosen := 1 - round_robin;
        picked := true;
      end;
    end;

    -- upload port, one record every four cycles
    if upload_phase = 4 then
      assert upload_record.seq = expected[upload_record.chan] "record out of order, dropped or duplicated";
      expected[upload_record.chan] := (expected[upload_record.chan] + 1) % SEQ;
      upload_phase := 0;
      clear_record(upload_record);
    elsif upload_phase > 0 then
      upload_phase := upload_phase + 1;
    end;
    if request_reset then
      reset_wanted := true;
    end;
    if upload_phase = 0 & staged > 0 & !reset_wanted then
      upload_record := staging[0];
      upload_phase := 1;
      if staged > 1 then
        staging[0] := staging[1];
      else
        clear_record(staging[0]);
      end;
      clear_record(staging[STAGING-1]);
      staged := staged - 1;
    end;

    -- answers through the merge queue into staging, the place freed on arrival
    if merge.valid then
      assert staged < STAGING "staging overrun";
      staging[staged] := merge;
      staged := staged + 1;
    end;
    if rec_in.valid then
      assert outstanding > 0 "answer without a pop";
      outstanding := outstanding - 1;
    end;
    merge := rec_in;

    -- pop register
    for c: Channel do
      pop_out[c] := false;
    end;
    if picked then
      pop_out[chosen] := true;
      outstanding := outstanding + 1;
      round_robin := 1 - chosen;
      since_pop := 1;
    elsif since_pop < POP_GAP then
      since_pop := since_pop + 1;
    end;

    -- a reset waits for the end of the record on the pads
    if reset_wanted & upload_phase = 0 then
      reset_wanted := false;
      top_reset := true;
    end;
  end;

  -- PIN REGISTERS
  rec_in := rec_wire;
  avail_view := avail_wire;
  pop_pin := pop_wire;
  reset_pin := reset_wire;
  chan_reset_out := top_reset;
  if top_reset then
    clear_record(rec_in);
    for c: Channel do
      avail_view[c] := false;
    end;
  end;
end;
end;

-- Arming stops writes and resets, so the path must then drain every record it holds.
rule "checker arms"
  !armed & !reset_wanted
==>
begin
  armed := true;
end;

-- PROPERTIES

invariant "upload never holds a reset record"
  upload_phase = 0 | !top_reset;

liveness "every written record leaves"
  armed & !top_reset & !reset_pin & !chan_reset_out
  & fill[0] = 0 & fill[1] = 0 & order_count = 0 & outstanding = 0 & staged = 0 & upload_phase = 0
  & expected[0] = written[0] & expected[1] = written[1];
