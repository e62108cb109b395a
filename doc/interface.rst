Marinduque-LLR interface
========================

Marinduque-LLR is seen from outside through five groups of pins: the hub
ingress bus, the upstream bus, four receive lanes, four transmit lanes and an
AXI4-Lite slave. This document gives every port and register, the cell formats
on both lanes and the outcome wherever two requests can meet on one address or
resource. The link protocol that the cells carry is specified in the plan
(section Link protocol). ``NUM_CLASSES`` is the number of stream classes per
port (9 in this build, 3 to 9 accepted).

Top-level ports
---------------

All ports of ``marinduque_llr``. Inputs are sampled and outputs driven on the
rising edge of the clock named. ``N`` is the lane number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 150 MHz
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 75 MHz, rising edges aligned with every second rising edge of core_clk
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz, used only when ``scan_mode`` is 1
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite slave reset, active low
   * - ``rx_rst_n_N``
     - in
     - 1
     - async
     - reset of receive lane N, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects scan_clk at every clock root and holds resets inactive
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts the scan chains
   * - ``scan_in[9:0]``
     - in
     - 10
     - scan_clk
     - chain inputs (chains 0 and 1 in the top, 2+2N and 3+2N in port N)
   * - ``scan_out[9:0]``
     - out
     - 10
     - scan_clk
     - chain outputs
   * - ``hub_in_valid``
     - in
     - 1
     - core_clk
     - a cell beat is offered
   * - ``hub_in_ready``
     - out
     - 1
     - core_clk
     - the beat is taken when valid and ready are both 1
   * - ``hub_in_data[127:0]``
     - in
     - 128
     - core_clk
     - beat data, cell byte ``16*b + i`` in bits ``[8i+7:8i]`` of beat ``b``
   * - ``hub_in_port[1:0]``
     - in
     - 2
     - core_clk
     - destination lane, sampled on the first beat
   * - ``hub_in_class[3:0]``
     - in
     - 4
     - core_clk
     - stream class, sampled on the first beat
   * - ``hub_in_last``
     - in
     - 1
     - core_clk
     - marks the second beat of a cell
   * - ``hub_in_port_ready[3:0]``
     - out
     - 4
     - core_clk
     - bit N is 1 when the share of port N can take a cell whose first beat is offered in this cycle
   * - ``up_out_valid``
     - out
     - 1
     - core_clk
     - an upstream beat is offered, held until taken
   * - ``up_out_ready``
     - in
     - 1
     - core_clk
     - the hub takes the beat
   * - ``up_out_data[63:0]``
     - out
     - 64
     - core_clk
     - payload byte ``8*b + i`` in bits ``[8i+7:8i]`` of beat ``b`` (four beats a cell)
   * - ``up_out_port[1:0]``
     - out
     - 2
     - core_clk
     - receive lane that the cell came from, constant over the cell
   * - ``up_out_last``
     - out
     - 1
     - core_clk
     - marks the fourth beat
   * - ``rx_clk_N``
     - in
     - 1
     -
     - recovered receive clock of lane N, 150 MHz ± 300 ppm, asynchronous
   * - ``rx_data_N[9:0]``
     - in
     - 10
     - rx_clk_N
     - receive symbol (see Receive lane)
   * - ``tx_clk_N``
     - out
     - 1
     -
     - core_clk inverted, forwarded with the lane
   * - ``tx_data_N[35:0]``
     - out
     - 36
     - tx_clk_N
     - transmit word (see Transmit lane)
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``
     - in, out, in
     -
     - axil_clk
     - write address channel
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - axil_clk
     - write data channel
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - axil_clk
     - write response channel
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
     - in, out, in
     -
     - axil_clk
     - read address channel
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - axil_clk
     - read data channel

In functional mode ``scan_mode`` and ``scan_en`` are 0 and ``scan_out`` is
undefined. Each reset must be held low for at least four cycles of its own
clock, with that clock and core_clk running, because some reset
synchronizers take the assertion through two clock edges before they clear
the flops that feed another domain. No port accepts a transfer while the logic behind it is in reset:
``hub_in_ready``, ``hub_in_port_ready`` and ``up_out_valid`` are 0 while the
core is in reset. The AXI4-Lite ready outputs are 0 while the slave is in
reset, and from the second rising edge of axil_clk after ``core_rst_n`` is
asserted (the third where the assertion misses the first edge's setup time)
until the core has left reset. They change only on an edge of axil_clk.

Hub ingress
-----------

A cell is 32 bytes and takes two beats, the second marked by ``hub_in_last``.
The beats of one cell need not be in consecutive cycles, and no other cell's
beat comes between them. The block frames cells by ``hub_in_last``, and after
a core reset it expects a first beat. A beat with ``hub_in_last`` at 1 that is
taken while a first beat is expected belongs to a cell whose first beat the
reset cut off. It is dropped and counts nowhere, so the hub need not restart
that cell. ``hub_in_ready`` is 1 whenever the core is out of
reset, so the hub is never stalled by a full share.

Each lane owns a share of 32 cells of the ingress buffer. A cell whose first
beat is taken while ``hub_in_port_ready`` of its port is 0, or whose class is
``NUM_CLASSES`` or more, is taken and dropped, and counts once in
``HUB_DROPS`` of that port. Cells of one port and class leave on the lane, for
the first time, in the order in which they were taken. A cell is visible to its
port only after its second beat has been written, so the two ports of the
two-port SRAMs never meet on one address.

Upstream
--------

Every received cell that passes its CRC and carries a payload (header bit 31)
is sent upstream as four beats. Cells of one lane leave in the order received.
The lanes are served in turn, one whole cell at a time. Each lane has room for
16 cells in the upstream buffer. A cell that arrives while its lane's room is
full, or that fails its CRC, is not sent. A cell refused for a full room
counts in ``UP_DROPS`` only once its CRC has passed, and a cell that fails its
CRC counts in ``CRC_ERRORS`` alone. A cell is sent upstream only after its CRC
has passed.

Transmit lane
-------------

``tx_data_N`` carries one 36-bit word a core cycle. A cell is ten consecutive
words: a header, eight payload words and a CRC word. Between cells the lane
carries idle words, which are all zero.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - value
   * - ``[31:0]``
     - data
     - header, payload or CRC
   * - ``[32]``
     - valid
     - 1 on all ten words of a cell
   * - ``[33]``
     - start
     - 1 on the header word
   * - ``[34]``
     - end
     - 1 on the CRC word
   * - ``[35]``
     - parity
     - makes the XOR of all 36 bits zero

Payload word ``w`` (1 to 8) carries cell bytes ``4(w-1)`` to ``4(w-1)+3``,
the first in bits ``[7:0]``. The CRC word is the CRC-32 of IEEE 802.3
(polynomial 0x04C11DB7, reflected, initial value all ones, final complement)
over the 36 bytes of words 0 to 8, each word taken as bytes ``[7:0]``,
``[15:8]``, ``[23:16]``, ``[31:24]``, with CRC bit 0 in data bit 0.

Transmit header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - class
     - stream class
   * - ``[9:4]``
     - seq
     - sequence number of the cell (of a sync cell, the class's next sequence number)
   * - ``[10]``
     - resend
     - the cell was sent before
   * - ``[16:11]``
     - oldest
     - the class's oldest live sequence number
   * - ``[17]``
     - sync
     - header-only cell: the payload words are zero and carry nothing
   * - ``[18]``
     - restart
     - with sync: the class restarts its sequence numbers at ``oldest``
   * - ``[31:19]``
     - zero
     -

Receive lane
------------

``rx_data_N`` carries one symbol each rx_clk cycle: bits ``[7:0]`` a byte,
bit 8 marks the first byte of a cell and bit 9 is 1 on every byte of a cell.
A symbol with bit 9 at 0 is idle. A received cell is 40 bytes in consecutive
symbols, and at least one idle symbol separates two cells. A cell that is cut
short by a start or an idle symbol is discarded. Bytes after the 40th are
dropped, and the cell is judged on its first 40 bytes.

A receive lane leaves reset at most 8 rx_clk cycles after ``rx_rst_n_N`` is
released, and at most 8 rx_clk cycles after the core's own reset has ended
(``core_rst_n`` released and three core cycles more), because its reset is
synchronized into both domains. Symbols that arrive while the lane is in
reset are ignored and counted nowhere, so a cell whose first byte comes in
those 8 cycles may be lost whole (whether it is taken is free). Every cell
whose first byte comes after them is taken.

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0 to 3
     - header, bits ``[7:0]`` in byte 0
   * - 4 to 35
     - payload, sent upstream as bytes 0 to 31
   * - 36 to 39
     - CRC-32 as on the transmit lane, over bytes 0 to 35, CRC bits ``[7:0]`` in byte 36

Receive header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - ack_a class
     - 15 when there is none
   * - ``[9:4]``
     - ack_a seq
     - cumulative acknowledgment: every sequence up to and including this one is settled
   * - ``[13:10]``
     - ack_b class
     - 15 when there is none
   * - ``[19:14]``
     - ack_b seq
     - as ack_a
   * - ``[23:20]``
     - nack class
     - 15 when there is none
   * - ``[29:24]``
     - nack seq
     - the sequence number to resend
   * - ``[30]``
     - restart echo
     - ack_a answers a restart of ack_a's class
   * - ``[31]``
     - payload
     - the payload is an upstream cell

A class field of ``NUM_CLASSES`` or more other than 15 is ignored. Nothing in
a cell that fails its CRC is used: its acknowledgments, its NACK and its
payload are dropped, and it counts in ``CRC_ERRORS``.

Registers
---------

The AXI4-Lite slave decodes a 12-bit byte address, word aligned (bits ``[1:0]``
are ignored). Every access gets response OKAY. Reads of unmapped addresses
return zero, and writes to them or to read-only registers change nothing.
``s_axil_wstrb`` selects the bytes written in read-write registers. A write of
any strobe pattern clears a counter or acts on a command. The slave carries
out one access at a time. It can take the address or data of one access while
another is in flight, and a read that overlaps a write returns the value before
or after it. When a write (address and data) and a read are both offered in
the same cycle, the write is carried out first and the read returns the value
written. An access that the slave has taken when ``core_rst_n`` is asserted,
or in the axil_clk cycles before its ready outputs fall, is held and carried
out whole after the core leaves reset. A write that has
reached the core before ``core_rst_n`` is asserted is cleared by the reset
along with every register, although its response can come during or after
the reset.

Block registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x4C52_02nn
     - bits ``[15:8]`` are the revision, 0x02 (0x01 in revision 01); ``nn`` is ``NUM_CLASSES``
   * - 0x004
     - SCRATCH
     - RW
     - 0
     - free for software
   * - 0x008
     - HUB_STATUS
     - RO
     -
     - bits ``[3:0]``: ``hub_in_port_ready``
   * - 0x010 + 4N
     - HUB_DROPS[N]
     - RC
     - 0
     - ingress cells of port N dropped
   * - 0x020 + 4N
     - UP_DROPS[N]
     - RC
     - 0
     - received cells of lane N that passed the CRC and were refused for a full upstream region
   * - 0x030
     - COMMAND
     - WO
     -
     - bit N (0 to 3): clear the eight counters of port N at offsets 0x80 to 0x9C. Bit 4: clear HUB_DROPS and UP_DROPS

Port registers, at ``0x100 * (N + 1)`` plus the offset:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - MAP_LO
     - RW
     - 0
     - video map shadow, slots 0 to 31 (bit ``i`` is slot ``i``)
   * - 0x04
     - MAP_HI
     - RW
     - 0
     - video map shadow, slots 32 to 63. A write with any strobe pattern, 0 included, commits the shadow
   * - 0x08
     - MAP_ACT_LO
     - RO
     - 0
     - video map in use, slots 0 to 31
   * - 0x0C
     - MAP_ACT_HI
     - RO
     - 0
     - video map in use, slots 32 to 63
   * - 0x10
     - VIDEO_CLASSES
     - RW
     - 1
     - bit ``c`` marks class ``c`` as a video class. A class made video counts as video for the video-slot rule from 150 cycles after the write's response
   * - 0x14
     - TIMEOUT
     - RW
     - 600
     - bits ``[15:0]``: resend timeout in core cycles, and 0 acts as 65,536
   * - 0x18
     - STATUS
     - RO
     -
     - bits ``[8:0]``: restart pending per class; bit 16: map commit pending
   * - 0x20 + 4c
     - BUDGET[c]
     - RW
     - 0
     - bits ``[7:0]``: latency budget of class ``c`` in 16-cycle ticks, 0 for none; a value above 253 is stored as 253
   * - 0x80
     - CELLS_SENT
     - RC
     - 0
     - cells started on the lane, resends and sync cells included
   * - 0x84
     - RESENDS
     - RC
     - 0
     - resends started
   * - 0x88
     - EXPIRED
     - RC
     - 0
     - cells released unacknowledged at the end of their budget
   * - 0x8C
     - CRC_ERRORS
     - RC
     - 0
     - received cells that failed the CRC or were cut short
   * - 0x90
     - NACKS
     - RC
     - 0
     - NACKs accepted
   * - 0x94
     - ACKS
     - RC
     - 0
     - acknowledgments accepted that moved a window
   * - 0x98
     - SYNCS
     - RC
     - 0
     - sync cells started
   * - 0x9C
     - UP_CELLS
     - RC
     - 0
     - received cells that passed the CRC and carry a payload, those refused for a full upstream region (UP_DROPS) included

RO is read-only, RW read-write, WO write-only (reads return zero) and RC a
32-bit counter that wraps and that any write clears. Bits that the tables do
not list read as zero, and writes to them are ignored. This includes the
VIDEO_CLASSES bits and the BUDGET registers of classes ``NUM_CLASSES`` and
above.

A BUDGET may be written at any time, and the new value applies to every cell
that the class holds from the second core cycle after the write strobe. A
cell's age counts from its first start in ticks of 16 core cycles. A cell
whose age has reached the budget in force is not resent, and it is released
and counted in EXPIRED within 160 cycles. Where a write puts ``n`` live cells
of a class past the new budget at once, they are released one every
``NUM_CLASSES`` cycles in sequence order, the last within
``3 NUM_CLASSES + 3 + NUM_CLASSES (n - 1)`` cycles of the write. A cell of
that class whose own age reaches the budget during that time is released in
the same order behind them. A cell younger than the budget keeps its exact
age, so a raised budget releases it only when its age reaches the new value.
A cell held for 253 ticks (4,048 cycles) or more counts as older than any
budget, so after a budget of 0 is raised it is released as above and is
never resent. A budget of 0 turns expiry off and lets every held
cell be resent. Revision 01 asked that a budget be written only while the
class had nothing outstanding.

Where requests meet
-------------------

Read and write of one register in one cycle
   The write is carried out first, and the read returns the value written.

A counter read while it counts
   The read returns the count either before or after an increment in the same
   core cycle (order free). No increment is lost.

A counter cleared while it counts
   The counter takes the value of the increments of the clearing cycle (0 or
   1), so no event after the clear is lost.

A command or clear-on-write register
   Each AXI write acts exactly once, whichever axil_clk phase it arrives in.

ACK, NACK and expiry on one cell
   A cell is released exactly once. An acknowledgment and an expiry that reach
   the same cell are applied in the order the tracker takes them (order free).
   The cell counts once in EXPIRED or not at all, and an acknowledgment that
   moves ``base`` counts in ACKS whether or not the cells it passes had
   expired. Within one received
   header ack_a is applied first, then ack_b, then the NACK, so a NACK for a
   sequence that the same header acknowledges is refused. A resend is started
   only while its cell is live and within its budget, so a NACK or timeout
   resend that meets an expiry is dropped.

A video map rewrite in mid-traffic
   Writes go to the shadow. A write of MAP_HI commits it, and the committed
   shadow becomes the map in use when the slot pointer next moves to slot 0.
   A write of MAP_LO withdraws a commit that has not yet taken effect. A frame
   of 64 slots therefore runs on one whole map, old or new.

The two ports of a two-port SRAM
   In the ingress buffer the hub writes through one port and the lanes read
   through the other. A cell is linked into its queue only after both of its
   rows are written, and its rows are freed only after both are read, so the
   two ports never meet on one address. The upstream buffer follows the same
   rule with four rows a cell.

A cell for a full share
   It is taken and dropped, and counts in HUB_DROPS. Cells already in the
   share are not affected.

Partition ports
---------------

``llr_port`` has the ports below. Every signal of the top interface is
registered inside the partition near its pin, and the top registers its side
too, so that every path across the boundary goes flop to flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, scan_clk in shift mode
   * - ``core_rst_n``
     - in
     - 1
     - core reset, asserted asynchronously and released on core_clk by the top
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data[9:0]``
     - in
     -
     - receive lane, reset not yet synchronized
   * - ``tx_clk``, ``tx_data[35:0]``
     - out
     -
     - transmit lane
   * - ``scan_mode``, ``scan_en``, ``scan_in[1:0]``
     - in
     -
     - test control and chain inputs
   * - ``scan_out[1:0]``
     - out
     - 2
     - chain outputs
   * - ``cell_want[NUM_CLASSES-1:0]``
     - out
     -
     - bit ``c``: the port asks for a new cell of class ``c`` (a class in restart that already holds a cell asks on ``cell_want_fill``)
   * - ``cell_want_fill[NUM_CLASSES-1:0]``
     - out
     -
     - bit ``c``: class ``c`` is in restart, holds a cell and can take another, while fewer than five cells wait in the port
   * - ``cell_valid``, ``cell_last``, ``cell_class[3:0]``, ``cell_data[127:0]``
     - in
     -
     - a cell from the ingress buffer, two beats, the second with ``cell_last``
   * - ``up_valid``, ``up_data[63:0]``, ``up_last``
     - out
     -
     - payload of a received cell, four beats, before its CRC is known
   * - ``up_commit``, ``up_discard``
     - out
     - 1
     - one of them pulses once for each cell whose beats were sent, after its last beat
   * - ``cfg_write``, ``cfg_read``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     -
     - one-cycle register strobe, word offset within the port's registers
   * - ``cfg_rdata[31:0]``
     - out
     - 32
     - read data, two cycles after ``cfg_read``
   * - ``event_sent``, ``event_resent``, ``event_expired``, ``event_crc_error``, ``event_nack``, ``event_ack``, ``event_sync``, ``event_up_cell``
     - out
     - 1 each
     - one-cycle event pulses, counted by the top

The top starts at most one cell for a port in any 10 cycles, and only for a
class whose ``cell_want`` or ``cell_want_fill`` bit it saw set. It takes the
classes of ``cell_want`` with a queued cell, or, when there are none, those of
``cell_want_fill``. Among them it picks the lowest video class (from its copy
of the port's VIDEO_CLASSES, kept from the register writes it forwards), else
the lowest class. The top sees both vectors at most three cycles late, so the
port keeps a bit low unless it can take one more cell of that class beyond
any that may already be under way.

The upstream beats of one lane come at least 6 core cycles apart. ``up_commit``
or ``up_discard`` comes at least one cycle after the cell's last beat and
before the next cell's first beat. A cell cut short after one to three beats
gets ``up_discard`` with no ``up_last``.

The replay buffer gives each class its slots in chunks of four consecutive
sequences, so a port is sure to take a new cell of any class only while at
most 40 of its cells are live (48 with eight classes or fewer). At the longest
round trip a lane at full rate keeps fewer than 30 cells live, so the chunks
never limit the rate.
