Marinduque-LLR plan
===================

Marinduque-LLR is the link-layer retransmission engine of an HDBaseT extender.
It takes 32-byte cells from the stream hub, sends each on one of four PHY
transmit lanes as a numbered ten-word cell, keeps every sent cell until the
far end acknowledges it, and resends a cell that the far end reports lost or
that stays unacknowledged too long. The receive lanes bring back
acknowledgments and upstream cells, which go to the hub on the 64-bit upstream
bus. The block is built in IHP SG13G2 at 150 MHz as two levels: the port
partition ``llr_port``, hardened once and placed four times, and the top
``marinduque_llr``. Ports, registers and cell formats are given in the
interface document.

Link protocol
-------------

Each port runs the protocol below separately for each of its ``NUM_CLASSES``
classes. Sequence numbers are 6 bits and all sequence arithmetic is modulo 64.

Sender state
~~~~~~~~~~~~

For each class the port keeps:

.. list-table::
   :header-rows: 1

   * - name
     - meaning
     - after core reset
   * - ``base``
     - the oldest sequence number that the far end has not acknowledged
     - 0
   * - ``next``
     - the sequence number of the next new cell
     - 0
   * - ``live``
     - the set of outstanding sequences whose cells are still held for resend
     - empty
   * - ``oldest``
     - the lowest live sequence at or above ``base``, or ``next`` if none is live
     - 0
   * - ``restart``
     - the far end has not yet confirmed that the class restarted
     - 1
   * - timer
     - cycles since ``base`` last moved or the timer last fired
     - 0

A sequence ``s`` is outstanding when ``(s - base) mod 64 < (next - base) mod 64``.
A new cell may be started only while ``(next - base) mod 64 < 32``, so at most
32 sequences are outstanding. The window is anchored at ``base``, the far end's
acknowledgment, and not at ``oldest``, so a class never runs more than 32
sequences ahead of what the far end has settled, even when cells expire.

Sending
~~~~~~~

A new cell gets sequence ``next``, a replay slot and a first-send time, and
``next`` advances. Every header carries the class's ``oldest`` at the moment
the header is built. A resend repeats the cell's payload and sequence with the
resend bit set.

A sync cell is a header-only cell (payload words zero) with ``seq = next``.
It takes no sequence number and no replay slot. A restart sync cell has the
restart bit set and carries ``oldest``.

Acknowledgments
~~~~~~~~~~~~~~~

Only cells that pass their CRC are used. For each class, ack_a is applied,
then ack_b, then the NACK.

* An acknowledgment ``a`` is accepted when
  ``(a - (base - 1)) mod 64 <= (next - 1 - (base - 1)) mod 64``. Every live
  sequence from ``base`` to ``a`` is released, and ``base`` becomes ``a + 1``.
  When ``base`` moves the event counts in ACKS and the timer restarts.
* A NACK for ``s`` is accepted when ``s`` is outstanding and live. A resend of
  ``s`` is queued unless one is already queued or waiting to start, and the
  NACK counts in NACKS.
* While ``restart`` is 1, every acknowledgment and NACK of the class is
  ignored except an ack_a with the restart echo bit, which clears ``restart``
  and is then applied as above.

Expiry
~~~~~~

``BUDGET[c]`` gives the latency budget of class ``c`` in ticks of 16 core
cycles. Ages are counted in ticks of a free-running counter, so a cell's age
reaches the budget between ``16 B - 15`` and ``16 B`` cycles after its first
start. A cell whose age has reached its budget is released unacknowledged,
counted in EXPIRED, and any queued resend of it is cancelled. The release is
declared no later than 160 cycles after the age is reached. A resend is started
only while its cell's age is below the budget, so no cell is resent late. A
budget of 0 turns expiry off for the class.

Releasing a cell frees its replay slot once any read of it that has started is
complete. A slot is never given to a new cell while a resend of the old one is
queued or being read.

Timeout
~~~~~~~

The timer of a class counts while sequences are outstanding, or while
``restart`` is 1 and the class has a cell waiting. When it reaches ``TIMEOUT``
it restarts, and:

* with ``restart`` at 1, a restart sync cell is queued;
* otherwise, if ``base`` is live, a resend of ``base`` is queued;
* otherwise a sync cell is queued, to carry ``oldest`` past cells that expired.

A queued sync cell is started only if ``base`` is still not live at the start
decision, and is dropped otherwise.

After core reset every class has ``restart`` at 1. A class's first cell after
reset is a restart sync cell, sent as soon as the class has a cell waiting, and
the class sends no data until the far end echoes the restart.

Far-end rule
~~~~~~~~~~~~

The far end of each lane is specified as follows, and the testbench's far-end
model follows it exactly. It keeps for each class an expected sequence ``e``
(reset 0) and a buffer of cells received ahead of ``e``.

1. A cell that fails its CRC is dropped, header included.
2. A restart sync cell sets ``e`` to its ``oldest``, clears the buffer, and
   makes the far end echo the restart in its next ack_a.
3. On any other cell, if ``(oldest - e) mod 64`` is 1 to 31, or 32 on a sync
   cell, the cells from ``e`` up to ``oldest - 1`` are given up and ``e``
   becomes ``oldest``, after which buffered cells from ``e`` on are delivered
   in order.
4. A data cell with ``d = (seq - e) mod 64``: ``d = 0`` is delivered, and ``e``
   steps past it and any buffered cells that follow. ``1 <= d < 32`` is kept in
   the buffer. ``d >= 32`` is a duplicate and is dropped.
5. Each receive cell carries ack_a, ack_b and at most one NACK. ack_a goes to a
   class with a restart echo due, else to the class whose oldest change of
   ``e`` is unacknowledged. ack_b goes to the class, other than ack_a's, with
   the most unacknowledged deliveries. Each acknowledgment is ``e - 1``. A
   class with buffered cells has a gap at ``e``: the far end NACKs ``e``, and
   repeats that NACK no sooner than 256 core cycles later while the gap stays.
6. A change of ``e`` is acknowledged within 200 core cycles, counted from the
   end of the cell that caused it to the end of the receive cell that carries
   the acknowledgment.

Why the rules are safe: the sender keeps every outstanding sequence within 32
of ``base``, and the far end's ``e`` is never below ``base`` nor more than 32
above it, so ``(seq - e) mod 64`` tells a new cell from a duplicate without
ambiguity, and a stale acknowledgment from a new one. A data cell is live, so
its ``oldest`` lies from ``base`` to ``base + 31`` and ``oldest - e`` from -32
to 31. A sync cell is sent only while ``base`` is not live, so its ``oldest``
lies from ``base + 1`` to ``base + 32`` and ``oldest - e`` from -31 to 32. In
both cases the step rule never moves ``e`` backwards. A cell lost on the lane
is found by the far end's NACK when a later cell shows the gap, and otherwise
by the sender's timeout. A lost NACK is repeated. Cells given up through
``oldest`` are never delivered late.

Scheduling
----------

Each lane has a video map of 64 slots and a slot pointer. The pointer moves by
one at every cell start, and by one after every 10 cycles in which no cell is
in flight and none starts. The lane is free when no cell is in flight, and an
idle lane can start a cell in any cycle. At each start the port picks, in this
order:

1. a video cell, if the current slot is a video slot and a cell of a video
   class is ready (lowest class first);
2. a queued resend or timeout resend whose cell is live, oldest request first;
3. a queued sync cell;
4. a new cell of the lowest-numbered class that has one ready and an open
   window (video classes included).

A video slot with no video cell ready is therefore free for the others. A new
cell is ready once it is held in the port, which takes at most 40 cycles from
its second hub beat when the port has room for it. Back to back, a lane starts
a cell every 10 cycles.

Retransmit latency is at most 20 core cycles, counted from the rx_clk edge
that samples the last byte of a NACK-bearing cell at the receive pins to the
core_clk edge that puts the resent cell's header word on the transmit pins,
with the lane free. Because the NACK is decoded from the header and its cell
is read into the port's resend buffer while the rest of the cell arrives, only
the start waits for the CRC.

Resets and modes
----------------

Each clock domain has its own reset, asserted asynchronously and released
through ``llr_reset_sync``.

``core_rst_n``
   Resets the core logic and every register: queues, trackers, counters, maps
   and the ingress and upstream buffers' pointers. Cells held in the block are
   lost. Every class then starts with a restart sync cell. While it is
   asserted the hub and upstream handshakes and the AXI4-Lite ready outputs are
   0, the transmit lanes are idle and every receive FIFO is held in reset.

``axil_rst_n``
   Resets the AXI4-Lite slave alone. An access in flight ends with no
   response, and the core registers keep their values. The slave's flops that
   feed core_clk logic are cleared on a clock edge from a synchronized reset
   that is asserted as well as released through the synchronizer, and the
   bridge stops taking requests before they clear, so an access either reaches
   the core whole or not at all. The core's flops that feed the slave follow
   the same rule for ``core_rst_n``.

``rx_rst_n_N``
   Resets receive lane N. The receive FIFO is reset as a unit: either side's
   reset is synchronized into the other domain, clears both pointers and both
   synchronizer chains, and neither side restarts until both have released.
   A cell cut by the reset is discarded, and the framer then drops bytes until
   the next start of cell.

The modes are functional (``scan_mode`` 0, ``scan_en`` 0) and scan shift
(``scan_mode`` 1, ``scan_en`` 1). In shift mode ``llr_clock_mux`` cells at
each clock root select scan_clk, resets are held inactive and clock gates are
enabled.
