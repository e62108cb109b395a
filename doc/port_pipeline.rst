Marinduque-LLR port transmit pipeline
=====================================

The transmit side of ``llr_port`` keeps the link protocol's sender state for
every class, holds sent cells in the replay buffer, and picks and formats one
cell at a time for the lane. Its state is a few registers per class, a ring
of replay chunks per class and a first-start stamp per replay slot. Every
request that reads this state and later writes it runs through a fixed
pipeline, and this document gives that pipeline cycle by cycle. ``C`` stands
for ``NUM_CLASSES``.

Cycle ``n`` is the clock period that follows rising edge ``n``. A register
"loaded at edge ``n``" shows its new value in cycle ``n``, and logic that
decides in cycle ``n`` takes effect at edge ``n + 1``. Sequence arithmetic is
modulo 64 and tick arithmetic modulo 256.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - file
     - function
   * - cell intake
     - ``llr_cell_intake``
     - cell bus registers, holding register, pool counts, ``cell_want`` and ``cell_want_fill``
   * - replay buffer
     - ``llr_replay_buffer``
     - four ``llr_sram_1p`` banks, port arbitration, read register and resend buffer
   * - slot table
     - ``llr_slot_table``
     - chunk rings, chunk allocation and release, stamps, lookup, expiry check
   * - tracker
     - ``llr_tracker``
     - per-class state, acknowledgment and NACK commit, expiry apply, timers, sync requests
   * - resend queue
     - ``llr_resend_queue``
     - queued resends in request order
   * - resend prefetch
     - ``llr_resend_prefetch``
     - lookup arbiter, NACK lookup result, first-row prefetch
   * - scheduler
     - ``llr_scheduler``
     - slot pointer, pick, start registers
   * - formatter
     - ``llr_tx_formatter``
     - header, payload and CRC words, lane flops

State
-----

Per-class registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - width
     - reset
     - written by
   * - ``base``
     - 6
     - 0
     - acknowledgment stages A and B
   * - ``next``
     - 6
     - 0
     - start of a new cell
   * - ``oldest``
     - 6
     - 0
     - acknowledgment stages, expiry apply
   * - ``restart``
     - 1
     - 1
     - stage A (echo)
   * - ``timer``
     - 16
     - 0
     - timer logic
   * - ``sync_request``
     - 1
     - 1
     - timer (set), start of a sync cell and sync drop (clear)
   * - ``timeout_lookup``
     - 1
     - 0
     - timer (set), lookup arbiter (clear)
   * - pool count
     - 3
     - 0
     - intake (second row written), start of a new cell
   * - allocated sequence
     - 6
     - 0
     - intake (allocation)

One more register, a 10-bit counter, runs for the first 512 cycles after
core reset. While it runs the port is quiet: ``cell_end`` commits nothing, so
every received acknowledgment, echo and NACK is ignored, and no sync cell is
ready.

A class releases cells only by cumulative acknowledgment or by expiry, and
its cells expire in the order they were first sent, so the live set of a
class is always the range from ``oldest`` up to ``next - 1``. A sequence
``s`` is therefore live when ``(s - oldest) < (next - oldest)``, and ``base``
is live when ``oldest = base`` and ``next != base``. No per-sequence live bit
is kept.

Cells waiting in a class's pool take the sequences from ``next`` on, in
order, when they are started. The allocated sequence of a class is the
sequence that the next cell allocated for it will be sent with. A start adds
one to ``next`` and takes one from the pool, so only an allocation moves it.

Replay chunks
~~~~~~~~~~~~~

The 128 replay slots form 32 chunks of four. A chunk holds four consecutive
sequences of one class, the sequence with the low bits ``s[1:0]`` in slot
``{chunk, s[1:0]}``. Each class keeps a ring of up to 12 chunk numbers in
sequence order, with the quad ``s[5:2]`` of its first entry and an entry
count. The slot of ``s`` is the ring entry ``s[5:2]`` minus the first quad,
and ``s`` has a slot when that difference is below the count.

.. list-table::
   :header-rows: 1

   * - table
     - entries
     - width
     - written by
     - read by
   * - ring
     - 12 per class
     - 5
     - allocation (push at the tail, one cycle after the allocation), release (pop at the head)
     - lookup, allocation, next slot, expiry check
   * - first quad and count
     - 1 per class
     - 4 and 4
     - allocation, release
     - same
   * - chunk in use
     - 32
     - 1
     - allocation (set), release (clear)
     - free-chunk search
   * - stamp
     - 128
     - 8
     - start of a new cell (tick of the start cycle); held stamp (tick + 3)
     - lookup, expiry check

The sequences of a class that hold slots run from ``oldest`` to the last
allocated one, which is less than ``base + 36``, so they span at most 10
quads. The ring of 12 leaves room for a chunk whose release waits for a read
and for the stale start that either want vector allows for. Compared with a table
of class and sequence per slot (128 x 10 bits and a search over all
entries), the rings need ``C`` x 68 bits and give every slot by direct index.

A quad that is only partly used holds four slots, which costs up to three
slots at each end of a class's range, so the port is sure of room for a cell
of every class only while at most 48 of its cells are live (derived under
Cell intake below), and it usually has room for about 90 when the cells come
from a few classes in long runs. The chunk size is a parameter of the slot table
(``OFFSET_BITS``): chunks of two slots raise the first figure to 80, at
about 550 more flops and 5,000 more cells in trial synthesis, and single
slots would need the per-slot table of class and sequence. The stamp is a full
tick number so that every age below 253 ticks is exact, as both the expiry
and the resend check need. A stamp whose age reaches 254 ticks is held at an
age of 253 (Held stamps), so no age wraps.

Resend queue
~~~~~~~~~~~~

Eight entries in request order, each with ``valid``, ``class``, ``seq``,
``slot`` and ``stamp``, and an occupancy thermometer. A position whose entry
was started or dropped becomes a hole, and the lowest hole is closed each
cycle by shifting the entries above it down. A request that finds all eight
positions occupied, or an entry already holding its class and sequence, is
not queued (Known limits). The queue holds at most one entry per class for
a timeout and one per NACK, and NACKs come at most one per received cell,
so eight positions fill only when the lane is held by video cells for
several timeouts. A NACK and a timeout lookup result can both arrive in one
cycle. The NACK is then queued, and the timeout's class has
``timeout_lookup`` set again only if its result would have been queued
(sequence live, within its budget). A result whose ``base`` was
acknowledged meanwhile is dropped, because the move of ``base`` has
restarted the timer, and the new ``base`` is not looked up in its place.
An entry's stamp is a copy of its slot's and is held in the same way: in
every cycle an entry whose age at the next cycle's tick (``tick_next``) is
254 or 255 takes ``tick_next + 3``, an age of 253.

Resend buffer
~~~~~~~~~~~~~

One 128-bit register loaded straight from the SRAM outputs, holding the
first row of the cell named by the last NACK lookup, with its slot number and
a valid bit. A prefetch read is granted in a cycle in which the formatter
does not read and the buffer is not busy. The grant loads the slot number
and clears the valid bit at its edge, and the row is captured, with the
valid bit set, two edges later. A release of the chunk of the buffer's slot
clears the valid bit at the release edge, also while the row is on the way,
and the capture then leaves it cleared.

Whether a resend takes its first row from the buffer (``use_buffer``) is
decided in the start cycle ``S``, from the valid bit and slot of that
cycle, and not in the pick cycle. From ``S`` to ``S + 6``, the cycle in
which the last buffered word is taken, the buffer is busy and no prefetch
read is granted. A prefetch read granted in the pick cycle ``S - 1`` or
earlier has cleared the valid bit by edge ``S`` unless its row is already
captured, so a resend never takes words from a row that is still on the
way, and the buffer is never reloaded while a started cell takes words from
it. Such a resend reads its first row from the SRAM like a new cell.

Cell intake and the replay buffer
---------------------------------

The cell bus inputs are registered at the pins. A beat is moved from the pin
register into the holding register, which drives the SRAM write data
directly, as soon as the holding register is empty or its write is being
performed. A write is granted at an edge only when no read is issued at that
edge, and the holding register stays unchanged until the edge after the
grant, when the SRAM takes it.

The first beat of a cell is allocated a slot for the allocated sequence
``f`` of its class. When ``f[1:0]`` is 0 the class takes the free-chunk
candidate and pushes it onto its ring, and otherwise ``f`` falls in the last
chunk of the ring. A class takes a cell only while ``f - base`` is below 36
and it holds fewer than five cells. Every class's slot and verdict for its
next allocation are formed in parallel from registers, and the limits are
checked against per-class flags registered a cycle earlier. Those flags
never admit a cell wrongly, because ``base`` only grows, a start only
shrinks a pool, and an allocation clears its class's flag. A new chunk joins
its ring at the edge after the allocation, which is ten cycles or more
before the class's next allocation or any lookup of the cell. The count of
free chunks takes released chunks a cycle late, which only delays
both want vectors. The free-chunk candidate is the lowest chunk not in use,
registered, and it is not offered for three cycles after an allocation so
that a stale result is never taken twice. The cell's pool count grows at
the eighth edge after the cycle of its first beat in the pin register, the
latest its second write can take behind reads, or later if that write is
later still; only then can it be started. The fixed delay makes cells that
arrive 10 cycles apart ready 10 cycles apart, so a lane that runs from
arriving cells keeps its rate. A cell
that arrives when no slot can be given, with a class of ``C`` or more, or
for a pool that already holds five cells with the one in the intake, is
dropped. With the want rules below this does not happen.

``cell_want[c]`` is registered and is 1 when all of these hold:

* the pool of class ``c``, plus a cell of class ``c`` in the intake or in the
  pin register, holds at most three cells;
* the next cell of the class would fall inside its window (``f - base`` below
  32, counting a first beat in the pin register);
* all classes together hold fewer than 14 cells waiting;
* while any class is a video class, a class that is not video also needs
  the classes that are not video, in restart or not, to hold fewer than 9.
  For a class in restart that holds no cell yet, a filling class counts one
  cell. A running class that is not video is also let in while the running
  classes that are not video hold fewer than 3;
* at least two chunks are free, and the class's ring has room for two more
  chunks;
* class ``c`` is not filling, that is, in restart and already holding a cell.

A filling class asks on ``cell_want_fill[c]`` instead, which is registered
and is 1 when the other conditions above hold and fewer than five cells wait
in the port. The top serves the classes of ``cell_want_fill`` only in a turn
where no class of ``cell_want`` has a cell queued.

A cell that the top starts on a want bit it sees late therefore still finds
room. Four cells are enough for one class to start every 10 cycles: from the
start that lowers a pool to its replacement being ready takes at most about
31 cycles (want register, the top's register and its 10-cycle pick, 7 cycles
to the pins, the 8 cycles to readiness below, and the ready flag), with up to
two more when the top sees the want bit late. Small pools also keep a
class's want low while it has cells ready, so that the top moves on to the
other classes, and no waiting cell sits behind a closed window.

The limit of 9 leaves 5 of the 14 places, a whole pool and a cell started
on a stale bit, to the video classes while resends or restart sync cells
hold the lane and drain no pool. It counts the cells that classes in restart
hold, because those cells take places as well, although none of them can be
sent before its echo. Two exceptions keep the lane busy beside such cells.
A restart sync never waits behind the cells that a class in restart has
taken beyond its first, and a running class keeps 3 places. Three places
keep its rate while a started cell's replacement is ready within 30 cycles,
as in every case of the testbench, but not in the worst case above. The video
classes therefore keep 5 places while classes in restart hold at most 6
cells that are not video, and 4 with 7 such cells, which is the most that
first cells reach beside a running class at ``C`` = 9. Only cells taken by
filling classes go beyond that (Known limits).

A class in restart takes its first cell on ``cell_want`` like any class, so
its restart sync never waits behind a class that fills its pool, whatever
their indices and video settings. It then fills its pool in the turns in
which no class of ``cell_want`` has a cell queued, while fewer than five
cells wait, so that it leaves restart with cells ready when the hub has
them. Only the top knows which classes have cells queued, and the second
want vector lets it make that choice at the pick.

The limit of 14 waiting cells gives the port its room. A class's slots span
``n`` consecutive sequences (live and waiting) and take at most
``(n + 6) / 4`` chunks, and two more chunks can be held for reads. With 48
live cells and at most 15 waiting (14 and one started on a stale bit) the
rings hold at most ``(48 + 15 + 8 x 6) / 4 + 2 = 29`` chunks, so two are
free and the port takes a cell of any class whose window is open. With
fewer live cells the margin grows; with more, room depends on how the cells
lie in their quads. At ``C`` = 9 the same count allows 40 live cells.

The SRAM address, enable and write flags are registers loaded at each edge
from the requests of the cycle before. Requests are served in this order:

1. formatter read (first row at start plus 1, second row at start plus 5);
2. prefetch read of a NACK's first row;
3. write of the holding register.

The formatter never reads at two consecutive edges and the prefetch reads
once per received cell, so a write waits at most two edges and both beats of
a cell are written within eight cycles of the first beat, before the next
cell's first beat arrives. The read data is captured at the second edge after
the address, by the read register for formatter reads and by the resend
buffer for prefetch reads, each on its own gated clock whose enable is a
register.

Lookup
------

The lookup finds the slot and stamp of ``(class, seq)`` through the ring. It
serves the NACK of a new header first and otherwise the lowest class with
``timeout_lookup`` set, with the key ``(class, base)`` of that class.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - L0
     - key register loaded (from ``hdr_valid`` or the timeout arbiter); ring read
   * - L1
     - slot and hit registered; stamp read (the expiry check shares the stamp read port and skips its visit in this cycle)
   * - L2
     - slot, stamp and hit registered and handed to the requester

A NACK lookup starts in the cycle after ``hdr_valid`` and its result is held
until the next header. On a hit the prefetch read of the slot's first row is
requested from L2 on, and the slot is marked prefetch-pending until the read
has been granted. A timeout lookup result that hit goes to the resend queue.

A hit means that the key had a slot in L0 and was live in L1. A first start
writes ``next`` and the slot's stamp at the same edge, so a key that is live
in L1 reads the stamp of its own first start, while a key that goes live
later (a cell picked in L0, started in L1) would read the stamp of the
slot's previous occupant. Such a result counts as a miss and queues
nothing. A key that is live in L1 keeps its chunk through L1, because a
chunk is released only once ``oldest`` has left its quad. In L2 a hit
holds its chunk against release, and a NACK hit's prefetch holds it from
the next cycle on, so a prefetch never reads a released chunk. Every user
still checks liveness itself when it uses the result.

Acknowledgment and NACK commit
------------------------------

The header fields are held by the receiver from ``hdr_valid`` to
``cell_end``. In cycle ``G``, when ``cell_end`` and ``cell_good`` are both 1,
the commit begins. A cell with ``cell_good`` at 0, or one that ends in the
quiet time after reset, commits nothing.

For an acknowledgment ``a`` of class ``c`` three offsets from ``base`` are
registered in the cycle before the stage that uses them: ``(a + 1 - base)``,
``(next - base)`` and ``(oldest - base)``. The acknowledgment is accepted when
the first is at most the second, and it moves ``base`` to ``a + 1`` when the
first is not 0. ``oldest`` becomes ``a + 1`` when the third is below the
first. A start or an expiry apply between the offsets and their use changes
``next`` or ``oldest`` by one step. That changes no decision, because no far
end acknowledges a cell sent in the cycle before, and ``oldest`` is raised to
at least ``a + 1`` either way.

.. list-table::
   :header-rows: 1

   * - stage
     - offsets registered at edge
     - decides in cycle
     - work
   * - A
     - ``G`` (state of cycle ``G - 1``)
     - ``G``
     - ack_a: clear ``restart`` on an echo, then accept and apply
   * - B
     - ``G + 2`` (state of cycle ``G + 1``, after stage A)
     - ``G + 2``
     - ack_b: accept and apply
   * - N
     -
     - ``G + 3``
     - NACK: accept, request a resend

Stages A and B need ``c < C`` and ``restart`` at 0, except that stage A
first clears ``restart`` on an echo. When ``base`` moves, ``event_ack`` is
pulsed and the timer restarts. A stage that changes any state of a class,
the echo included, marks the class released for the next cycle.

The NACK for ``s`` of class ``c`` is accepted when ``c < C``, ``restart`` is
0 and ``s`` is live in cycle ``G + 3``. An accepted NACK pulses
``event_nack``. A resend is requested when the lookup hit and the cell's age
at the next cycle is below the budget, and the queue takes it at edge
``G + 4`` unless it is full or holds ``(c, s)`` already. A NACK for a
sequence that was not yet live two cycles after its header (the lookup's
L1) has no hit and queues nothing (Known limits).

Expiry and chunk release
------------------------

The tick counter advances every 16 cycles. A cell's age is ``tick - stamp``
and it has expired when its class's budget ``B`` is not 0 and the age is at
least ``B``.

The expiry check visits one class a cycle in turn. For the class visited in
cycle ``X`` it registers whether ``oldest`` is live and the slot of
``oldest``; in cycle ``X + 1`` it registers the slot's stamp and the class's
budget; in cycle ``X + 2`` it compares the age with the tick of that cycle.
If the cell has expired, the tracker applies the result in the same cycle
unless stage A or B decides in it: when the checked sequence is still
``oldest`` and live, ``oldest`` moves on by one, ``event_expired`` is pulsed
and the class is marked released. A skipped result is found again on the
class's next visit. Each class is visited every ``C`` cycles, and at most
two cells of a class are first started in one tick, so the releases keep up
and each is declared within about ``3 C + 3`` cycles of its age reaching
the budget, far inside the 160 cycles allowed.

In every cycle each class whose ring is not empty and whose first quad lies
wholly below ``oldest`` (the quad of ``oldest`` differs from the first quad)
releases its first chunk, unless a read of one of the chunk's slots is under
way or due:

* a started cell holds its chunk from its start cycle ``S`` until its
  second row read is issued (``S + 5``);
* a lookup hit holds its chunk in L2;
* a NACK hit's prefetch holds its chunk from L2 + 1 until its read is
  granted, and from the grant on the resend buffer's slot number stands in
  for it, since a release of that chunk clears the buffer's valid bit.

A blocked release is retried in the next cycle.

Held stamps
~~~~~~~~~~~

In revision 01 a class with a budget of 0 could hold a cell for any time,
and its age was read modulo 256 ticks. Revision 02 holds every stamp at an
age of 253 or 254 ticks once it gets there, so that a cell held past every
budget never reads young again, whatever the budget of its class has been.

In every cycle the slot table compares the top seven bits of each slot's
stamp with those of ``tick + 2``. A slot that matches and is not written by
a first start at that edge takes ``tick + 3``. The match covers an age of
254, and also an age of 253 when ``tick + 2`` is even, whose rewrite leaves
the stamp as it was, or an age of 255 when it is odd, which no slot
reaches. The rewrite uses the stamp write data path, which carries
``tick`` in a cycle with a first start and ``tick + 3`` in any other cycle,
so a first start takes precedence over every rewrite in its cycle. A first
start comes at most once in ten cycles and the tick advances once in 16, so
a rewrite that gives way is made one cycle later, and a slot reads an age of
254 for one or two cycles of each tick and 253 for the rest. Free slots are
rewritten too, which does no harm because a first start writes the stamp
before its cell can be looked up or checked.

The ages that the checks read follow from this. A held cell reads 253 or 254
against ``tick`` and at most 255 against ``tick_next``, so it has reached
every budget from 1 to 253, the expiry check releases it on its class's next
visit, and neither the NACK commit nor a queue entry lets it be resent. A
cell younger than 253 ticks keeps its exact age, so a budget write never
releases it early. The lookup result and the expiry check's held stamp live
for one cycle and cannot wrap. The NACK commit's register (``nack_stamp`` in
the resend prefetch) lives from L2 + 1 to stage N, which comes when the
received cell has ended, 38 cycles or more after the lookup, so it is held
like the slots: in every cycle in which its age at ``tick_next`` is 254 or
255 it takes ``tick_next + 3``, unless a new result is loaded. The resend
queue holds its copies in the same way (Resend queue).

A budget write takes effect at the edge after the write strobe, and the
flags of the pick and the expiry compare of the next cycle were formed
before it, so picks and releases follow the new budget from the second cycle
after the strobe. A write that puts ``n`` live cells of a class past the new
budget has them released one for each visit of the expiry check, in
sequence order, the last within ``3 C + 3 + C (n - 1)`` cycles of the
write; none of them is resent meanwhile.

The held stamps add no flop. The partition synthesized with the flow's
synthesis script at ``C`` = 9 (the ECO's synthesis of revision 02 against the
synthesis of revision 01, both in ``make signoff``):

.. list-table::
   :header-rows: 1

   * - revision
     - cells
     - flops
     - cell area (um2)
   * - 01
     - 28,367
     - 4,124
     - 623,027
   * - 02
     - 29,870
     - 4,124
     - 643,010
   * - difference
     - +1,503
     - 0
     - +19,983 (+3.2 %)

Most of the difference is the 128 comparisons of seven stamp bits with
``tick + 2`` and the write enables that they join. The rewrite shares the
stamp write data path, so no stamp bit gets a multiplexer of its own.

Timers and sync requests
------------------------

Each class's timer counts in every cycle in which ``next != base``, or
``restart`` is 1 and the pool is not empty. A timer that would reach
``TIMEOUT``, or that stands at or past it after a write lowered ``TIMEOUT``,
goes to 0 and fires, and a move of ``base`` sets it to 0. When it
fires:

* with ``restart`` at 1, ``sync_request`` is set;
* otherwise, if ``base`` is live, ``timeout_lookup`` is set;
* otherwise ``sync_request`` is set.

A move of ``base`` also clears ``timeout_lookup``. A lookup that waited for
the arbiter while ``base`` moved would otherwise be made for the new
``base``, which has not timed out.

``sync_request`` is 1 after reset, so a restart sync cell goes out as soon as
the quiet time has ended and the class has a pool entry. A sync request that
meets ``base`` live is cleared.

Ownership of a replay slot
--------------------------

A chunk belongs to a class from the allocation that pushes it until its
release, and a slot in it is written only by the intake for the allocated
sequence. A chunk is released only when every sequence in it is below
``oldest``, so every cell in it has been acknowledged or has expired, and no
read of its slots is under way. A queued resend never holds a slot: when its
cell is released the entry's next validity check clears it, in the same
cycle as the chunk release can first happen. The check compares the entry
with ``oldest`` as the release edge writes it, so releasing a cell cancels a
queued resend of it before the slot can be given away. The resend buffer
holds no chunk either: its valid bit is cleared at the edge that releases
the chunk of its slot, so a later occupant of that slot is never sent with
the buffered row. The slot is rewritten only after a new allocation and a
holding-register write, at least two cycles later.

Scheduler
---------

The lane is free when no cell is in flight. A cell is in flight in the nine
cycles from its start edge ``S`` to cycle ``S + 8``, so the next cell can
start at edge ``S + 10``. The pick is made in any cycle in which the lane is
free, in this order:

1. if ``map_active`` has the current slot set, the lowest video class with a
   new cell ready;
2. the lowest queue position holding a valid resend;
3. the lowest class with a sync cell ready;
4. the lowest class with a new cell ready.

These flags are registers computed in the cycle before the pick:

.. list-table::
   :header-rows: 1

   * - flag
     - condition
   * - new ready
     - pool not empty, ``restart`` 0, ``(next - base) < 32``
   * - sync ready
     - ``sync_request``, ``base`` not live, not quiet, and ``restart`` 0 or pool not empty
   * - resend entry valid
     - entry live, ``restart`` 0, age below the budget at the pick cycle's tick

A release (acknowledgment that moved ``base``, echo, or expiry apply) at edge
``n`` makes the sync flag computed in cycle ``n - 1`` stale for that class, so
in cycle ``n`` no sync cell of a released class is picked. This is the only
stall of the pick. The resend queue checks its entries against the value of
``oldest`` that the coming edge writes, so a valid entry is live in its pick
cycle and the oldest live entry is never passed. New-cell flags need no stall, because ``next``, the
pool and ``restart`` change only at a start of the same class or by the
echo, which makes a class ready one cycle later, and ``base`` only grows.

The start registers are loaded at edge ``S`` with the kind, class, sequence,
slot, restart bit and the class's ``oldest`` of the pick cycle, which the
header carries. Taking ``oldest`` in the pick cycle keeps it consistent with
the liveness that the pick relied on, so a resend never carries an
``oldest`` past its own sequence. The state follows at edge ``S + 1``:

.. list-table::
   :header-rows: 1

   * - kind
     - state written at ``S + 1``
     - events
   * - new cell
     - ``next`` + 1, pool count - 1, slot ``stamp`` = tick of cycle ``S``
     - ``event_sent``
   * - resend
     - (queue position became a hole at ``S``)
     - ``event_sent``, ``event_resent``
   * - sync cell
     - ``sync_request`` cleared
     - ``event_sent``, ``event_sync``

``next`` and the stamp change at the same edge, so the expiry check never
sees a live cell with a stale stamp. The slot pointer moves by one at every
start, and by one after every 10 cycles in which the lane is free and
nothing starts. ``slot_wrap`` is 1 in the cycle whose edge moves it to slot
0, so the registers switch maps at that edge and slot 0 of the new frame
already runs on the new map.

Formatter
---------

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - ``S``
     - start registers loaded
   * - ``S + 1``
     - first row address into the SRAM registers (skipped for sync cells and for a resend whose first row is in the resend buffer)
   * - ``S + 3``
     - first row in the read register; header word into the word register
   * - ``S + 4`` to ``S + 7``
     - payload words 1 to 4 into the word register, from the read register or the resend buffer
   * - ``S + 5``
     - second row address into the SRAM registers (skipped for sync cells)
   * - ``S + 7``
     - second row in the read register
   * - ``S + 8`` to ``S + 11``
     - payload words 5 to 8 into the word register
   * - ``S + 4`` to ``S + 12``
     - word register with valid, start and parity into the lane flops, CRC register updated with the word
   * - ``S + 13``
     - inverted CRC register with valid, end and parity into the lane flops

Sync cells send zero payload words. Cells started 10 cycles apart follow each
other on the lane without a gap.

Stalls and bypasses
-------------------

Every place where the pipeline holds a request back, drops it, or relies on
two registers changing at one edge is listed below. The sections above give
the reasons.

.. list-table::
   :header-rows: 1

   * - where
     - rule
   * - pick
     - no sync cell of a class released at the edge before (acknowledgment that moved ``base``, echo, expiry apply)
   * - start state
     - ``next`` and the slot's stamp are written at the same edge ``S + 1``; the header's ``oldest`` is taken in the pick cycle
   * - commit offsets
     - registered a cycle before their stage; a start or expiry apply in between changes no decision
   * - expiry apply
     - skipped in a cycle in which stage A or B decides, found again at the class's next visit
   * - expiry check
     - skips its visit when a lookup reads the stamp in the same cycle
   * - lookup arbiter
     - the NACK of a new header first, then the lowest class with ``timeout_lookup``; a move of ``base`` clears ``timeout_lookup``
   * - lookup result
     - a hit only for a key live in L1; the hit's chunk is held in L2
   * - resend queue
     - a NACK before a timeout result of the same cycle; the timeout is looked up again only if its result would have been queued; nothing is queued into a full queue or beside an equal entry
   * - chunk release
     - held from ``S`` to ``S + 5`` by a started cell, in L2 by a lookup hit, and by a pending prefetch until its grant
   * - resend buffer
     - valid bit cleared at a prefetch grant and at the release of its chunk, also with the row on the way; no prefetch grant from ``S`` to ``S + 6`` of a resend that uses it; its use decided at ``S``
   * - SRAM port
     - formatter read, then prefetch read, then the holding register's write
   * - intake
     - allocation limits one cycle old; a new chunk joins its ring one edge after the allocation; the free-chunk candidate hidden for three cycles after an allocation; released chunks counted a cycle late; a cell ready a fixed eight cycles after its first beat
   * - map
     - ``slot_wrap`` in the cycle whose edge moves the slot pointer to 0

Retransmit latency
------------------

From the rx_clk edge that samples the last byte of a NACK-bearing cell to the
core_clk edge that puts the resend's header on ``tx_data``, with the lane free:

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - receive FIFO, CRC and ``cell_end`` (receiver, at most)
     - 8
   * - commit stages A, B and N, and the queue
     - 4
   * - pick
     - 1
   * - start to header in the word register
     - 3
   * - word register to lane flops
     - 1
   * - total
     - 17

The lookup, its liveness check and the first-row read
happen during the rest of the received cell, at least 36 cycles, and do not
add. The smoke
testbench measured at most 14 cycles over eight resends (test ``nack``).

Known limits
------------

Four behaviours differ from what the plan alone would suggest.

A resend request that finds the eight positions of the resend queue full
is not queued. A timeout request is made again when the timer next reaches
``TIMEOUT``, because the timer restarted when it fired, and the far end
repeats a NACK no sooner than 256 cycles later while its gap stays, so the
cell is resent then or expires within its budget. This is safe, and the
cost is that delay. The queue fills only while video cells hold the lane
for several timeouts.

A NACK is checked against the class's state when its header arrives: its
lookup counts a hit only if the sequence was live in L1, two cycles after
``hdr_valid``. A NACK for a sequence first sent later queues no resend,
although stage N may accept it and count it in NACKS. A far end that
follows the far-end rule never sends one, because it NACKs ``e`` only while
it holds a later cell of the class, cells are first sent in sequence order,
and so ``e`` was sent before that cell and before the header was built.
On such a link the limit costs nothing.

A cell held for 253 ticks or more reads as 253 or 254 ticks old (Held
stamps), so its true age is lost. That age is past every budget that the
port registers store, so the cell is released as soon as its class has a
budget, and is never resent after that. The registers hold a budget above
253 at 253, since a held cell could not reach a budget of 254 or 255.

The expiry check releases one cell of a class for each visit, every ``C``
cycles. A budget write that puts many live cells of a class past the new
budget therefore releases them over ``C`` cycles each (Held stamps), and at
``C`` = 9 only the first 15 are declared within the 160 cycles that hold for
a cell whose age reaches its budget in normal operation. The cells waiting
for release are never resent, so the cost is that their slots are freed
later, at most 32 x 9 cycles after the write at ``C`` = 9.
Revision 01 read such ages modulo 256 ticks, and a budget raised from 0
while the class held cells older than 255 ticks could then let one of them
be resent late and its expiry come up to 255 ticks late.

Cells that a class in restart took to fill its pool are held until its
echo and are not kept out of the places of the other classes (Cell intake
and the replay buffer). A filling class takes them only while fewer than
five cells wait and no class of ``cell_want`` has a cell queued, so a pool
of four at most stands in the port, but later first cells of other classes
in restart and a running class's 3 places still come in beside it. With a
pool of four filled in restart, six more first cells and a running class,
the video classes keep one place, and a waiting video cell can then see
video slots pass until an echo frees places. The 14 places, which the
rings' chunk budget fixes, cannot hold a restart sync's place, a running
class's rate and a video pool at once in that case.

Flop count
----------

Trial synthesis of revision 01 with the flow's synthesis script, whole
partition at ``C`` = 8 and chunks of four slots: 26,056 cells, of which
3,967 are flops. Every register-to-register path meets the period in that
run before placement (worst slack 0.01 ns, the resend queue's entries), and
the transmit lane's output path is the latest overall.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - slot table (stamps 1,024, rings 544)
     - 1,712
   * - tracker
     - 416
   * - receive lane (``llr_rx``)
     - 385
   * - cell intake
     - 377
   * - replay buffer (read register and resend buffer)
     - 270
   * - port registers
     - 249
   * - resend queue
     - 208
   * - partition top (pin registers)
     - 116
   * - formatter
     - 114
   * - scheduler
     - 60
   * - resend prefetch
     - 60
   * - total
     - 3,967

This is 167 over the partition's budget of 3,800. The stamps are most of
the slot table, and they are what the exact per-tick age needs.

The lookup's liveness check and the result-cycle hold cost 10 flops (the
key held into L1) and about 300 cells. Synthesis with the flow's script at
``C`` = 9, of commit 97c229e against commit 4fd50a1 before the change:

.. list-table::
   :header-rows: 1

   * - commit
     - cells
     - flops
     - area (um2)
   * - 4fd50a1
     - 27,997
     - 4,113
     - 620,119
   * - 97c229e
     - 28,291
     - 4,123
     - 622,703

The latest path of both runs is the transmit lane's output, estimated
0.08 ns short of the period before layout, so the change leaves timing as
it was.
