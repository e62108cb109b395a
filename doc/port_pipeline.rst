Marinduque-LLR port transmit pipeline
=====================================

The transmit side of ``llr_port`` keeps the link protocol's sender state for
every class, holds sent cells in the replay buffer, and picks and formats one
cell at a time for the lane. Its state is split between a table with one entry
per replay slot and a few registers per class. Every request that reads this
state and later writes it runs through a fixed pipeline, and this document
gives that pipeline cycle by cycle. ``C`` stands for ``NUM_CLASSES``.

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
     - cell bus registers, holding register, slot allocation, per-class pools, ``cell_want``
   * - replay buffer
     - ``llr_replay_buffer``
     - four ``llr_sram_1p`` banks, port arbitration, read register and resend buffer
   * - slot table
     - ``llr_slot_table``
     - per-slot entries, lookup, sweep, free-slot search
   * - tracker
     - ``llr_tracker``
     - per-class state, acknowledgment and NACK commit, expiry, timers, sync requests
   * - resend queue
     - ``llr_resend_queue``
     - queued resends in request order, NACK prefetch control
   * - scheduler
     - ``llr_scheduler``
     - slot pointer, pick, start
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
     - read by
   * - ``base``
     - 6
     - 0
     - acknowledgment stages A and B
     - acknowledgment and NACK stages, timer, sync check, window check
   * - ``next``
     - 6
     - 0
     - start (new cell)
     - all range checks, intake (future sequence), sync header
   * - ``oldest``
     - 6
     - 0
     - acknowledgment stages, expiry apply
     - range checks, header build
   * - ``restart``
     - 1
     - 1
     - acknowledgment stage A (echo)
     - every stage that checks a class, header build, ``restart_pending``
   * - ``timer``
     - 16
     - 0
     - timer logic
     - timer logic
   * - ``sync_request``
     - 1
     - 1
     - timer (set), start and sync drop (clear)
     - sync check
   * - ``timeout_lookup``
     - 1
     - 0
     - timer (set), lookup arbiter (clear)
     - lookup arbiter
   * - pool
     - 3 x 7 and a 2-bit count
     - empty
     - intake (push), start (pop)
     - new-cell check, ``cell_want``, timer

Because a class releases cells only by cumulative acknowledgment or by expiry,
and its cells expire in the order they were first sent, the live set of a
class is always the range from ``oldest`` up to ``next - 1``. A sequence ``s``
is therefore live when ``(s - oldest) < (next - oldest)``, and ``base`` is
live when ``oldest = base`` and ``next != base``. No per-sequence live bit is
kept.

Slot table
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``used``
     - 1
     - the slot holds a cell, sent or waiting in a pool
   * - ``class``
     - 3 (4 when ``C`` is 9)
     - class of the cell
   * - ``seq``
     - 6
     - sequence number of the cell, or the sequence it will get if it is still in a pool
   * - ``stamp``
     - 8
     - tick of the first start

The intake writes ``used``, ``class`` and ``seq`` when it allocates the slot
at the first beat, with ``seq = next + pool count`` of the class. Cells of a
class leave their pool in order and each takes ``next``, so this is the
sequence the cell will be sent with. The start of a new cell writes
``stamp``. The sweep clears ``used``. No two sources write one slot in one
cycle: the intake writes only slots with ``used`` at 0, the sweep only slots
with ``used`` at 1, and the start only the slot it starts.

A slot entry is live when its sequence lies in its class's live range, waiting
when ``(seq - next) < 3``, and dead otherwise. Live and waiting ranges never
overlap, because at most 32 sequences are live and 3 wait. An entry that is
dead stays dead until its class has moved 64 sequences on, far longer than a
sweep pass.

A per-slot table was chosen over a slot index per outstanding sequence
because it needs 128 entries of 18 bits (2,304 flops) against ``32 C`` entries
of 7 bits plus 128 stamps (2,816 flops at ``C`` = 8), and it gives the free
slots directly. The stamp is a full tick number so that the age of every cell
is exact to the tick, as both the expiry and the resend check need. An age is taken modulo 256 ticks, which the sweep
keeps exact for any budget up to 255, but a class whose budget is set from 0
to a value while it holds cells older than 255 ticks sees their ages wrapped.

Resend queue
~~~~~~~~~~~~

Eight entries in request order, each with ``valid``, ``class``, ``seq``,
``slot`` and ``stamp`` (25 bits), and an occupancy count. A position whose
entry was started or dropped becomes a hole, and one hole, the lowest, is
closed each cycle by shifting the entries above it down. A request that finds
all eight positions occupied is dropped. The queue holds at most one entry
per class for a timeout and one per NACK, and NACKs come at most one per
received cell, so eight positions are only filled when the lane is held by
video cells for several timeouts. Stage N and a timeout lookup result can
both enqueue in one cycle. Stage N then wins and the other class's
``timeout_lookup`` is set again.

Resend buffer
~~~~~~~~~~~~~

One 128-bit register loaded straight from the SRAM outputs, holding the first
row of the cell named by the last NACK lookup, with its slot number and a
valid bit. It is invalidated when the sweep frees its slot, and it is not
reloaded while a started cell is taking words from it.

Cell intake and the replay buffer
---------------------------------

The cell bus inputs are registered at the pins. A beat is moved from the pin
register into the holding register, which drives the SRAM write data
directly, as soon as the holding register is empty or its write is being
performed. A write is granted at an edge only when no read is issued at that
edge, and the holding register stays unchanged until the edge after the
grant, when the SRAM takes it.

The first beat of a cell takes the free-slot candidate, sets the slot entry
and starts the cell. The free-slot candidate is the lowest slot with ``used``
at 0, searched in two registered steps (groups of 16, then the group), and it
is not offered for three cycles after an allocation so that a stale result
is never taken twice. The cell is pushed into its class's pool when its second
row has been written, and only then can it be started. A cell that arrives
with no candidate, with a class of ``C`` or more, or for a pool that already
holds three cells with the one in the intake, is dropped; with the
``cell_want`` rule below this does not happen.

``cell_want[c]`` is registered and is 1 when the pool of class ``c``, plus a
cell of class ``c`` in the intake or in the pin register, holds at most one
cell, and at least two slots are free. A cell that the top starts on a want
bit it sees late therefore still finds room.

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

The lookup finds the slot of a live ``(class, seq)``. It serves the NACK of a
new header first and otherwise the lowest class with ``timeout_lookup`` set,
with the key ``(class, base)`` of that class.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - L0
     - key register loaded (from ``hdr_valid`` or the timeout arbiter)
   * - L0
     - all 128 entries compared with the key (``used`` and equal class and sequence), first match found in each group of 16
   * - L1
     - group results registered, first group picked, slot's stamp read
   * - L2
     - slot, stamp and hit registered and handed to the requester

A NACK lookup starts in the cycle after ``hdr_valid`` and its result is held
until the cell's ``cell_end``. On a hit the prefetch read of the slot's first
row is requested from L2 on, and the slot is marked as prefetch-pending until
the read has been issued. A timeout lookup result goes to the resend queue.

Acknowledgment and NACK commit
------------------------------

The header fields are held by the receiver from ``hdr_valid`` to
``cell_end``. In cycle ``G``, when ``cell_end`` and ``cell_good`` are both 1,
the commit begins. A cell with ``cell_good`` at 0 commits nothing and its
lookup result is dropped.

.. list-table::
   :header-rows: 1

   * - stage
     - decides in cycle
     - work
   * - A
     - ``G``
     - ack_a: clear ``restart`` on an echo, then accept and apply
   * - B
     - ``G + 1``
     - ack_b: accept and apply
   * - N
     - ``G + 2``
     - NACK: accept, enqueue a resend

Accepting ``a`` for class ``c`` needs ``c < C``, ``restart`` at 0 (after the
echo in stage A) and ``(a - base + 1) <= (next - base)``. Applying it sets
``base`` to ``a + 1`` and ``oldest`` to ``a + 1`` if ``(oldest - base) <
(a + 1 - base)``. When ``base`` moves, ``event_ack`` is pulsed, the timer
restarts. A stage that changes any state of a class, the echo included, marks
the class released for the next cycle. Stage B reads the state that stage A
wrote, and stage N the state that stage B wrote.

The NACK for ``s`` of class ``c`` is accepted when ``c < C``, ``restart`` is
0 and ``s`` is live in the state after stage B. An accepted NACK pulses
``event_nack``. A resend is enqueued when the lookup hit, no valid entry holds
``(c, s)``, the cell's age at the next cycle is below the budget and the queue
has room. A NACK for a sequence that was first sent after its header arrived
finds no slot and queues nothing.

Expiry and freeing
------------------

The tick counter advances every 16 cycles. A cell's age is ``tick - stamp``
and it has expired when its class's budget ``B`` is not 0 and the age is at
least ``B``.

The sweep reads the table in eight lanes of 16 slots and visits every slot
once in 16 cycles, so once per tick. In cycle ``X`` each lane reads the entry
at its sweep index together with the state of the entry's class, and
registers two results: dead (``used`` and neither live nor waiting) and
expired (live and expired). In cycle ``X + 1``:

* every dead slot is freed (``used`` cleared at edge ``X + 2``) unless it is
  the slot of a started cell whose second row has not yet been read, or a
  slot whose prefetch read has not yet been issued; a blocked free is retried
  on the next pass;
* the first lane with an expired result is applied to its class, unless
  stage A or B of a commit is deciding in the same cycle. The apply checks
  that ``s`` is still live, sets ``oldest`` to ``s + 1``, adds
  ``s + 1 - oldest`` to the expired count and marks the class released.
  Every cell from the old ``oldest`` to ``s`` was first sent no later than
  ``s``, so every one of them has expired too. A dropped result is found
  again on the next pass.

The expired count pulses ``event_expired`` once a cycle until it is empty.
An age that reaches ``B`` is seen by the sweep within one pass, and the
release is declared at most 2 cycles later, or one pass later when the apply
lost to a commit or to another lane. Since at most two cells of a class are
first started in one tick, at most ``2 C`` cells reach their budgets in one
tick, and 16 applies a tick are enough.

Timers and sync requests
------------------------

Each class's timer counts in every cycle in which ``next != base``, or
``restart`` is 1 and the pool is not empty. A timer that would reach
``TIMEOUT`` goes to 0 and fires, and a move of ``base`` sets it to 0. When it
fires:

* with ``restart`` at 1, ``sync_request`` is set;
* otherwise, if ``base`` is live, ``timeout_lookup`` is set;
* otherwise ``sync_request`` is set.

``sync_request`` is 1 after reset, so a restart sync cell goes out as soon as
the class has a pool entry. A sync request meets ``base`` live only after the
class's data has started again; it is then cleared.

Ownership of a replay slot
--------------------------

A slot belongs to the intake from its allocation, to the class once its cell
is sent, and becomes free only by the sweep. The sweep frees a dead entry
only when no read of the slot is under way: a started cell holds its slot
until its second row read is issued (start plus 5), and a prefetch holds its
slot from the lookup hit until its read is issued. A queued resend never
holds a slot: when its cell is released the entry's next validity check
clears it, one cycle before the sweep can see the entry dead at the earliest,
so releasing a cell cancels a queued resend of it before the slot can be
given away. Every queued entry is checked again in every cycle, and the
scheduler starts only checked entries.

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
     - ``sync_request``, ``base`` not live, and ``restart`` 0 or pool not empty
   * - resend entry valid
     - entry live, ``restart`` 0, age below the budget at the pick cycle's tick

A release (acknowledgment that moved ``base``, or expiry apply) at edge ``n``
makes the flags computed in cycle ``n - 1`` stale for that class, so in cycle
``n`` no resend or sync cell of a released class is picked. This is the only
stall of the pick. New-cell flags need no such stall, because ``next``, the
pool and ``restart`` change only at a start of the same class, and ``base``
only grows.

At the start edge:

.. list-table::
   :header-rows: 1

   * - kind
     - state written
     - events
   * - new cell
     - ``next`` + 1, pool pop, slot ``stamp`` = tick of the pick cycle
     - ``event_sent``
   * - resend
     - queue position becomes a hole
     - ``event_sent``, ``event_resent``
   * - sync cell
     - ``sync_request`` cleared
     - ``event_sent``, ``event_sync``

The slot pointer moves by one at every start, and by one after every 10
cycles in which the lane is free and nothing starts. When it moves to slot 0
``slot_wrap`` is pulsed.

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
     - first row in the read register; header word into the word register, with ``oldest`` of the class read in cycle ``S + 2``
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
   * - commit stages A, B and N
     - 3
   * - pick
     - 1
   * - start to header in the word register
     - 3
   * - word register to lane flops
     - 1
   * - total
     - 16

A release of the NACK's class in the cycle of the pick delays it by one
cycle, which gives 17. The lookup and the first-row read happen during the
rest of the received cell, at least 36 cycles, and do not add.

Flop count
----------

Estimate for ``C`` = 8, transmit side and partition top; the receiver and the
port registers are counted separately.

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - slot table (128 x 18)
     - 2,304
   * - per-class registers and pools (8 x 60)
     - 480
   * - cell bus pin registers and holding register
     - 285
   * - read register and resend buffer
     - 264
   * - resend queue
     - 204
   * - word register, lane flops and CRC
     - 102
   * - lookup, sweep, free-slot search
     - 220
   * - scheduler, start, SRAM control, events, ticks
     - 130
   * - upstream and configuration pin registers
     - 108
   * - total
     - 4,097

This exceeds the partition's budget of 3,800 flops before the receiver is
counted. The slot table is most of it, and its stamps alone are 1,024 flops,
which the exact per-tick age needs.
