const
  SEQ: 8;
  WINDOW: 4;
  SLOTS: 3;
  FWD_DEPTH: 2;
  REV_DEPTH: 2;
  HANDSHAKE: true;
  QUIET: true;
  REACK: true;
  PREMISES: true;

  -- ghost ids carry one lap bit above the sequence, so that a cell taken
  -- for one a lap away is caught
  IDS: 2 * SEQ;

type
  seq_t: 0..SEQ-1;
  id_t: 0..IDS-1;
  slot_t: scalarset(SLOTS);
  kind_t: enum { DATA, SYNC, RESTART_SYNC };
  slot_state_t: enum { FREE, HELD, DRAINING };

  cell_t: record
    kind: kind_t;
    seq: seq_t;
    oldest: seq_t;
    id: id_t;
  end;

  -- with one class ack_b adds nothing to ack_a, so a reply has one
  -- acknowledgment; undefined ack or nack stands for class 15
  reply_t: record
    ack: seq_t;
    echo: boolean;
    nack: seq_t;
    ack_id: id_t;
    nack_id: id_t;
  end;

var
  -- sender
  base: seq_t;
  next: seq_t;
  live: array [seq_t] of boolean;
  restart: boolean;
  resend: array [seq_t] of boolean;
  sync_queued: boolean;
  slot_of: array [seq_t] of slot_t;
  slot_state: array [slot_t] of slot_state_t;
  reading: slot_t;
  -- in_reset covers the reset and the quiet time after its release
  in_reset: boolean;
  reset_allowed: boolean;
  base_id: id_t;
  delivered: array [seq_t] of boolean;

  -- far end
  e: seq_t;
  held: array [seq_t] of id_t;
  echo_due: boolean;
  ack_due: boolean;
  e_id: id_t;

  -- lanes
  fwd: array [0..FWD_DEPTH-1] of cell_t;
  fwd_count: 0..FWD_DEPTH;
  rev: array [0..REV_DEPTH-1] of reply_t;
  rev_count: 0..REV_DEPTH;

-- sequence arithmetic
function sub(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function inc(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ;
end;

function id_sub(a: id_t; b: id_t): id_t;
begin
  return (a + IDS - b) % IDS;
end;

function id_add(a: id_t; n: 0..IDS): id_t;
begin
  return (a + n) % IDS;
end;

-- sender views
function outstanding(s: seq_t): boolean;
begin
  return sub(s, base) < sub(next, base);
end;

function oldest(): seq_t;
var s: seq_t;
begin
  s := base;
  while s != next do
    if live[s] then return s; end;
    s := inc(s);
  end;
  return next;
end;

function id_of(s: seq_t): id_t;
begin
  return id_add(base_id, sub(s, base));
end;

function next_id(): id_t;
begin
  return id_of(next);
end;

function window_open(): boolean;
begin
  return sub(next, base) < WINDOW;
end;

function lane_free(): boolean;
begin
  return isundefined(reading) & fwd_count < FWD_DEPTH;
end;

function resend_queued(): boolean;
begin
  for s: seq_t do
    if resend[s] then return true; end;
  end;
  return false;
end;

function live_id(p: id_t): boolean;
begin
  for s: seq_t do
    if live[s] & id_of(s) = p then return true; end;
  end;
  return false;
end;

function live_count(): 0..SEQ;
var n: 0..SEQ;
begin
  n := 0;
  for s: seq_t do
    if live[s] then n := n + 1; end;
  end;
  return n;
end;

function held_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for k: slot_t do
    if slot_state[k] = HELD then n := n + 1; end;
  end;
  return n;
end;

procedure push_cell(kind: kind_t; s: seq_t);
begin
  fwd[fwd_count].kind := kind;
  fwd[fwd_count].seq := s;
  fwd[fwd_count].oldest := oldest();
  fwd[fwd_count].id := id_of(s);
  fwd_count := fwd_count + 1;
end;

procedure pop_cell();
begin
  for i: 0..FWD_DEPTH-1 do
    if i + 1 < FWD_DEPTH then fwd[i] := fwd[i+1]; end;
  end;
  undefine fwd[FWD_DEPTH-1];
  fwd_count := fwd_count - 1;
end;

procedure pop_reply();
begin
  for i: 0..REV_DEPTH-1 do
    if i + 1 < REV_DEPTH then rev[i] := rev[i+1]; end;
  end;
  undefine rev[REV_DEPTH-1];
  rev_count := rev_count - 1;
end;

procedure release(s: seq_t);
var k: slot_t;
begin
  k := slot_of[s];
  if !isundefined(reading) & reading = k then
    slot_state[k] := DRAINING;
  else
    slot_state[k] := FREE;
  end;
  undefine slot_of[s];
  live[s] := false;
  resend[s] := false;
  delivered[s] := false;
end;

procedure sender_reset();
begin
  base := 0;
  next := 0;
  for s: seq_t do
    live[s] := false;
    resend[s] := false;
    delivered[s] := false;
    undefine slot_of[s];
  end;
  for k: slot_t do
    slot_state[k] := FREE;
  end;
  undefine reading;
  restart := HANDSHAKE;
  sync_queued := HANDSHAKE;
end;

-- far end
function gap(): boolean;
begin
  for s: seq_t do
    if !isundefined(held[s]) then return true; end;
  end;
  return false;
end;

procedure deliver(x: id_t);
begin
  for s: seq_t do
    if live[s] & id_of(s) = x then
      assert !delivered[s] "far end delivered a cell twice";
      delivered[s] := true;
    end;
  end;
end;

procedure deliver_held();
begin
  while !isundefined(held[e]) do
    deliver(held[e]);
    undefine held[e];
    e := inc(e);
    e_id := id_add(e_id, 1);
    ack_due := true;
  end;
end;

procedure far_end_take(c: cell_t);
var step: seq_t; d: seq_t; oldest_id: id_t; first_id: id_t;
begin
  oldest_id := id_sub(c.id, sub(c.seq, c.oldest));

  if c.kind = RESTART_SYNC then
    e := c.oldest;
    e_id := oldest_id;
    undefine held;
    echo_due := true;
    ack_due := false;
    return;
  end;

  first_id := e_id;

  step := sub(c.oldest, e);
  if (step >= 1 & step < WINDOW) | (step = WINDOW & c.kind = SYNC) then
    assert !PREMISES | id_sub(oldest_id, e_id) = step "oldest step taken across a lap";
    for i: 0..WINDOW-1 do
      if i < step then
        assert !PREMISES | !live_id(id_add(e_id, i)) "far end gave up a live cell";
        undefine held[(e + i) % SEQ];
      end;
    end;
    e := c.oldest;
    e_id := oldest_id;
    ack_due := true;
    deliver_held();
  elsif c.kind = SYNC & REACK then
    ack_due := true;
  end;

  if c.kind = DATA then
    d := sub(c.seq, e);
    if d = 0 then
      assert !PREMISES | c.id = e_id "far end took a cell from another lap";
      deliver(c.id);
      e := inc(e);
      e_id := id_add(e_id, 1);
      ack_due := true;
      deliver_held();
    elsif d < WINDOW then
      assert !PREMISES | c.id = id_add(e_id, d) "far end held a cell from another lap";
      held[c.seq] := c.id;
    else
      assert !PREMISES | (id_sub(e_id, c.id) >= 1 & id_sub(e_id, c.id) <= SEQ)
        "far end dropped a new cell as a duplicate";
      if REACK then ack_due := true; end;
    end;
  end;

  -- a step on oldest never moves e backwards
  if c.kind = DATA then
    assert !PREMISES | id_sub(oldest_id, first_id) < WINDOW | id_sub(first_id, oldest_id) <= WINDOW
      "data cell oldest outside -W to W-1 of e";
  else
    assert !PREMISES | id_sub(oldest_id, first_id) <= WINDOW | id_sub(first_id, oldest_id) < WINDOW
      "sync cell oldest outside -(W-1) to W of e";
  end;
end;

-- sender taking a reply
procedure apply_ack(a: seq_t; a_id: id_t);
var s: seq_t;
begin
  if sub(a, (base + SEQ - 1) % SEQ) <= sub((next + SEQ - 1) % SEQ, (base + SEQ - 1) % SEQ) then
    assert !PREMISES | id_sub(a_id, id_sub(base_id, 1)) <= sub(next, base)
      "acknowledgment accepted from another lap";
    s := base;
    while s != inc(a) do
      if live[s] then
        assert delivered[s] "cell released as acknowledged but not delivered";
        assert !PREMISES | (id_sub(e_id, id_of(s)) >= 1 & id_sub(e_id, id_of(s)) <= WINDOW)
          "cell released as acknowledged below e";
        release(s);
      end;
      s := inc(s);
    end;
    base := inc(a);
    base_id := id_add(a_id, 1);
  else
    assert !PREMISES | (id_sub(id_sub(base_id, 1), a_id) >= 1 & id_sub(id_sub(base_id, 1), a_id) <= SEQ)
      "acknowledgment ahead of the last cell sent";
  end;
end;

procedure apply_nack(n: seq_t; n_id: id_t);
begin
  if outstanding(n) & live[n] then
    assert !PREMISES | n_id = id_of(n) "nack accepted from another lap";
    resend[n] := true;
  end;
end;

procedure sender_take(r: reply_t);
begin
  if restart then
    if isundefined(r.ack) | !r.echo then return; end;
    restart := false;
  end;
  if !isundefined(r.ack) then apply_ack(r.ack, r.ack_id); end;
  if !isundefined(r.nack) then apply_nack(r.nack, r.nack_id); end;
end;

-- sender starts
ruleset k: slot_t do
  rule "start new cell"
    !in_reset & !restart & lane_free() & !resend_queued()
    & !sync_queued & window_open() & slot_state[k] = FREE
  ==>
  begin
    assert forall t: seq_t do !(live[t] & slot_of[t] = k) end
      "slot given to a new cell while its old cell holds it";
    slot_state[k] := HELD;
    slot_of[next] := k;
    live[next] := true;
    reading := k;
    push_cell(DATA, next);
    next := inc(next);
  end;
end;

ruleset s: seq_t do
  rule "start resend"
    !in_reset & lane_free() & resend[s] & live[s]
  ==>
  begin
    assert slot_state[slot_of[s]] = HELD "resend reads a slot its cell does not hold";
    resend[s] := false;
    reading := slot_of[s];
    push_cell(DATA, s);
  end;
end;

rule "start sync"
  !in_reset & lane_free() & !resend_queued() & sync_queued
==>
begin
  sync_queued := false;
  if !(outstanding(base) & live[base]) then
    if restart then
      push_cell(RESTART_SYNC, next);
    else
      push_cell(SYNC, next);
    end;
  end;
end;

rule "read done"
  !isundefined(reading)
==>
begin
  if slot_state[reading] = DRAINING then slot_state[reading] := FREE; end;
  undefine reading;
end;

-- sender events
ruleset s: seq_t do
  rule "expire"
    !in_reset & live[s]
  ==>
  begin
    release(s);
  end;
end;

rule "timeout"
  !in_reset & (restart | next != base)
==>
begin
  if restart then
    sync_queued := true;
  elsif live[base] then
    resend[base] := true;
  else
    sync_queued := true;
  end;
end;

rule "sender takes reply"
  rev_count > 0
==>
var r: reply_t;
begin
  r := rev[0];
  pop_reply();
  if !in_reset then sender_take(r); end;
end;

-- far end
rule "far end takes cell"
  fwd_count > 0
==>
var c: cell_t;
begin
  c := fwd[0];
  pop_cell();
  far_end_take(c);
end;

-- the one class gets ack_a exactly when its e has an unacknowledged change
-- or a restart echo is due; a nack may ride on any reply while a gap stays
ruleset with_nack: boolean do
  rule "far end sends reply"
    rev_count < REV_DEPTH & (ack_due | echo_due | with_nack) & (!with_nack | gap())
  ==>
  begin
    if ack_due | echo_due then
      rev[rev_count].ack := (e + SEQ - 1) % SEQ;
      rev[rev_count].ack_id := id_sub(e_id, 1);
      rev[rev_count].echo := echo_due;
      echo_due := false;
      ack_due := false;
    else
      rev[rev_count].echo := false;
    end;
    if with_nack then
      rev[rev_count].nack := e;
      rev[rev_count].nack_id := e_id;
    end;
    rev_count := rev_count + 1;
  end;
end;

-- corrupted cells are dropped whole
rule "cell lost"
  fwd_count > 0
==>
begin
  pop_cell();
end;

rule "reply lost"
  rev_count > 0
==>
begin
  pop_reply();
end;

-- core reset of the sender alone
rule "reset"
  reset_allowed & !in_reset
==>
begin
  -- ids of the new run start on a lap boundary at or after the old next, so
  -- id and sequence agree and no id is used twice
  if next_id() = 0 then base_id := 0;
  elsif next_id() <= SEQ then base_id := SEQ;
  else base_id := 0; end;
  sender_reset();
  in_reset := true;
end;

-- the reset and the quiet time after it outlast every cell and reply in flight
rule "reset release"
  in_reset & (!QUIET | (fwd_count = 0 & rev_count = 0 & !echo_due))
==>
begin
  in_reset := false;
end;

rule "forgo reset"
  reset_allowed
==>
begin
  reset_allowed := false;
end;

startstate "power up"
begin
  sender_reset();
  in_reset := false;
  reset_allowed := true;
  base_id := 0;

  e := 0;
  e_id := 0;
  undefine held;
  echo_due := false;
  ack_due := false;

  undefine fwd;
  fwd_count := 0;
  undefine rev;
  rev_count := 0;
end;

invariant "one held slot per live cell"
  live_count() = held_count();

invariant "queued resend only of a live cell"
  forall s: seq_t do resend[s] -> live[s] end;

invariant "slot read is never free"
  !isundefined(reading) -> slot_state[reading] != FREE;

invariant "draining only while read"
  forall k: slot_t do
    slot_state[k] = DRAINING -> (!isundefined(reading) & reading = k)
  end;

invariant "far end e from base to next"
  !PREMISES | restart | in_reset
  | id_sub(e_id, base_id) <= sub(next, base);

liveness "every outstanding cell settles"
  !in_reset & !restart & base = next;
