Marinduque-LLR model checking and reference model
==================================================

The link protocol and the port's transmit pipeline are checked as explicit
state models in the Murphi language, and a Python reference model of one port
runs scenarios against the far end. The Murphi models are in
``model/murphi`` and are checked with Rumur, which turns each model into a C
verifier. ``make -C model/murphi`` generates the verifiers under
``build/model``, compiles them with ``cc -O2 -mcx16`` and runs them on two
threads. It fails if a main run finds an error or a deadlock, if any run
takes more than five minutes, or if a run that has one rule taken out does not
fail with the expected error. The reference model is ``model/llr_model.py``,
and ``python3 -m pytest -q tests/model`` runs its scenarios in about a
second.

Protocol model
--------------

``llr_protocol.m`` holds one class of the link protocol: the sender of the
plan (Link protocol, Sender state to Timeout) and the far end of the far-end
rule, joined by a lane in each direction. Both lanes are first in, first out,
and either one can lose the cell at its head, which stands for a cell that
fails its CRC and is dropped whole. The sender's new cells, resends, sync
cells, timeouts and expiries, the far end's replies and the lane losses are
all free to happen in any order. Sequence numbers are scaled to 3 bits with
the rules of the plan unchanged apart from 64 and 32, which become 8 and 4.

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - design
   * - sequence space
     - 8
     - 64
   * - window
     - 4
     - 32
   * - replay slots of the class
     - 3
     - 128 per port
   * - cells on the transmit lane
     - 1 or 2
     - any
   * - replies on the receive lane
     - 1 or 2
     - any

With one class, ack_b can never name a class other than ack_a's, so a reply
carries one acknowledgment. The far end sends an acknowledgment exactly when
rule 5 makes one due (after a change of ``e``, a duplicate, a sync cell that
moves nothing, or with a restart echo) and may add a NACK of ``e`` to any
reply while it holds cells ahead of ``e``. Any live cell may expire at any
time, which covers the in-order expiry of the design and more. A timeout may
fire whenever the timer counts. A replay slot is freed at release, or at the
end of its read if a read is under way.

A core reset of the sender alone clears the sender and keeps the far end and
both lanes. The model stays in reset until no cell or reply from before the
reset is left and no echo is due at the far end, which is what the 512-cycle
quiet time after the reset (plan, Timeout) has to guarantee. Resets can
happen any number of times until the model gives up the right to reset, so
that the liveness check also covers states without a later reset.

Checks
~~~~~~

The checks rest on a ghost identity of each cell, its sequence number with one
lap bit above it. The identity is used only by the checks, never by the
protocol's decisions.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - slot ownership
     - a slot is given to a new cell while its old cell holds it, a resend reads a slot its cell does not hold, a slot is free while it is read, or a queued resend names a released cell
   * - delivery
     - the far end takes a cell from another lap, delivers a cell twice or out of order, keeps a cell from another lap, or drops a new cell as a duplicate
   * - giving up
     - the far end gives up a cell that the sender still holds live, or a step on ``oldest`` is taken across a lap
   * - no false release
     - a cell is released as acknowledged before the far end delivered it
   * - unexpected replies
     - an acknowledgment ahead of the last cell sent, or one or a NACK that is accepted for a cell of another lap
   * - the plan's bounds
     - the far end's ``e`` leaves the range from ``base`` to ``next``, or ``oldest - e`` leaves -W to W-1 on a data cell or -(W-1) to W on a sync cell
   * - progress
     - from some reachable state no path leads to a state with the restart done and ``base = next`` (Rumur liveness), where the path may choose a lane without losses

Runs
~~~~

Two lanes of two entries each did not finish in five minutes, so the main
model runs twice, with two entries on one lane and one on the other. The
other three runs take one rule out and must fail.

.. list-table::
   :header-rows: 1

   * - run
     - lanes
     - change
     - result
   * - ``protocol_forward``
     - 2 cells, 1 reply
     -
     - no error, 7,361,736 states, 254 s
   * - ``protocol_reverse``
     - 1 cell, 2 replies
     -
     - no error, 7,192,660 states, 251 s
   * - ``protocol_no_handshake``
     - 1, 1
     - no restart handshake after reset
     - fails: cell released as acknowledged but not delivered
   * - ``protocol_no_quiet``
     - 1, 1
     - replies from before the reset may arrive after it
     - fails: cell released as acknowledged but not delivered
   * - ``protocol_no_reack``
     - 1, 1
     - duplicates and idle sync cells do not make an acknowledgment due
     - fails: liveness ("every outstanding cell settles")

Figures are from ``make -C model/murphi protocol`` on this machine. Besides
these runs, the model was seen to fail on a window of 5 (a step taken across a
lap), on a release that leaves a queued resend, on a slot freed during its
read, on a NACK accepted for a cell that is not live, on a window anchored at
``oldest`` instead of ``base`` (a new cell dropped as a duplicate) and on a
timeout that never queues a sync cell (liveness). A sync cell started while
``base`` is live passed, because its ``oldest`` is then ``base`` and moves
nothing, so the drop of such a sync cell is not needed for safety.

What the protocol model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Time is not modelled. The 200-cycle acknowledgment bound, the 256-cycle NACK
repeat, TIMEOUT, budgets in ticks and the 160-cycle bound on declaring an
expiry all become free choices of order. Several classes, ack_b, the video
map and the pick order are not in this model. The quiet time is modelled by
its assumption, so the figure of 512 cycles is not checked here. A lane
holds at most two cells, and both lanes at two entries were not checked.

Findings
~~~~~~~~

1. Restart echo built before a reset. A restart echo that was on its way
   when the sender was reset could end the new restart before the new restart
   sync reached the far end, and the far end's next acknowledgment, built from
   its old ``e``, then released a new cell that was never delivered. Decided:
   the plan (Timeout) now has a 512-cycle quiet time after core reset in which
   the port ignores acknowledgments and NACKs and sends no restart sync cell.
   Run ``protocol_no_quiet`` keeps the counterexample. Testbench case
   ``restart_stale_echo``: a second core reset while an echo is on its way,
   after which no cell may be released before the far end delivers it.
2. Lost final acknowledgment. With far-end rule 5 as first written, a class
   whose last acknowledgment was lost on the receive lane was never
   acknowledged again: the timeout resend was dropped as a duplicate and moved
   nothing, and a sync cell after expiry moved nothing either. Decided: a
   duplicate, and a sync cell that moves nothing, make the class's
   acknowledgment due again (far-end rules 4 and 5). Run
   ``protocol_no_reack`` keeps the counterexample. Testbench case
   ``lost_final_ack``: the receive cell that carries the last acknowledgment
   of an idle class is corrupted, and ``base`` must still reach ``next``
   within two timeouts.
3. Without the handshake, a cell sent after a sender reset is dropped by the
   far end as a duplicate and then released by the far end's acknowledgment
   of the old cell with the same number. This is the case the handshake is
   for, and run ``protocol_no_handshake`` keeps it.

Pipeline model
--------------

``llr_pipeline.m`` holds the transmit pipeline of ``llr_port`` as the port
pipeline document gives it (revision be56650), one rule firing per core
cycle. The state is the document's tables and registers. Each class has
``base``, ``next``, ``oldest``, ``sync_request``, ``timeout_lookup``, the pool
count, the allocated sequence, the chunk ring with its first quad and count,
and the registered pick and want flags. The port has the chunks in use, the
free-chunk candidate with its three-cycle hold-off, the lookup registers L0 to
L2, the held NACK result, the prefetch request, the resend buffer, the resend
queue with its holes, the SRAM address register, the holding register, the
start registers and formatter phase, the commit stages and the expiry check's
two registers.
Only the stalls and bypasses of the document's table are modelled: the
release stall of the pick, the start state at ``S + 1``, the commit offsets
registered a cycle early, the expiry apply skipped under stage A or B, the
stamp read port taken from the expiry check in a lookup's L1 cycle, the
arbiter's order and the clearing of ``timeout_lookup`` by a move of ``base``,
a lookup hit only for a key live in L1 and the hit's chunk held in L2, the
resend queue's rules for a NACK and a timeout result in one cycle, the chunk
holds of a started cell and a pending prefetch, the resend buffer's valid bit
and its use decided at ``S``, the SRAM request order, and the intake's
one-cycle-old limits, ring push and candidate hold-off. A timer that fires in
the cycle in which ``base`` moves does nothing, as in the RTL.

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - design
   * - classes
     - 1
     - 8 or 9
   * - sequence space
     - 8
     - 64
   * - window
     - 2
     - 32
   * - slots per chunk
     - 2
     - 4
   * - chunks
     - 3
     - 32
   * - ring entries per class
     - 3
     - 12
   * - resend queue
     - 2
     - 8
   * - pool
     - 1
     - 4

In every cycle the model chooses one of: no event, a hub cell of a class whose
``cell_want`` register is set (its first beat), a timer firing of a class
with cells outstanding, or the age of the class's oldest unaged live cell
reaching its budget. Ageing in start order stands for the stamps, which are
written at the start and compared with the tick. The stamps themselves are
kept as a flag per slot that says whether the slot's present owner wrote it. Besides
that, the receive lane may bring a header (with no NACK or a NACK of an
outstanding sequence) when the last cell's commit is done, and then its cell
end with a bad CRC or with ack_a and ack_b, once the header's lookup and
prefetch read are done, which stands for the 36 or more cycles of the rest of
the cell. The free-chunk candidate is any free chunk rather than the lowest,
which lets the chunks be a symmetric type. A class's sequence numbers are
shifted down by a chunk whenever its ``base`` reaches 2. The shift is a
symmetry of the pipeline and keeps the state space small, and wrapping
sequence numbers are covered by the protocol model.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - data
     - a formatter read finds a row not written by the cell that owns the slot by its class's ring, or a resend from the buffer takes another cell's row
   * - slot ownership
     - a write goes into a slot its cell does not own, a chunk is given to a new cell while a read of it is under way, a resend of it is queued or the resend buffer holds it, a chunk is in two rings, a resend reads a slot its cell does not own, or a new cell has no slot
   * - stamps
     - an expiry, a NACK's age check or a resend's age check uses a stamp not written by its own cell
   * - order and tracker
     - ``oldest`` leaves the range from ``base`` to ``next``, ``next`` runs more than a window ahead, the allocated sequence disagrees with the pool and intake, a live or waiting cell has no slot, or a resend starts for a released cell or one past its budget
   * - bounded waits
     - a cell's rows are not both written within 8 cycles of its first beat, a prefetch read waits 12 cycles, a chunk below ``oldest`` waits 12 cycles for its release, a hub cell finds no slot, or the free lane idles while a registered flag offers a cell

Rumur's liveness pass did not finish on this model (the paths to a drained
port are hundreds of cycles long), so deadlock is checked by the bounded
waits above instead.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``pipeline_main``
     - the document as it stands
     - no error, 3,674,584 states, 251 s
   * - ``pipeline_no_live_check``
     - a lookup hit for a key not live in L1 (P1 taken out)
     - fails after 3,624,610 states (235 s): chunk given to a new cell while the resend buffer holds it
   * - ``pipeline_no_l2_hold``
     - no chunk hold in L2 (P3 taken out)
     - fails after 3,261,828 states (217 s): chunk given to a new cell while the resend buffer holds it

Revision 02 gives the model held stamps: an age that reaches the step past
the largest budget stays there, a budget may be written in any cycle, and
the checks require that no cell be resent once its age has passed the budget
in force and that a held cell never read as young. A budget applies from the
second cycle after its write, as the interface document states, so the checks
of the cycle after a write may still use the old one. Budget writes need one
more age step than a fixed budget, and stay within five minutes only with one
queue entry and two chunks. ``pipeline_budget`` runs the budget writes, and
``pipeline_no_held_stamps`` takes the hold out and must fail with a resend
of a cell held past every budget. ``make model`` with this model (commit b864ecf and the thread fix after it):
``pipeline_main`` no error, 3,020,934 states, 213 s; ``pipeline_budget`` no
error, 1,976,274 states, 199 s on four threads; ``pipeline_no_held_stamps``
fails as it must (16 s). The first run of ``pipeline_budget`` was built for two
threads by a pattern that missed its name and, beside a layout run, found no
result within the 300 s limit; it then ran alone on four.

Figures of the table above are from ``make -C model/murphi pipeline`` before
revision 02. Without the rule that
the key be live in L1, the first error found is the chunk hold of P3 rather
than a stale stamp, because a key that is not live can lose its chunk before
L2. The stale stamp of P1 itself was found on revision 49ca3f7, before the
timer and arbiter rules of revision be56650. Two classes at this detail
(four chunks) explored more than 6 million states without finishing in five
minutes, and so did one class with four chunks.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second class, and with it the release stall of one class against another
class's resend and the competition of classes for chunks, is left to
simulation. Restart, the quiet time and the video map are left out, because
they decide only whether a class is ready. The pool holds one cell, a cell becomes
ready when its second row is written (the design waits for at least 8
cycles, so the model starts cells earlier, never later), the top sees
``cell_want`` one cycle late rather than up to three, and hub cells come as
soon as the holding register is empty rather than 10 cycles apart. Ages are
counted in scaled steps that may advance in any cycle rather than every 16,
so the 8-bit arithmetic, the exact cycle of a stamp's rewrite and the
160-cycle bound on a release are not checked, and the resend queue's own
copies of the stamps are not modelled (the queue reads its slot's age).
The header's ``oldest`` and the CRC are not modelled.

Findings
~~~~~~~~

P1. Stale stamp in a timeout lookup. The timer fires while ``base`` is live,
stage A acknowledges ``base`` in the same cycle, and the next cell, still in
the pool, is picked. The lookup keyed with the new ``base`` hits that cell's
allocated slot, and its L1 stamp read comes in the start cycle ``S``, before
the start writes the stamp at ``S + 1``. The queue then holds a resend of the
new cell with the slot's previous stamp: the cell is resent at once, and its
age is checked against another cell's stamp, which after 255 ticks wraps and
can let a late resend through. Proposed: a lookup result counts only if its
key is live in its L1 cycle. Decided: as proposed, for NACK and timeout
lookups alike, and in addition a move of ``base`` clears ``timeout_lookup``
and a timeout result that meets a NACK in the queue is looked up again only if
it would have been queued. In the RTL the path goes through that re-arm,
because a move of ``base`` in the cycle the timer fires suppresses the fire.

P2. Resend buffer in the pick cycle. The document says only that the buffer is
not reloaded while a started cell takes words from it. Read literally, a
prefetch read issued in the pick cycle of a resend that uses the buffer lands
before the words are taken. The RTL invalidates the buffer from the prefetch
grant until its row is in, decides the use of the buffer in the start cycle,
and blocks the prefetch read from that cycle through phase 6. The model
follows the RTL. Decided: the document now states these rules.

P3. Chunk released between a NACK lookup's hit and its hold. The prefetch
holds its chunk from the cycle after L2, so a release decided in the L2 cycle
goes through. The prefetch then reads a released chunk and leaves the buffer
valid with a slot that a new cell may take. A timeout resend of that new cell
would send the old row under the new header with a good CRC. Decided: every
lookup hit holds its chunk in the L2 cycle, and the pending prefetch holds it
from then until its grant.

A NACK for a sequence that is not yet started could hit that sequence's
allocated slot, against the document's first statement that it finds none.
The far end never sends one, because it NACKs only ``e`` and only after cells
beyond ``e`` arrived, so the model's NACKs name outstanding sequences only.
The document now lists this under its known limits.

The three findings were made on revision 49ca3f7 and are fixed in revision
be56650 (RTL and document). Their directed cases are in the transmit unit
tests, because the alignments they need cannot be forced from the pins:
``timeout_meets_ack_and_start``, ``nack_before_first_send``,
``nack_then_expiry_then_reuse``, ``prefetch_at_buffered_pick`` and
``timeout_waits_across_ack``.

Python reference model
----------------------

``model/llr_model.py`` steps one port's sender and its far end cycle by cycle
with the standard library only. ``Port`` keeps per class ``base``, ``next``,
``restart``, the timer, ``sync_request``, the held cells with their replay
slots and first-start ticks, and the pool, and it holds the resend queue, the
replay slots, the quiet time, the slot pointer and the video map. Each cycle it
commits received headers, declares one class's expiry, runs the timers, takes
hub cells (one per 10 cycles, ready 8 cycles later, by the ``cell_want`` rule,
and for a class in restart that fills its pool by the ``cell_want_fill`` rule
only when no class of ``cell_want`` has a hub cell, serving the asking
classes in rotation rather than the lowest video class first, with no delay
of the want rules and no check of ring room),
drops invalid resends and, with the lane free, picks a cell in the plan's
order. ``FarEnd`` follows the far-end rule. ``Link`` joins them with a lane
delay and a reply delay (20 cycles each by default), sends a receive cell
every 41 cycles, lets a scenario corrupt chosen cells and replies, and raises
``ModelError`` if a cell is released as acknowledged before it was
delivered. ``Link.report()`` gives the deliveries, cells given up, dropped
cells, expiries and counters.

The timing is that of the port pipeline document where it shows on the lane: a
reply commits 8 cycles after its last byte, a NACK's resend can start 5
cycles later, and a header reaches the pins 4 cycles after its start, so a
NACK is answered in 17 cycles with the lane free. Replay slots are single
slots rather than chunks. Stamps are 8-bit tick numbers held at an age of 253
ticks as in revision 02; ``Port(revision=1)`` keeps the wrapped ages of
revision 01, for the tests that show the difference. The tests of budget
writes (``tests/model/test_budget_write.py``) stand in the ECO's test patch
and run with ``make eco-model-test``: a raise from 0 with cells held past 255
ticks (fails under revision 01: a cell 285 ticks old reads 29, is resent twice
after the write and expires 1,138 cycles late), a lowering in traffic, a
lowering that puts a whole window past the budget (released one cell a visit
of the class, within the bound of the port pipeline document), a write of 0,
the store of 253 for larger values and a held stamp reading 253 or 254.

.. list-table::
   :header-rows: 1

   * - test
     - scenario
   * - ``test_full_rate_ten_cycles_per_cell``
     - 300 cells of one class start exactly 10 cycles apart and arrive in order
   * - ``test_full_rate_three_classes_share_the_lane``
     - three classes keep the lane at 10 cycles a cell
   * - ``test_loss_recovered_by_nack``
     - a lost cell is resent once on the far end's NACK, within 20 cycles
   * - ``test_lost_last_cell_recovered_by_timeout``
     - a lost last cell is resent on the timeout, with no NACK
   * - ``test_expiry_steps_through_oldest``
     - a cell lost on every send expires and the far end gives up exactly that cell
   * - ``test_expired_last_cell_is_passed_by_a_sync_cell``
     - the timeout after an expired last cell sends a sync cell that carries ``oldest`` past it
   * - ``test_restart_after_sender_reset``
     - after a sender reset the quiet time, a restart sync with sequence 0 and in-order delivery of the new cells
   * - ``test_without_handshake_the_reset_releases_an_undelivered_cell``
     - the release check fails once when the handshake is left out
   * - ``test_pick_order``, ``test_video_map_commit_waits_for_slot_zero``
     - pick order with a video slot, a queued resend and a sync cell, and the map commit at slot 0
   * - ``test_reply_with_bad_crc_commits_nothing``
     - corrupted replies count in CRC_ERRORS and change nothing
   * - ``test_lost_final_ack_*``
     - finding 2, with and without the re-acknowledgment
   * - ``test_window_holds_32_unacknowledged_cells``
     - with no acknowledgment a class sends 32 new cells and stops
