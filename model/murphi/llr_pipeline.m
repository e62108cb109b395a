const
  C: 1;
  SEQ: 8;
  WINDOW: 2;
  CHUNK: 2;
  CHUNKS: 3;
  RING: 3;
  QUADS: SEQ / CHUNK;
  QUEUE: 2;
  POOL: 1;
  -- allocation limit on f - base, scaled from 36 for a window of 32
  SPAN: WINDOW + 2;
  -- classes that also take nacks, timeouts, ticks and budget writes; the
  -- others only allocate, start and get acknowledged, and so compete for
  -- chunks
  BUSY: 1;
  EVENTS: C + 2 * BUSY;
  NACK_CHOICES: BUSY * (WINDOW + 1);
  INTAKE_CYCLES: 8;
  WAIT_LIMIT: 12;

  -- a lookup result counts only if its key is live in the stamp-read cycle
  LIVE_AT_L1: true;
  -- a lookup hit holds its chunk in the L2 cycle
  HOLD_AT_L2: true;

  -- Ages are counted in scaled ticks. AGE_HELD stands for 253, the held
  -- age and the largest budget, and a budget of 1 for any smaller one, so
  -- that a raise, a lowering and a write of 0 can all be made. A tick may come
  -- in any cycle and ages every live stamp of its class. The stamps' 8-bit
  -- arithmetic, the rewrite at tick + 2 with a first start taking
  -- precedence, and the resend queue's own copies of the stamps are left
  -- out: entries and lookups read the age of their slot. Nothing counts
  -- cycles, so the 160-cycle bound on a release is not checked.
  AGE_HELD: 2;
  BUDGET: 1;
  -- a busy class's budget may be written in any cycle with a value below
  -- WRITES, and 0 leaves it at BUDGET
  WRITES: 0;
  -- the checks also accept the budget of the cycle before, as if a write
  -- were in force only from the second cycle after it
  SETTLE: false;
  -- a stamp that reaches AGE_HELD stays there; without it ages wrap
  HELD_STAMPS: true;

type
  class_t: 0..C-1;
  seq_t: 0..SEQ-1;
  quad_t: 0..QUADS-1;
  chunk_t: scalarset(CHUNKS);
  low_t: 0..CHUNK-1;
  slot_t: record
    chunk: chunk_t;
    low: low_t;
  end;
  row_t: 1..2;
  ring_t: 0..RING-1;
  queue_t: 0..QUEUE-1;
  age_t: 0..AGE_HELD;

  cell_t: record
    cls: class_t;
    seq: seq_t;
  end;

  klass_t: record
    base: seq_t;
    next: seq_t;
    oldest: seq_t;
    sync_request: boolean;
    timeout_lookup: boolean;
    pool: 0..POOL;
    alloc: seq_t;
    ring: array [ring_t] of chunk_t;
    first_quad: quad_t;
    count: 0..RING;
    push: chunk_t;
    released: boolean;
    new_ready: boolean;
    sync_ready: boolean;
    admit: boolean;
    want: boolean;
  end;

  entry_t: record
    valid: boolean;
    ok: boolean;
    cls: class_t;
    seq: seq_t;
    slot: slot_t;
    stamp_ok: boolean;
  end;

  lookup_t: record
    valid: boolean;
    timeout: boolean;
    cls: class_t;
    seq: seq_t;
    hit: boolean;
    slot: slot_t;
    stamp_ok: boolean;
  end;

  op_kind_t: enum { NO_OP, FORMAT_READ, PREFETCH_READ, WRITE };
  op_t: record
    kind: op_kind_t;
    slot: slot_t;
    row: row_t;
    cell: cell_t;
  end;

  start_kind_t: enum { NEW_CELL, RESEND, SYNC_CELL };
  flight_t: record
    kind: start_kind_t;
    cls: class_t;
    seq: seq_t;
    slot: slot_t;
    from_buffer: boolean;
  end;

  intake_t: record
    cls: class_t;
    seq: seq_t;
    slot: slot_t;
    row: row_t;
    granted: boolean;
  end;

  rx_stage_t: enum { RX_IDLE, RX_HEADER, RX_A, RX_GAP, RX_B, RX_N };
  ack_t: record
    cls: class_t;
    seq: seq_t;
  end;

  offsets_t: record
    moved: seq_t;
    sent: seq_t;
    live: seq_t;
  end;

  expiry_t: record
    cls: class_t;
    seq: seq_t;
    live: boolean;
    slot: slot_t;
    stamp_ok: boolean;
    budget: age_t;
  end;

  -- cell is a ghost: the cell whose first row the register holds, if any
  buffer_t: record
    valid: boolean;
    slot: slot_t;
    cell: cell_t;
  end;

  port_t: record
    cls: array [class_t] of klass_t;
    in_use: array [chunk_t] of boolean;
    candidate: chunk_t;
    holdoff: 0..3;
    free_late: 0..CHUNKS;

    -- age is the stamp's age as the checks read it, in scaled ticks
    age: array [chunk_t] of array [low_t] of age_t;
    budget: array [class_t] of age_t;
    budget_before: array [class_t] of age_t;

    -- ghosts: rows written by the slot's present owner, its stamp written by
    -- that owner's start, and a true age of AGE_HELD or more
    written: array [chunk_t] of array [low_t] of array [row_t] of boolean;
    stamped: array [chunk_t] of array [low_t] of boolean;
    held_long: array [chunk_t] of array [low_t] of boolean;

    queue: array [queue_t] of entry_t;
    tail: 0..QUEUE;

    key: lookup_t;
    first: lookup_t;
    second: lookup_t;
    nack_result: lookup_t;
    lookup_done: boolean;

    prefetch: lookup_t;
    on_the_way: buffer_t;
    buffer: buffer_t;

    op: op_t;
    intake: intake_t;

    phase: 0..9;
    flight: flight_t;

    rx: rx_stage_t;
    nack: ack_t;
    ack_a: ack_t;
    ack_b: ack_t;
    offsets: offsets_t;

    visit: class_t;
    check_first: expiry_t;
    check_second: expiry_t;

    -- waits bounded by the document: first beat to both rows written, a
    -- pending prefetch to its read, a releasable chunk to its release
    intake_age: 0..INTAKE_CYCLES;
    prefetch_wait: 0..WAIT_LIMIT;
    release_wait: array [class_t] of 0..WAIT_LIMIT;
  end;

var
  p: port_t;

function sub(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function quad(s: seq_t): quad_t;
begin
  return s / CHUNK;
end;

function live(c: class_t; s: seq_t): boolean;
begin
  return sub(s, p.cls[c].oldest) < sub(p.cls[c].next, p.cls[c].oldest);
end;

function base_live(c: class_t): boolean;
begin
  return p.cls[c].oldest = p.cls[c].base & p.cls[c].next != p.cls[c].base;
end;

-- ring lookup: the slot of s, if s has one
function has_slot(c: class_t; s: seq_t): boolean;
begin
  return (quad(s) + QUADS - p.cls[c].first_quad) % QUADS < p.cls[c].count;
end;

function chunk_at(c: class_t; s: seq_t): chunk_t;
begin
  return p.cls[c].ring[(quad(s) + QUADS - p.cls[c].first_quad) % QUADS];
end;

procedure set_slot(var k: slot_t; c: class_t; s: seq_t);
begin
  k.chunk := chunk_at(c, s);
  k.low := s % CHUNK;
end;

function past(a: age_t; b: age_t): boolean;
begin
  return b != 0 & a >= b;
end;

-- owner of a slot by the rings, for the data checks
function owns(c: class_t; s: seq_t; k: slot_t): boolean;
begin
  return has_slot(c, s) & chunk_at(c, s) = k.chunk & s % CHUNK = k.low;
end;

function free_chunks(): 0..CHUNKS;
var n: 0..CHUNKS;
begin
  n := 0;
  for k: chunk_t do
    if !p.in_use[k] then n := n + 1; end;
  end;
  return n;
end;

function reading_chunk(c: chunk_t): boolean;
begin
  -- a started cell holds its chunk until its second row read is issued
  if p.phase <= 4 & p.flight.kind != SYNC_CELL & p.flight.slot.chunk = c then
    return true;
  end;
  if p.prefetch.valid & p.prefetch.slot.chunk = c then
    return true;
  end;
  if HOLD_AT_L2 & p.second.valid & p.second.hit & p.second.slot.chunk = c then
    return true;
  end;
  return false;
end;

function queued(c: class_t; s: seq_t): boolean;
begin
  for q: queue_t do
    if q < p.tail & p.queue[q].valid & p.queue[q].cls = c & p.queue[q].seq = s then
      return true;
    end;
  end;
  return false;
end;

function in_intake(c: class_t): 0..1;
begin
  if !isundefined(p.intake.cls) & p.intake.cls = c then return 1; end;
  return 0;
end;

procedure append(var n: port_t; c: class_t; s: seq_t; k: slot_t; stamp_ok: boolean);
begin
  n.queue[n.tail].valid := true;
  n.queue[n.tail].ok := false;
  n.queue[n.tail].cls := c;
  n.queue[n.tail].seq := s;
  n.queue[n.tail].slot := k;
  n.queue[n.tail].stamp_ok := stamp_ok;
  n.tail := n.tail + 1;
end;

-- a class's sequences are shifted down by a chunk once its base reaches 2,
-- which keeps every base at 0 or 1. The shift is a symmetry, because all
-- sequence arithmetic is modular and rings are indexed by quad differences.
function shifted(s: seq_t): seq_t;
begin
  return (s + SEQ - CHUNK) % SEQ;
end;

procedure normalize(var n: port_t);
begin
  for c: class_t do
    while n.cls[c].base >= CHUNK do
      n.cls[c].base := shifted(n.cls[c].base);
      n.cls[c].next := shifted(n.cls[c].next);
      n.cls[c].oldest := shifted(n.cls[c].oldest);
      n.cls[c].alloc := shifted(n.cls[c].alloc);
      n.cls[c].first_quad := (n.cls[c].first_quad + QUADS - 1) % QUADS;
      if !isundefined(n.nack.cls) & n.nack.cls = c then n.nack.seq := shifted(n.nack.seq); end;
      if !isundefined(n.ack_a.cls) & n.ack_a.cls = c then n.ack_a.seq := shifted(n.ack_a.seq); end;
      if !isundefined(n.ack_b.cls) & n.ack_b.cls = c then n.ack_b.seq := shifted(n.ack_b.seq); end;
      if n.key.valid & n.key.cls = c then n.key.seq := shifted(n.key.seq); end;
      if n.first.valid & n.first.cls = c then n.first.seq := shifted(n.first.seq); end;
      if n.second.valid & n.second.cls = c then n.second.seq := shifted(n.second.seq); end;
      if n.prefetch.valid & n.prefetch.cls = c then n.prefetch.seq := shifted(n.prefetch.seq); end;
      if !isundefined(n.nack_result.cls) & n.nack_result.cls = c then
        n.nack_result.seq := shifted(n.nack_result.seq);
      end;
      for q: queue_t do
        if n.queue[q].valid & n.queue[q].cls = c then n.queue[q].seq := shifted(n.queue[q].seq); end;
      end;
      if !isundefined(n.flight.cls) & n.flight.cls = c then n.flight.seq := shifted(n.flight.seq); end;
      if !isundefined(n.intake.cls) & n.intake.cls = c then n.intake.seq := shifted(n.intake.seq); end;
      if n.op.kind = PREFETCH_READ & n.op.cell.cls = c then n.op.cell.seq := shifted(n.op.cell.seq); end;
      if !isundefined(n.on_the_way.cell.cls) & n.on_the_way.cell.cls = c then
        n.on_the_way.cell.seq := shifted(n.on_the_way.cell.seq);
      end;
      if !isundefined(n.buffer.cell.cls) & n.buffer.cell.cls = c then
        n.buffer.cell.seq := shifted(n.buffer.cell.seq);
      end;
      if n.check_first.live & n.check_first.cls = c then n.check_first.seq := shifted(n.check_first.seq); end;
      if n.check_second.live & n.check_second.cls = c then n.check_second.seq := shifted(n.check_second.seq); end;
    end;
  end;
end;

-- one core cycle; hub, timer and tick come in through event, the receive
-- lane through rx, and a budget write of write - 1 through write
procedure cycle(event: 0..EVENTS; rx: 0..16; choice: chunk_t; write: 0..WRITES);
var n: port_t;
    k: slot_t;
    c: class_t;
    s: seq_t;
    a: seq_t;
    hole: 0..QUEUE;
    picked: boolean;
    queue_taken: boolean;
begin
  n := p;
  for d: class_t do n.cls[d].released := false; end;

  -- tick: every live stamp of the class ages by one
  if event > C & event <= C + BUSY then
    c := event - C - 1;
    s := p.cls[c].oldest;
    while live(c, s) do
      set_slot(k, c, s);
      if p.age[k.chunk][k.low] + 1 = AGE_HELD then
        n.held_long[k.chunk][k.low] := true;
      end;
      if p.age[k.chunk][k.low] < AGE_HELD then
        n.age[k.chunk][k.low] := p.age[k.chunk][k.low] + 1;
      elsif !HELD_STAMPS then
        n.age[k.chunk][k.low] := 0;
      end;
      s := (s + 1) % SEQ;
    end;
  end;

  -- budget register, in force from the next cycle
  n.budget_before := p.budget;
  if write > 0 then
    n.budget[0] := write - 1;
  end;

  -- replay SRAM performs the operation registered at the last edge
  undefine n.on_the_way;
  if p.op.kind = FORMAT_READ then
    assert owns(p.flight.cls, p.flight.seq, p.op.slot) & p.written[p.op.slot.chunk][p.op.slot.low][p.op.row]
      "formatter read a row its cell does not hold";
  elsif p.op.kind = PREFETCH_READ then
    n.on_the_way.valid := true;
    n.on_the_way.slot := p.op.slot;
    if owns(p.op.cell.cls, p.op.cell.seq, p.op.slot) & p.written[p.op.slot.chunk][p.op.slot.low][1] then
      n.on_the_way.cell := p.op.cell;
    end;
  elsif p.op.kind = WRITE then
    assert owns(p.intake.cls, p.intake.seq, p.op.slot) "write into a slot its cell does not own";
    n.written[p.op.slot.chunk][p.op.slot.low][p.op.row] := true;
  end;

  -- resend buffer takes the row read at the edge before
  if !isundefined(p.on_the_way.slot.chunk) then
    n.buffer := p.on_the_way;
  end;

  -- a buffered resend takes its first row words at S + 4 to S + 7, from
  -- the register as loaded in cycles S + 3 to S + 6
  if p.phase >= 3 & p.phase <= 6 & p.flight.kind = RESEND & p.flight.from_buffer then
    assert !isundefined(p.buffer.cell.cls)
           & p.buffer.cell.cls = p.flight.cls & p.buffer.cell.seq = p.flight.seq
      "resend took another cell's row from the resend buffer";
  end;

  -- bounded waits
  if !isundefined(p.intake.cls) then
    assert p.intake_age < INTAKE_CYCLES "both rows of a cell not written within 8 cycles of its first beat";
    n.intake_age := p.intake_age + 1;
  else
    n.intake_age := 0;
  end;
  if p.prefetch.valid then
    assert p.prefetch_wait < WAIT_LIMIT "prefetch read not issued";
    n.prefetch_wait := p.prefetch_wait + 1;
  else
    n.prefetch_wait := 0;
  end;
  for d: class_t do
    if p.cls[d].count > 0 & quad(p.cls[d].oldest) != p.cls[d].first_quad then
      assert p.release_wait[d] < WAIT_LIMIT "chunk below oldest not released";
      n.release_wait[d] := p.release_wait[d] + 1;
    else
      n.release_wait[d] := 0;
    end;
  end;

  -- holding register: the SRAM takes a granted write, then the next beat
  if !isundefined(p.intake.cls) & p.intake.granted then
    if p.intake.row = 1 then
      n.intake.row := 2;
      n.intake.granted := false;
    else
      n.cls[p.intake.cls].pool := p.cls[p.intake.cls].pool + 1;
      undefine n.intake;
    end;
  end;

  -- chunk release, one per class, unless a read of the chunk is under way
  for c: class_t do
    if p.cls[c].count > 0 & quad(p.cls[c].oldest) != p.cls[c].first_quad
       & !reading_chunk(p.cls[c].ring[0]) then
      n.in_use[p.cls[c].ring[0]] := false;
      for i: low_t do
        n.written[p.cls[c].ring[0]][i][1] := false;
        n.written[p.cls[c].ring[0]][i][2] := false;
        n.stamped[p.cls[c].ring[0]][i] := false;
        n.age[p.cls[c].ring[0]][i] := 0;
        n.held_long[p.cls[c].ring[0]][i] := false;
      end;
      for i: ring_t do
        if i + 1 < p.cls[c].count then
          n.cls[c].ring[i] := p.cls[c].ring[i + 1];
        else
          undefine n.cls[c].ring[i];
        end;
      end;
      n.cls[c].count := p.cls[c].count - 1;
      n.cls[c].first_quad := (p.cls[c].first_quad + 1) % QUADS;
      if !isundefined(n.buffer.slot.chunk) & n.buffer.slot.chunk = p.cls[c].ring[0] then
        n.buffer.valid := false;
      end;
      if !isundefined(n.on_the_way.slot.chunk) & n.on_the_way.slot.chunk = p.cls[c].ring[0] then
        n.on_the_way.valid := false;
      end;
    end;
  end;

  -- a pushed chunk joins its ring one edge after the allocation
  for c: class_t do
    if !isundefined(p.cls[c].push) then
      n.cls[c].ring[n.cls[c].count] := p.cls[c].push;
      n.cls[c].count := n.cls[c].count + 1;
      undefine n.cls[c].push;
    end;
  end;

  -- expiry check: oldest and its slot, then the stamp, then the compare
  c := p.visit;
  n.visit := (p.visit + 1) % C;
  undefine n.check_first;
  n.check_first.live := live(c, p.cls[c].oldest) & p.budget[c] != 0;
  if n.check_first.live then
    n.check_first.cls := c;
    n.check_first.seq := p.cls[c].oldest;
    set_slot(n.check_first.slot, c, p.cls[c].oldest);
  end;
  n.check_second := p.check_first;
  if p.first.valid then
    -- the lookup has the stamp read port in its L1 cycle
    undefine n.check_second;
    n.check_second.live := false;
  elsif p.check_first.live then
    n.check_second.stamp_ok := p.stamped[p.check_first.slot.chunk][p.check_first.slot.low]
                               & owns(p.check_first.cls, p.check_first.seq, p.check_first.slot);
    n.check_second.budget := p.budget[p.check_first.cls];
  end;
  if p.check_second.live
     & past(p.age[p.check_second.slot.chunk][p.check_second.slot.low], p.check_second.budget)
     & p.rx != RX_A & p.rx != RX_B then
    c := p.check_second.cls;
    if p.cls[c].oldest = p.check_second.seq & live(c, p.check_second.seq) then
      assert p.check_second.stamp_ok "expiry compared a stale stamp";
      assert past(p.age[p.check_second.slot.chunk][p.check_second.slot.low], p.budget[c])
             | SETTLE & past(p.age[p.check_second.slot.chunk][p.check_second.slot.low], p.budget_before[c])
        "cell released before its age reached the budget in force";
      n.cls[c].oldest := (p.cls[c].oldest + 1) % SEQ;
      n.cls[c].released := true;
    end;
  end;

  -- commit stages A and B
  if (p.rx = RX_A & !isundefined(p.ack_a.cls)) | (p.rx = RX_B & !isundefined(p.ack_b.cls)) then
    if p.rx = RX_A then c := p.ack_a.cls; a := p.ack_a.seq;
    else c := p.ack_b.cls; a := p.ack_b.seq; end;
    if p.offsets.moved <= p.offsets.sent & p.offsets.moved != 0 then
      n.cls[c].base := (a + 1) % SEQ;
      n.cls[c].timeout_lookup := false;
      if p.offsets.live < p.offsets.moved then
        n.cls[c].oldest := (a + 1) % SEQ;
      end;
      n.cls[c].released := true;
    end;
  end;

  -- stage N and a timeout lookup result both reach the queue at G + 4
  queue_taken := false;
  if p.rx = RX_N & !isundefined(p.nack.cls) then
    c := p.nack.cls;
    s := p.nack.seq;
    if live(c, s) & p.nack_result.hit then
      assert p.nack_result.stamp_ok "nack age checked on a stale stamp";
      if !past(n.age[p.nack_result.slot.chunk][p.nack_result.slot.low], p.budget[c])
         & p.tail < QUEUE & !queued(c, s) then
        append(n, c, s, p.nack_result.slot, p.nack_result.stamp_ok);
        queue_taken := true;
      end;
    end;
  end;

  -- lookup L2 result to its requester
  if p.second.valid then
    if p.second.timeout then
      if p.second.hit then
        if queue_taken then
          -- looked up again only if the result would have been queued
          if live(p.second.cls, p.second.seq)
             & !past(n.age[p.second.slot.chunk][p.second.slot.low], p.budget[p.second.cls]) then
            n.cls[p.second.cls].timeout_lookup := true;
          end;
        elsif n.tail < QUEUE & !queued(p.second.cls, p.second.seq) then
          append(n, p.second.cls, p.second.seq, p.second.slot, p.second.stamp_ok);
        end;
      end;
    else
      n.nack_result := p.second;
      n.lookup_done := true;
      if p.second.hit then
        n.prefetch := p.second;
      end;
    end;
  end;

  -- lookup L1: stamp read
  n.second := p.first;
  if !p.first.valid then undefine n.second; n.second.valid := false; end;
  if p.first.valid & p.first.hit & LIVE_AT_L1 & !live(p.first.cls, p.first.seq) then
    n.second.hit := false;
    undefine n.second.slot;
  elsif p.first.valid & p.first.hit then
    n.second.stamp_ok := p.stamped[p.first.slot.chunk][p.first.slot.low]
                         & owns(p.first.cls, p.first.seq, p.first.slot);
  end;

  -- lookup L0: ring read
  n.first := p.key;
  if !p.key.valid then undefine n.first; n.first.valid := false; end;
  if p.key.valid then
    n.first.hit := has_slot(p.key.cls, p.key.seq);
    if n.first.hit then
      set_slot(n.first.slot, p.key.cls, p.key.seq);
    end;
  end;

  -- resend queue: validity flags for the pick, drops, and the lowest hole;
  -- liveness is checked against oldest as this cycle's releases leave it
  for q: queue_t do
    if q < p.tail & p.queue[q].valid then
      c := p.queue[q].cls;
      s := p.queue[q].seq;
      if sub(s, n.cls[c].oldest) < sub(p.cls[c].next, n.cls[c].oldest)
         & !past(n.age[p.queue[q].slot.chunk][p.queue[q].slot.low], p.budget[c]) then
        n.queue[q].ok := true;
      else
        undefine n.queue[q];
        n.queue[q].valid := false;
      end;
    end;
  end;

  -- scheduler pick from the flags registered in the cycle before
  picked := false;
  if p.phase = 9 then
    for q: queue_t do
      if !picked & q < p.tail & p.queue[q].valid & p.queue[q].ok then
        picked := true;
        undefine n.queue[q];
        n.queue[q].valid := false;
        n.flight.kind := RESEND;
        n.flight.cls := p.queue[q].cls;
        n.flight.seq := p.queue[q].seq;
        n.flight.slot := p.queue[q].slot;
        n.flight.from_buffer := false;
        assert live(n.flight.cls, n.flight.seq)
               & (!past(p.age[p.queue[q].slot.chunk][p.queue[q].slot.low], p.budget[n.flight.cls])
                  | SETTLE & !past(p.age[p.queue[q].slot.chunk][p.queue[q].slot.low],
                                   p.budget_before[n.flight.cls]))
          "resend of a cell that is released or past its budget";
        assert !p.held_long[p.queue[q].slot.chunk][p.queue[q].slot.low] | p.budget[n.flight.cls] = 0
               | SETTLE & p.budget_before[n.flight.cls] = 0
          "resend of a cell held past every budget";
        assert owns(n.flight.cls, n.flight.seq, n.flight.slot) "resend of a slot its cell does not own";
        assert p.queue[q].stamp_ok "resend age checked on a stale stamp";
      end;
    end;
    for c: class_t do
      if !picked & p.cls[c].sync_ready & !p.cls[c].released then
        picked := true;
        n.flight.kind := SYNC_CELL;
        n.flight.cls := c;
        n.flight.seq := p.cls[c].next;
        undefine n.flight.slot;
        n.flight.from_buffer := false;
      end;
    end;
    for c: class_t do
      if !picked & p.cls[c].new_ready then
        picked := true;
        n.flight.kind := NEW_CELL;
        n.flight.cls := c;
        n.flight.seq := p.cls[c].next;
        assert has_slot(c, p.cls[c].next) "new cell without a slot";
        set_slot(n.flight.slot, c, p.cls[c].next);
        n.flight.from_buffer := false;
      end;
    end;
    if picked then n.phase := 0; end;
    assert picked | forall d: class_t do !p.cls[d].new_ready & (p.cls[d].released | !p.cls[d].sync_ready) end
      "free lane idle while a cell is ready";
  else
    n.phase := p.phase + 1;
    if p.phase = 8 then undefine n.flight; end;
  end;

  -- state written at S + 1
  if p.phase = 0 then
    c := p.flight.cls;
    if p.flight.kind = NEW_CELL then
      n.cls[c].next := (n.cls[c].next + 1) % SEQ;
      n.cls[c].pool := n.cls[c].pool - 1;
      n.stamped[p.flight.slot.chunk][p.flight.slot.low] := true;
      n.age[p.flight.slot.chunk][p.flight.slot.low] := 0;
      n.held_long[p.flight.slot.chunk][p.flight.slot.low] := false;
    elsif p.flight.kind = SYNC_CELL then
      n.cls[c].sync_request := false;
    end;
  end;

  -- a resend uses the buffer if it holds the resend's slot in cycle S
  if p.phase = 0 & p.flight.kind = RESEND then
    n.flight.from_buffer := !isundefined(p.buffer.slot.chunk) & p.buffer.valid & p.buffer.slot = p.flight.slot;
  end;

  -- SRAM requests for the next edge: formatter, prefetch, write
  undefine n.op;
  n.op.kind := NO_OP;
  if p.phase = 0 & p.flight.kind != SYNC_CELL & !n.flight.from_buffer then
    n.op.kind := FORMAT_READ;
    n.op.slot := p.flight.slot;
    n.op.row := 1;
  elsif p.phase = 4 & p.flight.kind != SYNC_CELL then
    n.op.kind := FORMAT_READ;
    n.op.slot := p.flight.slot;
    n.op.row := 2;
  elsif p.prefetch.valid & !(p.phase <= 6 & p.flight.kind = RESEND & n.flight.from_buffer) then
    n.op.kind := PREFETCH_READ;
    n.op.slot := p.prefetch.slot;
    n.op.row := 1;
    n.op.cell.cls := p.prefetch.cls;
    n.op.cell.seq := p.prefetch.seq;
    undefine n.prefetch;
    n.prefetch.valid := false;
    -- the buffer is invalid from the read's issue until the row is in
    n.buffer.valid := false;
  elsif !isundefined(p.intake.cls) & !p.intake.granted then
    n.op.kind := WRITE;
    n.op.slot := p.intake.slot;
    n.op.row := p.intake.row;
    n.intake.granted := true;
  end;

  -- close the lowest hole
  hole := QUEUE;
  for q: queue_t do
    if hole = QUEUE & q < n.tail & !n.queue[q].valid then hole := q; end;
  end;
  if hole < QUEUE then
    for q: queue_t do
      if q >= hole & q + 1 < n.tail then n.queue[q] := n.queue[q + 1]; end;
    end;
    n.tail := n.tail - 1;
    undefine n.queue[n.tail];
    n.queue[n.tail].valid := false;
  end;

  -- lookup arbiter: a new header's nack first, else the lowest timeout
  undefine n.key;
  n.key.valid := false;
  if p.rx = RX_IDLE & rx >= 2 & rx <= 1 + NACK_CHOICES then
    c := (rx - 2) / (WINDOW + 1);
    s := (p.cls[c].base + (rx - 2) % (WINDOW + 1)) % SEQ;
    n.nack.cls := c;
    n.nack.seq := s;
    n.key.valid := true;
    n.key.timeout := false;
    n.key.cls := c;
    n.key.seq := s;
  else
    for c: class_t do
      if !n.key.valid & p.cls[c].timeout_lookup then
        n.key.valid := true;
        n.key.timeout := true;
        n.key.cls := c;
        n.key.seq := p.cls[c].base;
        n.cls[c].timeout_lookup := false;
      end;
    end;
  end;

  -- receive lane: header, then cell end with its acknowledgments
  if p.rx = RX_IDLE then
    if rx = 1 then
      n.rx := RX_HEADER;
      undefine n.nack;
      n.lookup_done := true;
      undefine n.nack_result;
    elsif rx >= 2 & rx <= 1 + NACK_CHOICES then
      n.rx := RX_HEADER;
      n.lookup_done := false;
    end;
  elsif p.rx = RX_HEADER then
    if rx = 1 then
      n.rx := RX_IDLE;
    elsif rx >= 2 then
      n.rx := RX_A;
      undefine n.ack_a;
      undefine n.ack_b;
      if (rx - 2) / (WINDOW + 1) > 0 then
        c := ((rx - 2) / (WINDOW + 1) - 1) / WINDOW;
        n.ack_a.cls := c;
        n.ack_a.seq := (p.cls[c].base + SEQ - 1 + ((rx - 2) / (WINDOW + 1) - 1) % WINDOW + 1) % SEQ;
        if (rx - 2) % (WINDOW + 1) > 0 then
          n.ack_b.cls := (c + 1) % C;
          n.ack_b.seq := (p.cls[(c + 1) % C].base + SEQ - 1 + (rx - 2) % (WINDOW + 1)) % SEQ;
        end;
      end;
      if !isundefined(n.ack_a.cls) then
        c := n.ack_a.cls;
        n.offsets.moved := sub((n.ack_a.seq + 1) % SEQ, p.cls[c].base);
        n.offsets.sent := sub(p.cls[c].next, p.cls[c].base);
        n.offsets.live := sub(p.cls[c].oldest, p.cls[c].base);
      end;
    end;
  elsif p.rx = RX_A then
    n.rx := RX_GAP;
  elsif p.rx = RX_GAP then
    n.rx := RX_B;
    if !isundefined(p.ack_b.cls) then
      c := p.ack_b.cls;
      n.offsets.moved := sub((p.ack_b.seq + 1) % SEQ, p.cls[c].base);
      n.offsets.sent := sub(p.cls[c].next, p.cls[c].base);
      n.offsets.live := sub(p.cls[c].oldest, p.cls[c].base);
    end;
  elsif p.rx = RX_B then
    n.rx := RX_N;
  elsif p.rx = RX_N then
    n.rx := RX_IDLE;
    undefine n.nack_result;
    n.lookup_done := true;
    undefine n.nack;
    undefine n.ack_a;
    undefine n.ack_b;
    undefine n.offsets;
  end;

  -- hub cell: allocation at its first beat
  if event >= 1 & event <= C then
    c := event - 1;
    s := p.cls[c].alloc;
    assert p.cls[c].admit & isundefined(p.cls[c].push) "hub cell dropped";
    if s % CHUNK = 0 then
      assert p.holdoff = 0 & !isundefined(p.candidate) & p.cls[c].count < RING "hub cell dropped for want of a chunk";
      k.chunk := p.candidate;
      k.low := 0;
      assert !reading_chunk(p.candidate) & !p.in_use[p.candidate]
        "chunk given to a new cell while a read of it is under way";
      for q: queue_t do
        assert !(q < p.tail & p.queue[q].valid & p.queue[q].slot.chunk = p.candidate)
          "chunk given to a new cell while a resend of it is queued";
      end;
      assert !p.buffer.valid | p.buffer.slot.chunk != p.candidate
        "chunk given to a new cell while the resend buffer holds it";
      n.in_use[p.candidate] := true;
      n.cls[c].push := p.candidate;
      n.holdoff := 3;
      for i: low_t do
        n.written[p.candidate][i][1] := false;
        n.written[p.candidate][i][2] := false;
        n.stamped[p.candidate][i] := false;
        n.age[p.candidate][i] := 0;
        n.held_long[p.candidate][i] := false;
      end;
    else
      assert p.cls[c].count > 0 & (quad(s) + QUADS - p.cls[c].first_quad) % QUADS = p.cls[c].count - 1
        "allocated sequence outside the last chunk";
      set_slot(k, c, s);
    end;
    n.cls[c].alloc := (s + 1) % SEQ;
    n.intake.cls := c;
    n.intake.seq := s;
    n.intake.slot := k;
    n.intake.row := 1;
    n.intake.granted := false;
  elsif p.holdoff > 0 then
    n.holdoff := p.holdoff - 1;
  end;

  -- timer fires, unless base moves in the same cycle
  if event > C + BUSY & n.cls[event - C - BUSY - 1].base = p.cls[event - C - BUSY - 1].base then
    c := event - C - BUSY - 1;
    if base_live(c) then
      n.cls[c].timeout_lookup := true;
    else
      n.cls[c].sync_request := true;
    end;
  end;

  -- registered flags
  for c: class_t do
    if n.cls[c].sync_request & n.cls[c].oldest = n.cls[c].base & n.cls[c].next != n.cls[c].base then
      n.cls[c].sync_request := false;
    end;
    n.cls[c].new_ready := p.cls[c].pool > 0 & sub(p.cls[c].next, p.cls[c].base) < WINDOW;
    n.cls[c].sync_ready := p.cls[c].sync_request & !base_live(c);
    n.cls[c].admit := sub(p.cls[c].alloc, p.cls[c].base) < SPAN
                      & p.cls[c].pool + in_intake(c) < POOL + 1;
    n.cls[c].want := p.cls[c].pool + in_intake(c) = 0
                     & sub(p.cls[c].alloc, p.cls[c].base) < WINDOW
                     & p.free_late >= 2 & p.cls[c].count + 2 <= RING;
  end;
  n.free_late := free_chunks();
  if !p.in_use[choice] then
    n.candidate := choice;
  else
    undefine n.candidate;
  end;

  if !n.buffer.valid & !(n.phase <= 6 & n.flight.kind = RESEND & n.flight.from_buffer) then
    undefine n.buffer;
    n.buffer.valid := false;
  end;
  normalize(n);
  p := n;
end;

-- the free-chunk candidate is kept while it stays free, else any free chunk
-- is taken; the port takes the lowest, and chunks are symmetric otherwise
function candidate_choice(j: chunk_t): boolean;
begin
  if !isundefined(p.candidate) & !p.in_use[p.candidate] then
    return j = p.candidate;
  end;
  return !p.in_use[j] | free_chunks() = 0;
end;

ruleset event: 0..EVENTS; rx: 0..16; choice: chunk_t; write: 0..WRITES do
  rule "cycle"
    (event = 0
     | (event <= C & p.cls[event - 1].want & isundefined(p.intake.cls))
     | (event > C & event <= C + BUSY)
     | (event > C + BUSY & p.cls[event - C - BUSY - 1].next != p.cls[event - C - BUSY - 1].base))
    & (rx = 0
       | (p.rx = RX_IDLE & rx <= 1)
       | (p.rx = RX_IDLE & rx >= 2 & rx <= 1 + NACK_CHOICES
          & (rx - 2) % (WINDOW + 1) < sub(p.cls[(rx - 2) / (WINDOW + 1)].next, p.cls[(rx - 2) / (WINDOW + 1)].base))
       | (p.rx = RX_HEADER & p.lookup_done & !p.prefetch.valid & isundefined(p.on_the_way.slot.chunk)
          & (rx = 1 | (rx >= 2 & (rx - 2) / (WINDOW + 1) <= C * WINDOW
                       & ((rx - 2) / (WINDOW + 1) > 0 & C > 1 | (rx - 2) % (WINDOW + 1) = 0)))))
    & candidate_choice(choice)
  ==>
  begin
    cycle(event, rx, choice, write);
  end;
end;

ruleset first: chunk_t do
startstate "core reset"
begin
  undefine p;
  for c: class_t do
    p.cls[c].base := 0;
    p.cls[c].next := 0;
    p.cls[c].oldest := 0;
    p.cls[c].sync_request := false;
    p.cls[c].timeout_lookup := false;
    p.cls[c].pool := 0;
    p.cls[c].alloc := 0;
    p.cls[c].first_quad := 0;
    p.cls[c].count := 0;
    p.cls[c].released := false;
    p.cls[c].new_ready := false;
    p.cls[c].sync_ready := false;
    p.cls[c].admit := true;
    p.cls[c].want := true;
    p.budget[c] := BUDGET;
    p.budget_before[c] := BUDGET;
  end;
  for j: chunk_t do p.in_use[j] := false; end;
  p.candidate := first;
  p.holdoff := 0;
  p.free_late := CHUNKS;
  for j: chunk_t do
    for i: low_t do
      p.written[j][i][1] := false;
      p.written[j][i][2] := false;
      p.stamped[j][i] := false;
      p.age[j][i] := 0;
      p.held_long[j][i] := false;
    end;
  end;
  for q: queue_t do p.queue[q].valid := false; end;
  p.tail := 0;
  p.key.valid := false;
  p.first.valid := false;
  p.second.valid := false;
  p.prefetch.valid := false;
  p.buffer.valid := false;
  p.lookup_done := true;
  p.op.kind := NO_OP;
  p.phase := 9;
  p.rx := RX_IDLE;
  p.visit := 0;
  p.check_first.live := false;
  p.check_second.live := false;
  p.intake_age := 0;
  p.prefetch_wait := 0;
  for d: class_t do p.release_wait[d] := 0; end;
end;
end;

invariant "tracker order: base, oldest, next, allocated"
  forall c: class_t do
    sub(p.cls[c].oldest, p.cls[c].base) <= sub(p.cls[c].next, p.cls[c].base)
    & sub(p.cls[c].next, p.cls[c].base) <= WINDOW
    & sub(p.cls[c].alloc, p.cls[c].base) <= SPAN
    & sub(p.cls[c].alloc, p.cls[c].next) = p.cls[c].pool + in_intake(c)
  end;

invariant "every live or waiting cell has a slot"
  forall c: class_t do
    forall i: 0..SEQ-1 do
      i < sub(p.cls[c].alloc, p.cls[c].oldest) & isundefined(p.cls[c].push)
      -> has_slot(c, (p.cls[c].oldest + i) % SEQ)
    end
  end;

invariant "no chunk in two rings"
  forall c: class_t do forall d: class_t do forall i: ring_t do forall j: ring_t do
    (i < p.cls[c].count & j < p.cls[d].count & (c != d | i != j))
    -> p.cls[c].ring[i] != p.cls[d].ring[j]
  end end end end;
