-- Record pop path of one partition, from ring write to the upload pads, one rule firing per core cycle.

const
  DEPTH: 3;                             -- ring entries
  SEQ: 4;                               -- sequence numbers, modulo
  OUTSTANDING: 2;                       -- pops in flight per partition
  POP_GAP: 4;                           -- cycles between pops
  STAGING: 2;                           -- staging entries
  RESET_CYCLES: 3;                      -- top reset length

type
  Channel: 0..1;
  Index: 0..DEPTH-1;
  Fill: 0..DEPTH;
  Seq: 0..SEQ-1;
  Gap: 0..POP_GAP;
  Count: 0..OUTSTANDING;
  Slot: 0..STAGING-1;
  Entry: record
    valid: boolean;
    chan: Channel;
    seq: Seq;
  end;

var
  -- PARTITION
  ring: array [Channel] of array [Index] of Seq;
  write_pointer: array [Channel] of Index;
  read_pointer: array [Channel] of Index;
  fill: array [Channel] of Fill;        -- written, not yet read
  unpopped: array [Channel] of Fill;    -- written, not yet popped
  pop_pin: array [Channel] of boolean;  -- rec_pop pin register
  avail_out: array [Channel] of boolean;
  read_queue: array [0..OUTSTANDING-1] of Channel;
  read_queued: 0..OUTSTANDING;
  capture: Entry;                      -- SRAM capture register
  rec_out: Entry;                      -- rec_valid, rec_chan, rec_data pin register
  reset_pin: boolean;                   -- chan_reset pin register

  -- TOP
  top_reset: boolean;
  reset_count: 0..RESET_CYCLES;
  reset_wanted: boolean;
  chan_reset_out: boolean;
  pop_out: array [Channel] of boolean;  -- rec_pop output register
  avail_view: array [Channel] of boolean;
  rec_in: Entry;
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
    write_pointer[c] := 0;
    read_pointer[c] := 0;
    fill[c] := 0;
    unpopped[c] := 0;
    avail_out[c] := false;
    written[c] := 0;
    expected[c] := 0;
  end;
  for q: 0..OUTSTANDING-1 do
    undefine read_queue[q];
  end;
  read_queued := 0;
  clear_record(capture);
  clear_record(rec_out);
end;

procedure reset_top();
begin
  for c: Channel do
    pop_out[c] := false;
    avail_view[c] := false;
  end;
  clear_record(rec_in);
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
  next_avail: array [Channel] of boolean;
  next_capture: Entry;
  head: Channel;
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
    for c: Channel do
      if pop_pin[c] then
        assert unpopped[c] > 0 "pop to an empty ring";
        assert read_queued < OUTSTANDING "more pops than the read queue holds";
        unpopped[c] := unpopped[c] - 1;
        read_queue[read_queued] := c;
        read_queued := read_queued + 1;
      end;
    end;

    -- ring writes, a full ring drops the record before the pop path
    for c: Channel do
      if writes[c] & fill[c] = DEPTH then
        writes[c] := false;
      end;
      if writes[c] then
        ring[c][write_pointer[c]] := written[c];
        write_pointer[c] := (write_pointer[c] + 1) % DEPTH;
        fill[c] := fill[c] + 1;
        unpopped[c] := unpopped[c] + 1;
        written[c] := (written[c] + 1) % SEQ;
      end;
    end;

    -- reads wait for a cycle without a write to the same ring
    clear_record(next_capture);
    if read_queued > 0 then
      head := read_queue[0];
      if !writes[head] then
        assert fill[head] > 0 "read of an empty ring";
        next_capture.valid := true;
        next_capture.chan := head;
        next_capture.seq := ring[head][read_pointer[head]];
        undefine ring[head][read_pointer[head]];
        read_pointer[head] := (read_pointer[head] + 1) % DEPTH;
        fill[head] := fill[head] - 1;
        if read_queued > 1 then
          read_queue[0] := read_queue[1];
        else
          undefine read_queue[0];
        end;
        undefine read_queue[OUTSTANDING-1];
        read_queued := read_queued - 1;
      end;
    end;

    for c: Channel do
      next_avail[c] := unpopped[c] > 0;
    end;
    rec_out := capture;
    capture := next_capture;
    avail_out := next_avail;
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

    -- answers into staging
    if rec_in.valid then
      assert outstanding > 0 "answer without a pop";
      assert staged < STAGING "staging overrun";
      staging[staged] := rec_in;
      staged := staged + 1;
      outstanding := outstanding - 1;
    end;

    -- arbiter, reserving staging for every pop in flight
    picked := false;
    for c: Channel do
      pop_out[c] := false;
    end;
    if since_pop = POP_GAP & outstanding < OUTSTANDING & staged + outstanding < STAGING then
      if avail_view[round_robin] then
        chosen := round_robin;
        picked := true;
      elsif avail_view[1 - round_robin] then
        chosen := 1 - round_robin;
        picked := true;
      end;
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
  & fill[0] = 0 & fill[1] = 0 & read_queued = 0 & outstanding = 0 & staged = 0 & upload_phase = 0
  & expected[0] = written[0] & expected[1] = written[1];
