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

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - units
     - SRAMs
   * - ``llr_port``
     - ``u_port_0`` to ``u_port_3``
     - receive capture and asynchronous FIFO, CRC-32 check, acknowledgment extraction, class trackers, replay buffer, resend prefetch, scheduler, transmit formatter, port registers
     - four single-port 256x32 (``RM_IHPSG13_1P_256x32_c2_bm_bist``)
   * - ``marinduque_llr``
     - top
     - hub ingress, ingress buffer and queue manager, cell distribution, upstream buffer and arbiter, counters, AXI4-Lite slave, register file and configuration bridge, clock and reset generation, test control
     - six two-port 256x32 (``RM_IHPSG13_2P_256x32_c2_bm_bist``)

Every SRAM, clock gate, clock mux, synchronizer and reset synchronizer sits
behind a wrapper: ``llr_sram_1p``, ``llr_sram_2p``, ``llr_clock_gate``,
``llr_clock_mux``, ``llr_sync``, ``llr_reset_sync`` and ``llr_clock_forward``.
The sizing parameter is ``NUM_CLASSES`` in ``llr_pkg``.

Data flow
---------

Transmit. A hub cell is written into the ingress buffer, a 128-bit by
256-row store of 128 cells built from four two-port SRAMs, and linked into one
of ``4 x NUM_CLASSES`` queues. Each port owns a 32-cell share, so that a port
whose far end stops acknowledging cannot starve the other three. The read
port serves the four ports in turn, two rows a cell, in at most 8 of every 10
read cycles. A cell crosses to its port on the cell bus, registered on both
sides of the boundary, and is written into the port's replay buffer, which
holds 128 cells in four single-port banks (cell ``k`` in rows ``2k`` and
``2k+1`` of every bank). Every cell, new or resent, is read from the replay
buffer by the transmit formatter, which sends the header, the eight payload
words and the CRC word. Reads of the replay buffer win over writes, and a
holding register at the port's cell bus input lets a write wait.

Receive. The capture flops sit at the lane pins and an asynchronous FIFO
(Gray pointers, two-flop synchronizers) moves the bytes into core_clk. The
NACK field is decoded as soon as the header is in, and the tracker lookup and
the replay read for it run during the rest of the cell into a resend buffer.
Acknowledgments and the NACK take effect only when the cell's CRC has passed.
Payload bytes of cells with the payload bit are written ahead into the
upstream buffer (64 bits by 256 rows in two two-port SRAMs, 16 cells a lane)
and committed or dropped on the CRC verdict, and committed cells leave on
``up_out_*``. The transmit pipeline of the port is described cycle by cycle
in the port pipeline document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - notes
   * - ``core_clk``
     - port ``core_clk``
     - 6.666
     - duty 50 ± 5 %, falling edge timed at 45 %
   * - ``axil_clk``
     - port ``axil_clk``
     - 13.333
     - synchronous 1:2 with core_clk, edges aligned at the pins, crossings timed
   * - ``rx_clk_0`` to ``rx_clk_3``
     - ports ``rx_clk_N``
     - 6.664
     - 150 MHz + 300 ppm, asynchronous
   * - ``tx_clk_0`` to ``tx_clk_3``
     - generated on ports ``tx_clk_N``
     - 6.666
     - core_clk inverted by ``llr_clock_forward`` on the lane flops' leaf
   * - ``scan_clk``
     - port ``scan_clk``
     - 40
     - shift mode only

Inside a partition the clocks are ``core_clk``, ``rx_clk`` and ``tx_clk``,
and in shift mode ``scan_clk``, which the partition receives on its
``core_clk`` pin. Setup uncertainty is 3 % of each period and hold
uncertainty 50 ps. Every crossing between rx_clk and core_clk goes through
``llr_sync`` and is bounded by a maximum delay of 6.0 ns with no hold check.

The core_clk tree is planned at about 3.5 ns of insertion (5.1 ns allowed),
rooted in the north band above the hub column, with delay-matched trunks to
the four partition clock pins so that each pin's arrival plus the partition's
own insertion (the latency that its timing view gives) meets the top's flops.
The axil_clk tree is rooted beside it and matched to core_clk's insertion by
buffers at its root, until the mean arrivals at the two clocks' registers lie
within 0.1 ns, so that the paths between the two clocks see no more than
0.8 ns of skew. Each rx_clk tree is local to its lane's capture
flops (0.9 ns allowed from the partition pin). The skew targets are 0.6 ns
inside a partition and 0.8 ns across the block.

Floorplan
---------

The core is sized as Sizes and margins below derives it, and the die adds a
margin of one row (3.78 um) at the south and north edges and one site
(0.48 um) at the east and west, which holds no rows, so that no rail, via
stack or cell well crosses the outline. The routed die of release 1.1 is
3,838.56 by 1,704.78 um (6.544 mm2, 2.25:1). From the west along the south edge it holds port 0,
a 4.8 um channel, port 1, the hub column (786.24 um), port 2, a 4.8 um
channel and port 3. The partitions are 762.24 by 1,561.14 um, stand one lane
row and one gap row above the south edge so that the lane flops sit near
their pins, and are all placed R0, so every lane has the same pin order and
timing. A 124.74 um band along the north edge holds the top logic that talks
to the partitions: the counters above the ports, and the AXI4-Lite slave,
register file and clock roots near the die centre.

The channels hold no cells and no signal wires, because the partitions' pins
face north and south, so they are kept to 4.8 um, above any spacing rule and
well inside the 40 um limit. The band is the top's tightest routing: at the
hub column's west edge about 550 nets run east in it (ports 0 and 1 and the
west pins), against 594 horizontal tracks on Metal3 and Metal5. Its height is
that of the first routed layout, which routed clean at 124.74 um and not at
120.96 um. The partitions' north pins take the east 55 % of their edge, so
that port 1's wires turn into the hub column at once and those of ports 2
and 3 cross their own partitions, where the band has room.

The hub column holds the six two-port SRAMs (702.83 by 136.97 um) as three
facing pairs, the lower one mirrored about the x axis and the upper one R0,
with an 80 um channel between them for pins and read registers, and 41.5 um
routing lanes on either side (with 30 um lanes the column overflowed in
global routing). At the middle of the south edge sit the hub pins, and a
100 um strip above them holds the hub pins' registers and their logic (in the
first routed layout they took 40 % of a 120 um strip). The stack stands on
that strip, 15 um above it, and reaches to about 1,207 um. The ground between the stack and the band holds the queue manager
and the cell distribution, which read the ingress SRAMs and feed the
partitions through the band. Only the hub write data, the ingress read data,
the SRAM addresses and the upstream data then cross the stack, on TopMetal1
over the SRAMs and on Metal2 and Metal4 in the side lanes, at no more than
70 % of the usable tracks. The stack first stood from the band down, with the
open ground below it. The queue manager and the cell distribution then
settled below and inside the stack, and 630 to 920 nets crossed each SRAM,
which overflowed the column in the trial global route. From the strip up,
250 to 530 nets cross, and the column routes (run record Top-level clock tree and route).

Under each partition a lane row holds one buffer for each lane pin, in an
exclusive fence that only those buffers join, so that every lane wire has one
short stage between the top's pin and the partition's pin. The first routed
layout had a die of 3,914.88 by 1,787.94 um (6.9996 mm2) with 40 um channels,
at 59.2 % and 56.0 % utilization; the run record Outline at 62 % utilization tells how the
outline came to the present one.

In each partition the four single-port SRAMs (416.64 by 118.78 um) form a
column at the west edge, two facing pairs with 80 um channels, 650 um tall in
the middle of the height. Lane logic lies along the south edge, the top
interface along the north edge, trackers and scheduler between them. The lane
pins sit at the middle of the south edge, from the west: ``rx_data[9:5]``,
``rx_clk``, ``rx_data[4:0]``, ``tx_data[35:18]``, ``tx_clk``,
``tx_data[17:0]``. The top's pins follow the same order under each partition,
with the hub buses between ports 1 and 2. All other pins enter from the west.

Partitions route Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1, with supply pins on TopMetal1. Metal5 straps cross the SRAMs'
Metal4 supply pins. The top routes up to TopMetal1 and builds a TopMetal1 and
TopMetal2 grid that joins the partitions' TopMetal1 pins from TopMetal2. The
static IR-drop limit of 3 % per rail is shared as 1.5 % to each level, since
the drops of the two levels add.

Sizes and margins
-----------------

Utilization is 62 % at each level, counting cells and macros over the core,
and the top's over its core less the partitions. The top's core stands one
row inside its outline at the south and north edges and one site at the east
and west, so that no shape crosses the outline; that margin holds no rows
and is not counted. Fill and decap cells are not counted. The cell areas are those of the first routed layouts,
with the clock tree, repair and tie cells: synthesis gave 0.4852 mm2 in the
partition (flops at their scan twins) and 0.4281 mm2 in the top, and the
routed layouts 0.5369 and 0.5154 mm2, growths of 1.107 and 1.204. The
partition's outline is sized at 63 %, so that a run whose repair takes fewer
cells still holds 62 %.

.. list-table::
   :header-rows: 1

   * - quantity
     - partition
     - top
   * - routed cell area (mm2)
     - 0.537
     - 0.515
   * - SRAM area (mm2)
     - 0.198 (4 x 0.0495)
     - 0.578 (6 x 0.0963)
   * - area at 62 % (mm2)
     - 1.185 (core)
     - 1.763 (core less partitions)
   * - outline as sized (mm2)
     - 1.169 core, 1.190 with its margins (762.24 x 1,561.14 um)
     - 1.751 (core less partitions)
   * - die (mm2)
     - 
     - 6.511 (3,844.80 x 1,693.44 um) as sized, 6.544 (3,838.56 x 1,704.78 um) as routed with the margin, against 6.590 at 62 %
   * - cells in synthesis
     - 28,379
     - 19,967
   * - flops
     - 4,123
     - 4,592

The partition's width is the bank column (9.6 um from the core edge, 416.64
um wide) and the 326.4 um logic strip east of it, which carries the traffic
between the lanes and the top interface past the banks; its height follows
from the area. The top's width is four partitions, two channels and the hub
column, and its height the partitions, the two south rows and the band.

The first plan set flop budgets of 3,800 and 4,500 for eight classes. At the
nine classes that ``NUM_CLASSES`` was set to, the per-class tracker and
counter state gives 4,123 and 4,592 flops, and the sizes above are taken
from the routed layouts of that netlist. The specification sets no flop
budget, so none is kept.

The SRAM read path binds the period. At the slow corner, with 0.19 ns of clock
slew, 10 fF and the 5 % derate, clock to data out is about 5.48 ns for the
single-port and 5.61 ns for the two-port SRAM, which leaves about 0.55 ns of
the 6.666 ns period after the 0.2 ns uncertainty and the capture flop's setup.
Each SRAM's read data therefore goes straight into registers beside its output
pins, and each SRAM clock pin branches within one buffer level of its read
registers' leaf.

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
  sequence ``s`` with ``(s - base) mod 64 < (a + 1 - base) mod 64`` is
  released, so ``a = base - 1`` releases none, and ``base`` becomes ``a + 1``.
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
budget of 0 turns expiry off for the class. A budget may be written at any
time and applies at once to the cells that the class holds: a cell held for
253 ticks or more counts as past every budget, and a younger one keeps its
exact age. Cells that a write puts past the new budget are released one for
each visit of the expiry check, so the last of ``n`` such cells of a class is
declared within ``3 C + 3 + C (n - 1)`` cycles of the write.

Releasing a cell frees its replay slot once any read of it that has started is
complete. A slot is never given to a new cell while a resend of the old one is
queued or being read.

Timeout
~~~~~~~

The timer of a class counts while sequences are outstanding, or while
``restart`` is 1 and the class has a cell waiting. When it reaches ``TIMEOUT``,
or stands at or past it after a write lowered ``TIMEOUT``, it restarts, and:

* with ``restart`` at 1, a restart sync cell is queued;
* otherwise, if ``base`` is live, a resend of ``base`` is queued;
* otherwise a sync cell is queued, to carry ``oldest`` past cells that expired.

A queued sync cell is started only if ``base`` is still not live at the start
decision, and is dropped otherwise.

After core reset every class has ``restart`` at 1. For the first 512 core
cycles after the reset is released the port ignores every received
acknowledgment and NACK and sends no restart sync cell, because a reply that
the far end built before the reset can still be on its way for up to a round
trip and a receive cell. After that quiet time a class's first cell is a
restart sync cell, sent as soon as the class has a cell waiting, and the class
sends no data until the far end echoes the restart. Payloads of received cells
go upstream as usual during the quiet time.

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
   the buffer. ``d >= 32`` is a duplicate and is dropped, and the class's
   acknowledgment becomes due again, as it does for a sync cell that moves
   nothing, so that a resend always draws an acknowledgment even when the
   receive cell that carried the last one was lost.
5. Each receive cell carries ack_a, ack_b and at most one NACK. ack_a goes to a
   class with a restart echo due, else to the class whose acknowledgment has
   been due longest (a change of ``e``, or rule 4). ack_b goes to the class,
   other than ack_a's, with the most unacknowledged deliveries, or else with an
   acknowledgment due. Each acknowledgment is ``e - 1``. A
   class with buffered cells has a gap at ``e``: the far end NACKs ``e``, and
   repeats that NACK no sooner than 256 core cycles later while the gap stays.
6. The lane and the far end add at most 200 core cycles to an
   acknowledgment: from the end of the cell that made it due to the end of
   the first receive cell that the far end builds after it. That receive cell
   carries the acknowledgment if rule 5 picks its class. Otherwise it waits
   for a later receive cell, so with many classes due at once ack_a reaches
   each of them within about 41 cycles for every two classes ahead of it,
   while ack_b serves the class with the most unacknowledged deliveries in
   every receive cell. A class at full rate fills its 32-sequence window in
   320 cycles, and ack_b keeps it acknowledged well within that.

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
cell is ready once it is held in the port. The cell bus brings each port at
most one cell in 10 cycles, video classes first, and each class keeps a few
cells in the port, so which classes are held depends on the traffic. What the
pins show is this. A port has a cell waiting when one of its cells has been in
the block for more than 40 cycles since its second hub beat, its class window
is open and the port holds no more live cells than its room (40 with nine
classes, see the interface document, section Partition ports). A window
reopened by an acknowledgment counts as open for this rule from 40 cycles
after the last byte of the receive cell that carried the acknowledgment.
While a port has a cell waiting its lane starts a
cell every 10 cycles. While a video cell is waiting in that sense, every video
slot of its lane carries a video cell.

Retransmit latency is at most 20 core cycles, counted from the rx_clk edge
that samples the last byte of a NACK-bearing cell at the receive pins to the
core_clk edge that puts the resent cell's header word on the transmit pins,
with the lane free, that is, with no cell in flight and no video cell
claiming the lane's current slot. Because the NACK is decoded from the header and its cell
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
   asserted the hub and upstream handshakes are 0, the transmit lanes are idle
   and every receive FIFO is held in reset. The AXI4-Lite ready outputs are 0
   from the second axil_clk edge after the assertion, because the slave takes
   the core's reset through a synchronizer on its own clock.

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
   The lane side is cleared together with the core side and released one core
   cycle after it, from a core_clk register, so that the release into rx_clk
   starts at a flop and meets the crossing bound.
   A cell cut by the reset is discarded, and the framer then drops bytes until
   the next start of cell.

The modes are functional (``scan_mode`` 0, ``scan_en`` 0) and scan shift
(``scan_mode`` 1, ``scan_en`` 1). In shift mode ``llr_clock_mux`` cells at
each clock root select scan_clk, resets are held inactive and clock gates are
enabled.
