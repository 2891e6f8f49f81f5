-- SPI register access handshake across spi_clk, core_clk and the partition port.

const
  TAGS: 3;                              -- access labels, reused round robin

type
  Tag: 0..TAGS-1;
  Bit: 0..1;
  Kind: enum { READ, WRITE, SOFT_RESET };
  Target: enum { TOP, PARTITION };
  Phase: enum { IDLE, COMMAND_0, COMMAND_1, ADDRESS, READ_WAIT, READ_DATA, WRITE_DATA, FRAME_END, DEAD };
  Fate: enum { FREE, PENDING, EXECUTED, FAILED, LATE };
  MasterState: enum { M_IDLE, M_WAIT };
  PortState: enum { P_IDLE, P_BUSY, P_ACK, P_LOST };

var
  -- HOST
  rst_n: boolean;
  phase: Phase;
  frame_kind: Kind;
  frame_target: Target;
  read_issued: boolean;                 -- this frame issued its read

  -- SPI DOMAIN, RESET BY RST_N ONLY
  req_toggle: Bit;
  held_tag: Tag;
  held_kind: Kind;
  held_target: Target;
  ack_sync1: Bit;
  ack_sync2: Bit;
  reset_sync1: boolean;
  reset_sync2: boolean;
  status_done: boolean;
  status_failed: boolean;
  read_late: boolean;
  waiting: boolean;                     -- status belongs to an issued access

  -- CORE DOMAIN
  req_sync1: Bit;                       -- rst_n only
  req_sync2: Bit;                       -- rst_n only
  ack_toggle: Bit;                      -- rst_n only
  ack_failed: boolean;                  -- rst_n only
  soft_written: boolean;                -- CONTROL bit 0 written, rst_n only
  soft_counting: boolean;               -- length counter, rst_n only
  core_reset: boolean;
  seen: Bit;
  master: MasterState;
  master_tag: Tag;
  port: PortState;

  -- CHECKER
  next_tag: Tag;
  last_tag: Tag;
  last_valid: boolean;
  last_refused: boolean;
  fate: array [Tag] of Fate;
  fate_kind: array [Tag] of Kind;
  armed: boolean;                       -- no more rst_n from here on
  succeeded: boolean;                   -- an access succeeded since arming

-- CHECKER PROCEDURES

procedure execute(t: Tag);
begin
  assert fate[t] != EXECUTED "access executed twice";
  assert fate[t] != FREE "phantom access";
  assert fate[t] != FAILED "access executed after it was reported failed";
  assert fate[t] != LATE | fate_kind[t] = READ "late write executed";
  if fate[t] = PENDING then
    fate[t] := EXECUTED;
  end;
end;

procedure fail(t: Tag);
begin
  if fate[t] = PENDING then
    fate[t] := FAILED;
  end;
end;

procedure check_status();
begin
  if !last_valid then
    assert status_done & !status_failed "status after rst_n must say done, not failed";
  elsif last_refused then
    assert status_done & status_failed "refused access not reported failed";
  elsif !status_done then
    assert waiting "status says pending with nothing outstanding";
  elsif status_failed then
    assert fate[last_tag] != EXECUTED "status says failed but the access ran";
  else
    assert fate[last_tag] = EXECUTED "status says done but the access did not run";
  end;
end;

-- SPI DOMAIN

procedure spi_edge();
begin
  if waiting & req_toggle != ack_sync2 & req_toggle = ack_sync1 then
    waiting := false;
    status_done := true;
    status_failed := ack_failed | read_late;
    if !status_failed & armed then
      succeeded := true;
    end;
  end;
  ack_sync2 := ack_sync1;
  ack_sync1 := ack_toggle;
  reset_sync2 := reset_sync1;
  reset_sync1 := core_reset;
end;

procedure issue(kind: Kind; target: Target);
var t: Tag;
begin
  last_valid := true;
  if req_toggle != ack_sync2 | reset_sync2 then
    last_refused := true;
    waiting := false;
    status_done := true;
    status_failed := true;
  else
    t := next_tag;
    next_tag := (next_tag + 1) % TAGS;
    assert fate[t] != PENDING "label reused while pending";
    fate[t] := PENDING;
    fate_kind[t] := kind;
    last_tag := t;
    last_refused := false;
    waiting := true;
    req_toggle := 1 - req_toggle;
    held_tag := t;
    held_kind := kind;
    held_target := target;
    status_done := false;
    status_failed := false;
    read_late := false;
  end;
end;

procedure clear_all();
begin
  req_toggle := 0;
  undefine held_tag;
  undefine held_kind;
  undefine held_target;
  ack_sync1 := 0;
  ack_sync2 := 0;
  reset_sync1 := true;
  reset_sync2 := true;
  status_done := true;
  status_failed := false;
  read_late := false;
  waiting := false;
  req_sync1 := 0;
  req_sync2 := 0;
  ack_toggle := 0;
  ack_failed := false;
  soft_written := false;
  soft_counting := false;
  core_reset := true;
  undefine seen;
  master := M_IDLE;
  undefine master_tag;
  port := P_IDLE;
  last_valid := false;
  last_refused := false;
  undefine last_tag;
end;

startstate
begin
  rst_n := true;
  phase := IDLE;
  undefine frame_kind;
  undefine frame_target;
  read_issued := false;
  clear_all();
  next_tag := 0;
  for t: Tag do
    fate[t] := FREE;
    undefine fate_kind[t];
  end;
  armed := false;
  succeeded := false;
end;

-- HOST FRAMES

ruleset kind: Kind; target: Target do
  rule "cs falls"
    rst_n & phase = IDLE & (kind != SOFT_RESET | target = TOP)
  ==>
  begin
    phase := COMMAND_0;
    frame_kind := kind;
    frame_target := target;
    read_issued := false;
  end;
end;

rule "cs rises"
  phase != IDLE
==>
begin
  phase := IDLE;
  undefine frame_kind;
  undefine frame_target;
  read_issued := false;
end;

rule "sclk, first status edge"
  rst_n & phase = COMMAND_0
==>
begin
  spi_edge();
  phase := COMMAND_1;
end;

rule "sclk, second status edge"
  rst_n & phase = COMMAND_1
==>
begin
  spi_edge();
  check_status();
  phase := ADDRESS;
end;

rule "sclk inside a field"
  rst_n & (phase = ADDRESS | phase = READ_WAIT | phase = READ_DATA | phase = WRITE_DATA)
==>
begin
  spi_edge();
end;

rule "sclk, last address bit"
  rst_n & phase = ADDRESS
==>
begin
  spi_edge();
  if frame_kind = READ then
    issue(READ, frame_target);
    read_issued := !last_refused;
    phase := READ_WAIT;
  else
    phase := WRITE_DATA;
  end;
end;

rule "sclk, read data load"
  rst_n & phase = READ_WAIT
==>
begin
  spi_edge();
  if read_issued & req_toggle != ack_sync2 then
    read_late := true;
    status_done := true;
    status_failed := true;
    fate[last_tag] := LATE;
  elsif read_issued & !status_failed then
    assert fate[last_tag] = EXECUTED "read data loaded before the read ran";
  end;
  phase := READ_DATA;
end;

rule "sclk, last read bit"
  rst_n & phase = READ_DATA
==>
begin
  spi_edge();
  phase := FRAME_END;
end;

rule "sclk, last write bit"
  rst_n & phase = WRITE_DATA
==>
begin
  spi_edge();
  issue(frame_kind, frame_target);
  phase := FRAME_END;
end;

-- RESET PAD

rule "rst_n falls"
  rst_n & !armed
==>
begin
  rst_n := false;
  if phase != IDLE then
    phase := DEAD;
  end;
  for t: Tag do
    fail(t);
    if fate[t] = LATE then
      fate[t] := FAILED;
    end;
  end;
  clear_all();
end;

rule "rst_n rises"
  !rst_n & phase = IDLE
==>
begin
  rst_n := true;
end;

-- CORE DOMAIN

rule "request synchronizer"
  rst_n & (req_sync1 != req_toggle | req_sync2 != req_sync1)
==>
begin
  req_sync2 := req_sync1;
  req_sync1 := req_toggle;
end;

rule "master takes request"
  rst_n & !core_reset & !soft_written & master = M_IDLE & req_sync2 != seen
==>
begin
  seen := req_sync2;
  if held_target = PARTITION then
    assert port = P_IDLE "request to a busy partition port";
    port := P_BUSY;
    master := M_WAIT;
    master_tag := held_tag;
  else
    execute(held_tag);
    ack_toggle := seen;
    ack_failed := false;
    if held_kind = SOFT_RESET then
      soft_written := true;
    end;
  end;
end;

rule "partition executes"
  rst_n & port = P_BUSY
==>
begin
  execute(master_tag);
  port := P_ACK;
end;

rule "partition drops request"
  rst_n & port = P_BUSY
==>
begin
  port := P_LOST;
end;

rule "master takes reg_ack"
  rst_n & port = P_ACK
==>
begin
  assert master = M_WAIT & !core_reset "unexpected reg_ack";
  port := P_IDLE;
  master := M_IDLE;
  undefine master_tag;
  ack_toggle := seen;
  ack_failed := false;
end;

rule "master times out"
  rst_n & master = M_WAIT & port = P_LOST
==>
begin
  fail(master_tag);
  port := P_IDLE;
  master := M_IDLE;
  undefine master_tag;
  ack_toggle := seen;
  ack_failed := true;
end;

rule "software reset asserts"
  rst_n & soft_written
==>
begin
  soft_written := false;
  soft_counting := true;
  core_reset := true;
  master := M_IDLE;
end;

rule "reset length counter expires"
  rst_n & soft_counting
==>
begin
  soft_counting := false;
end;

rule "core leaves reset"
  rst_n & core_reset & !soft_counting
==>
begin
  core_reset := false;
  seen := req_sync2;
  if ack_toggle != req_sync2 then
    fail(held_tag);
    ack_toggle := req_sync2;
    ack_failed := true;
  end;
end;

-- PROPERTIES

invariant "one partition access at a time"
  port = P_IDLE | master = M_WAIT | port = P_LOST;

-- Arming stops rst_n, so the host must get a further access through without the pad reset.
rule "checker arms"
  !armed
==>
begin
  armed := true;
  succeeded := false;
end;

liveness "host completes a further access"
  armed & succeeded;
