Marinduque-LLR design review
============================

The plan was reviewed against the customer's requirements before design work,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the boundary and the corners, the clock and
power plans, and the link protocol's own hazards. Each finding below gives the
failing case, its severity, the fix now in the plan or the reason for none,
and the test or run that shows the fix holds. Findings 1 to 18 come from the
first review of the plan; findings 19 to 24 from a second review of the plan,
made after the specification was written; findings 25 to 31 from a third
review, made after the floorplan and the clock plan changed for layout;
findings 32 to 41 from a fourth review, of the outline at 62 % utilization;
findings 42 to 52 from a review of revision 02 (held stamps and budget
writes), whose rows of severity none are cases worked that hold; findings 53
to 69 and G1 to G4 from a review of the 165 MHz grade's plan (the document
Marinduque-LLR at 165 MHz), made with the requirements and that plan alone,
the rows G1 to G4 being findings of an earlier reading of the same plan,
each checked again. Test names are the testbench's runs
(``test=NAME``), the CDC testbench's runs, the protocol models, or flow runs
recorded in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Lane idle, current slot a video slot, no video cell queued, NACK committed: with slots advancing only per cell the lane never moves, with slots every 10 cycles the resend waits 10 more cycles (24 against 20), and an all-ones map never resends.
     - serious
     - The slot pointer moves per cell or per 10 idle cycles, an idle lane starts in any cycle, and a video slot with no video cell is free. The lane is free when no cell is in flight.
     - ``test=nack_phases``: resends ready one cycle before, at and after a video slot with no video cell, on an all-ones map
   * - 2
     - The latency table counted best cases: the pointer crossing takes up to three destination cycles plus the read register, and two cell-bus writes delay the replay read, 17 cycles, 21 with timing registers.
     - serious
     - NACK lookup, pick and replay read run from the header's NACK field during the rest of the cell into a resend buffer. Only the start waits for the CRC, and replay reads win over writes.
     - ``FIGURE retransmit_cycles`` in every resending run, and the CDC testbench under injection
   * - 3
     - Eight classes, one at 90 % of the slots, and the far end rotating its one acknowledgment over the classes: one acknowledgment per 328 cycles stalls the 32-sequence window at 12.6 cycles a cell.
     - serious
     - The far end acknowledges the class with its oldest unacknowledged change (ack_a), within a 200-cycle round trip. Finding 24 adds a second acknowledgment.
     - ``test=dominant_class``: one class at 90 % at the longest round trip, 10 cycles a cell
   * - 4
     - 58 of 64 map bits video, video at 70 % of the lane, data backlogged: 20.6 % of the slots go out empty.
     - serious
     - A video slot with no video cell ready carries a resend, a sync cell or new data.
     - ``test=dominant_class``: sparse video on a dense map with data backlogged
   * - 5
     - Cell 10 lost, its NACK's cell fails its CRC, cell 10 expires and the far end's acknowledgment stays at 9: the class stalls, or a repeated ACK 9 is read as 73 once the base passes 42.
     - serious
     - Headers carry the class's oldest live sequence. An acknowledgment is accepted only from base minus one to the highest sent, a NACK only for a live outstanding sequence. Finding 20 anchors the window at the acknowledgment.
     - protocol model; ``test=crc_expiry``
   * - 6
     - Write and read pointers at 21, rx_rst_n alone clears the write pointer: five Gray bits change at once, and the core reads 11 stale bytes including an old good cell, which goes upstream twice.
     - serious
     - The receive FIFO is reset as a unit. Each side's reset is synchronized into the other, clears both pointers and synchronizers, and neither side restarts until both have released. The framer drops bytes to the next start of cell.
     - ``test=resets``; CDC testbench lane-reset run
   * - 7
     - Port 0's far end stops acknowledging, its replay buffer fills, port 0's cells fill the shared ingress buffer, and the single ready admits one cell per 23 cycles for every port.
     - serious
     - Each port owns a 32-cell share with its own ``hub_in_port_ready`` bit, and a cell for a full share is dropped and counted.
     - ``test=stalled_port``
   * - 8
     - Above 153.75 MHz back-to-back 40-byte cells outrun the FIFO at any depth; only ``llr_sync`` was to be replaced, so reset synchronizers saw no delay; one delay per bus never splits a multi-bit change.
     - serious
     - A separate CDC testbench with injecting models of ``llr_sync`` and ``llr_reset_sync``, an independent delay per bit and transition, receive clocks at +300 ppm, -300 ppm and 133 MHz, and a run with injection off.
     - CDC testbench, all runs
   * - 9
     - 18.6 um side lanes and TopMetal1 over the hub column give about 250 north-south tracks against about 280 crossing nets, and no top strap reaches the SRAMs' Metal4 supply pins.
     - serious
     - Queue manager and port requests in the north band, 43 um side lanes, crossing nets held under 70 % of the tracks, and a Metal5 macro grid over the top's SRAMs.
     - top-level route of run droute-t1: the detailed route closes with no router violation (its global route keeps 6,769 gcell tracks of overflow in the layer adjustments' terms, in the band over the ports, not past the SRAM stack); stack crossings of 253 to 315 nets per SRAM; sign-off macros and grid checks pass at the top (top-level route record)
   * - 10
     - 5,000 scan flops per partition give 1.32 mm2 a partition and a 7.08 mm2 die.
     - serious
     - Flop budgets of 3,800 per partition and 4,500 in the top, lean tracker state, and ``NUM_CLASSES`` chosen with 7 mm2 as a bound. The top's utilization is measured over the die less the partitions.
     - synthesis counts record; floorplan check on the placed levels
   * - 11
     - An AXI block at the west pins with a 1.0 ns tree against 3.5 ns core flops misses hold on axil-to-core paths by about 2.1 ns at the slow corner.
     - serious
     - Only the AXI4-Lite slave runs on axil_clk, placed beside the core clock root near the die centre, with its insertion matched to core_clk.
     - flat timing of every axil_clk to core_clk path at both corners on the final layouts (verification plan, section Flat and layout checks)
   * - 12
     - A ``cfg_*`` write strobe one axil cycle long is seen in two core cycles, so a command or a clear acts twice.
     - serious
     - A bridge turns each AXI access into exactly one core-cycle strobe using the axil phase, and the register file and ``cfg_*`` are on core_clk.
     - ``test=registers``: clear-on-write and COMMAND written at both axil phases
   * - 13
     - With 0.19 ns clock slew, 10 fF and the 5 % derate the SRAMs' clock to output is 5.48 ns (single-port) and 5.61 ns (two-port), and the die centre lies inside the middle SRAM pair.
     - serious
     - Read data goes straight into registers beside the SRAM pins, each SRAM clock sits within one buffer level of its read registers' leaf or early by a stated amount, and the clock roots are in the band.
     - placed slow-corner timing of every SRAM read path (place-09); routed slow-corner timing in the sign-off slack check of both levels, droute-06 and droute-t1, every path met
   * - 14
     - Four SRAMs (475 um) in a middle third of 513 um leave 19 um pin channels.
     - minor
     - A 650 um column with 80 um channels.
     - partition global route of droute-06 (951 gcell tracks of overflow in the layer adjustments' terms) and its detailed route with no router violation
   * - 15
     - An ACK or expiry frees slot k while a resend of k is queued, and a new cell written to k goes out under the old header with a good CRC.
     - minor
     - A slot is held until its last read, and releasing a cell cancels its queued resend.
     - pipeline model; ``test=crc_expiry``: an ACK between a NACK's commit and its resend
   * - 16
     - axil_rst_n alone returned budgets and the video map to their defaults while core_clk kept running.
     - minor
     - Configuration lives in core_clk and only core_rst_n clears it.
     - ``test=resets``: axil_rst_n alone mid-access, then an access in the first cycle after it
   * - 17
     - The 64-bit map takes two 32-bit writes, and the scheduler runs between them.
     - minor
     - Writes go to a shadow copy that takes effect at slot 0. Finding 23 adds the commit.
     - ``test=registers``: map rewrite in mid-traffic
   * - 18
     - One 60-cycle gap per 1,000 cells reads as a mean of 10.05 cycles a cell.
     - minor
     - ``lane_cycles_per_cell`` is the largest interval between cell starts while the port has a cell waiting, and must be exactly 10.
     - ``test=workload``: ``FIGURE lane_cycles_per_cell``, held by a goal in the locked limits

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - core_rst_n alone restarts the trackers at 0 while the far end still expects 10: new cells 0 to 9 look like old resends, are discarded as duplicates, and are then released by acknowledgment 9.
     - serious
     - After core reset every class starts with a restart sync cell, repeated at each timeout until the far end echoes it in ack_a. The far end reloads its expected sequence, and the class ignores acknowledgments and NACKs and sends no data until the echo.
     - protocol model (sender reset, with and without the handshake); ``test=resets``
   * - 20
     - A class at full rate loses cells 0 to 63 in an 800-cycle outage; expiry moves the base to 33, the 65th cell again numbered 0 is taken as the original, and cells 33 to 63 are released as delivered.
     - serious
     - The window is anchored at the far end's acknowledgment, not at the oldest live cell, so expiry never lets a class run more than 32 ahead. A timeout with an expired base sends a header-only sync cell carrying the oldest live sequence.
     - protocol model; ``test=outage``
   * - 21
     - A class's only cell is corrupted, so no later cell shows the gap and no NACK comes; or the cell carrying a NACK fails its CRC. The cell waits until it expires on an idle lane.
     - serious
     - Each class has a resend timeout (TIMEOUT): an unacknowledged live base is resent. The far end repeats a NACK no sooner than 256 cycles later while the gap stays.
     - protocol model; ``test=lost_last``
   * - 22
     - axil_rst_n asserted just before a core_clk edge clears some address and data flops of a write in flight while the request is still seen, so the bridge writes a wrong value to a wrong register.
     - serious
     - Flops that feed the other, running domain are cleared on a clock edge from a reset whose assertion is also synchronized, and the bridge stops taking requests first, so an access reaches the core whole or not at all. core_rst_n follows the same rule for the slave.
     - ``test=resets``; CDC testbench (reset synchronizers injected)
   * - 23
     - The map's low word is written, the pointer wraps to slot 0 before the high word is written, and a whole frame runs on half a new map.
     - minor
     - A write of MAP_HI commits the shadow, which takes effect at the next slot 0. A write of MAP_LO withdraws a commit not yet taken.
     - ``test=registers``: low-word write withdrawing a commit
   * - 24
     - Seven classes with one cell each ahead of a busy class: with one acknowledgment per receive cell the busy class's first acknowledgment returns after its window has filled, and the lane idles about 85 cycles.
     - serious
     - The receive header carries a second acknowledgment (ack_b) for the class with the most unacknowledged cells. With ack_b in every receive cell the busy class is acknowledged within about 200 cycles of each cell, well inside its 320-cycle window, however many classes wait for ack_a.
     - ``test=busy_class``

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - The band carries about 760 east-west nets over the ports (counter data, register reads, the partitions' interface) against about 571 horizontal tracks in its height, once the lane row under the partitions takes a row from the outline.
     - serious
     - The band keeps 124.74 um over the lane row, paid for by hub lanes of 41.5 um instead of 43 um; with 120.96 um the band's bottom over port 1 did not route clean.
     - top detailed route with no router violation (layout record of the top's route)
   * - 26
     - Hub outputs leave from registers whose clock arrives after the core_clk insertion, against a 2.7 ns output delay: a register far from its pin misses.
     - serious
     - The hub strip holds only the hub pins' registers and their logic, at the pins, and the band logic keeps off it.
     - sign-off slack of the top, port budgets included
   * - 27
     - Stack crossings: the SRAMs' address, data and control nets cross the hub column, and the SRAMs' BM, BIST and delay pins add nets of their own, against the 70 % of the tracks that the plan allows.
     - serious
     - The stack stands on the hub strip, with the queue manager and the cell distribution between it and the band. BM, BIST and delay pins are tied inside the SRAM wrappers, so they cross nothing.
     - stack crossings report of the placed top (268 to 341 nets per SRAM) and the top's detailed route
   * - 28
     - Lane reset release against eight receive cycles: up to four core edges (26.7 ns), the crossing bound (at most 6.0 ns) and three receive edges (20.0 ns) add to 52.7 ns, against 53.3 ns.
     - minor
     - None: the bound holds by 0.6 ns, and the crossing is held to 6.0 ns by a max-delay constraint.
     - the arithmetic above; sign-off slack of the max-delay bound; CDC testbench lane-reset run
   * - 29
     - lane_clear_n, a core_clk register on scan chain 0, clears the lane reset synchronizer, so shifting a pattern through it resets the lane side and breaks the chain.
     - serious
     - The clear is ORed with scan_mode, so shift mode keeps it off.
     - scan shift simulation of the routed netlists
   * - 30
     - axil_clk insertion matched to core_clk by mean arrival only: the earliest axil_clk sinks against the latest core_clk sinks could miss hold on axil to core paths.
     - serious
     - The AXI4-Lite slave's tree is rooted beside core_clk's and matched to it; every path between the two clocks is timed flat.
     - flat timing of every axil_clk to core_clk path at both corners, and the spread of axil_clk and core_clk sinks in the clock figures
   * - 31
     - The ground between the stack and the band must hold the queue manager and the cell distribution at the plan's utilization.
     - minor
     - The stack height and the band follow the built floorplan, and the ground is measured.
     - utilization figures of the built top (area figures of the project's own checks)

Fourth review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - Hub outputs with a 2.7 ns output delay, counted from the ideal clock edge, leave 3.77 ns, and a launch register on a 3.5 ns tree reaches its pin at about 4.0 ns; hub inputs miss hold the other way.
     - serious
     - None needed: the port budgets count from the mean clock arrival at the registers, as the constraints state, so the tree's insertion cancels on both sides.
     - sign-off slack of the top with its port budgets, both modes and corners
   * - 33
     - The band's horizontal tracks at the hub column's west edge: about 550 nets against 594 tracks (518 on the kit's stock 0.48 um grid), before the band's own cells and the grid's via stacks.
     - serious
     - The layout's own tracks on Metal3 and Metal5 are at 0.42 um, so 594 stands. The cell bus is already one broadcast register for all four ports. The north pins of each partition take the east 55 % of its edge, and the layer adjustments were lowered to the measured pin access. Global routing still leaves 329 gcell tracks of overflow at the column's west edge in droute-07 and 374 in the release, which stays open; a taller band would take the top below 62 %.
     - global route and detailed route of the top (run record Outline at 62 % utilization)
   * - 34
     - Stack crossings against 70 % of the vertical tracks: 344 lane tracks on Metal2 and Metal4 and about 214 to 308 on TopMetal1 over an SRAM, against up to 530 nets.
     - moderate
     - Measured: 254 to 414 nets cross each SRAM on the placed top, the most at the upper upstream SRAM, at the top of the stack; 30 um lanes overflowed the column in global routing and 41.5 um lanes do not.
     - stack crossings report and global route of the top (run record Outline at 62 % utilization)
   * - 35
     - The top's six SRAMs have their supply pins upright on Metal4 and no Metal5 straps to join them.
     - serious
     - None needed: the top's grid has a macro grid over every SRAM with Metal5 straps across its Metal4 supply pins, joined to TopMetal1.
     - sign-off power grid and IR-drop checks of the top
   * - 36
     - The lane row and the gap row under each partition have no grid, and a 4.8 um channel takes no TopMetal1 pair, so the lane buffers hang on Metal1 rails fed from the hub column.
     - serious
     - Shown by sign-off on the first layout of this outline: 3.33 % (VDD) and 3.04 % (VSS) at the lane row under ports 0 and 3. The partitions now stand two rows above the lane row, and a TopMetal2 pair along the south edge (ground over the rows' ground rail, power 2 um above) joins every TopMetal1 stub there; the hub lanes went from 41.5 to 38 um to keep the top at 62 %.
     - sign-off power grid and IR-drop checks of the top (run record Outline at 62 % utilization)
   * - 37
     - The block-wide skew of 0.8 ns has no split between the partitions' trees, the trunks and the top's own sinks, and matching by mean arrival bounds no skew.
     - serious
     - A routed clock ECO delays each partition's clock pin until the mean of its leaves, from its view's insertion, meets the top registers' mean arrival; skew is measured flat over every sink at both corners.
     - clock figures of the routed top: block-wide skew 0.363 ns slow, 0.201 ns fast (run record Outline at 62 % utilization)
   * - 38
     - The transmit pins' hold is checked with the falling edge at 45 % of the period; at 55 % the check is 0.67 ns tighter.
     - minor
     - None: the lane window script reads the transmit data held at least 3.7 ns after rising tx_clk against 1.4 ns, more than the 0.67 ns.
     - lane windows at both corners
   * - 39
     - The die is 2.27:1 against about 2.2:1.
     - minor
     - Kept: the 2.20:1 outline (partitions 748.32 um wide and taller) makes the hub column taller and puts the top at 61.7 %, and narrower hub lanes to win that back overflowed the column.
     - area figures; run record Outline at 62 % utilization
   * - 40
     - The west pins can only enter through the band, since port 0 abuts the west edge.
     - minor
     - None needed: the floorplan places every west pin within the band's height.
     - floorplan check of the top (pin sides)
   * - 41
     - Plan wording: an acknowledgment of base - 1, read as releasing from base to a, releases all 64 sequences; a video cell ready in the same cycle as a resend delays the resend by a cell with the lane free.
     - minor
     - Wording fixed in the plan: an acknowledgment releases the sequences below a + 1 counted from base, so base - 1 releases none (the tracker computes a + 1 - base); the latency bound counts a lane as free only when no video cell claims its slot.
     - test=lost_last (repeated acknowledgments); the testbench runs with video cells holding the lane

Revision 02 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case or case worked
     - severity
     - fix
     - covered by
   * - 42
     - Class 0 has a budget of 0 and holds cell 5 for 1,000 ticks, its resends lost on the lane, so its slot reads stamp 102 (age 254) in the first cycle of tick 100. A NACK for 5 has its lookup L1 in that cycle, and its cell ends 36 cycles after the header, so stage N compares stamp 102 with a ``tick_next`` of 102 and reads an age of 0. BUDGET[0] is written to 100 with the strobe in G + 1. Stage N queues the resend, the lane is free, and the cell is resent from edge G + 5, the earliest edge at which the expiry check can release it. A stamp read at age 253 wraps the same way when L1 falls in phases 10 to 15 of a tick (three tick steps before stage N). A resend queued under a budget of 0 keeps the wrapped stamp and is valid after a later raise until the cell is released.
     - serious
     - Fixed before layout: the NACK commit's stamp register is held like the queue entries, taking ``tick_next + 3`` in every cycle in which its age at ``tick_next`` is 254 or 255 and no new result is loaded. The section Held stamps now counts it among the held copies.
     - test=budget_writes (raise case)
   * - 43
     - With ``C`` = 9, class 0 has a budget of 0 and a full window of 32 live cells, all held past 253 ticks while acknowledgments are lost. BUDGET[0] is written to 100 in cycle W. The expiry check visits the class once in nine cycles and each visit releases one cell, so the n-th is declared near W + 9 n + 2, the 18th at W + 164 and the 32nd at W + 290, against the 160 cycles of the specification. Lowering a budget below the ages of many live cells does the same at any ``C`` of 5 or more. No cell is resent meanwhile.
     - moderate
     - No design change. Keeping the check on one class would still pass 160 cycles for writes to two classes in quick succession, so the specification now bounds the release after a write: the last of ``n`` cells that a write puts past the new budget is declared within ``3 C + 3 + C (n - 1)`` cycles, and none of them is resent meanwhile (Known limits of the port pipeline document).
     - test=budget_writes (raise case)
   * - 44
     - BUDGET[0] is lowered from 100 to 50 by a strobe in cycle W, and the interface document applies 50 from W + 1. The queue head holds a resend of a cell aged 60 ticks, whose validity for W + 1 was computed in W against 100, so a lane that frees in W + 1 picks it and starts it at W + 2. The expiry compare of W + 1 also uses the budget of W, so a raise from 50 to 100 in W can still release a cell that reached 50 ticks a few cycles earlier, and a write of 0 can still release one.
     - minor
     - Wording fixed: the interface document states that the new budget applies from the second core cycle after the write strobe. No RTL change.
     - test=budget_writes (lowering case)
   * - 45
     - The change adds no flops, and the documents state no other cost. The partition synthesized at ``C`` = 9 with the flow's synthesis script, revision 01 against revision 01 with the change applied, gives 28,367 against 29,886 cells, 623,027 against 642,604 um2, and 4,124 flops in both. The 19,577 um2 is 4.6 % of the standard-cell area, about 0.025 mm2 when scaled to the routed 0.537 mm2, which takes the partition core of 1.169 mm2 from about 62.9 % to about 65 % utilization. The section Flop count still gives revision 01's figures as this revision's.
     - moderate
     - The cost is stated in the port pipeline document (Held stamps, cost) from the ECO's synthesis, and the routed utilization of the ECO'd partition is recorded in the ECO's run record against the 62 % target.
     - ECO run record
   * - 46
     - A budget of 0 raised to 150 while class 0 holds cells first sent 1,000, 300, 254 and 100 ticks earlier. The first three read 253 or 254, past 150, and are released on three visits of the expiry check, within 3 ``C`` + 2 cycles. The fourth keeps its exact age and expires at 150 ticks. A raise to 253 behaves the same, since 253 and 254 have reached it, and a write above 253 is stored as 253.
     - none
     - None needed, apart from findings 42 and 43.
     - test=budget_writes (raise case)
   * - 47
     - A raise, a lowering and a write of 0 in mid-traffic. A cell younger than 253 ticks has its exact age, so a raise from 50 to 150 keeps a cell of 100 ticks until 150, and a lowering releases every cell past the new value. A write of 0 stops expiry, because the visit and the compare both require a nonzero budget, and the held stamps of queued resends let them be resent.
     - none
     - None needed, apart from findings 43 and 44.
     - test=budget_writes (lowering and zero cases)
   * - 48
     - A budget write in the cycle in which a NACK lookup reads its stamp (L1) or a timeout result is checked (L2). A NACK is checked against the budget of stage N and a timeout result against that of L2, so a write in L1 governs both.
     - none
     - None needed. A write in the expiry compare's cycle is finding 44.
     - none yet
   * - 49
     - The tick steps from 255 to 0 with a stamp held at 1. At tick 254 it reads 253 and the match on ``tick + 2`` = 0 rewrites it unchanged. At tick 255 it reads 254 and becomes 2, and at tick 0 it reads 254 and becomes 3. Ages are taken modulo 256, so the wrap changes nothing. When ``tick + 2`` is odd the match covers ages 254 and 255 (tick 5 matches stamps 6 and 7), which the section Held stamps omits, and no slot reaches 255. A first start in a tick's first cycle delays every rewrite by one cycle, and its own stamp never matches. A timeout result is at most 255 ticks old at L2 and in its first cycle in the queue, where it is held, and the expiry compare reads at most 255.
     - none
     - None needed. The NACK commit's register is finding 42.
     - none yet
   * - 50
     - A core reset in mid-traffic clears the stamps, the tick counter, the resend queue, the NACK commit's register and every BUDGET, so expiry is off and no old stamp survives. Free slots with stamp 0 reach 254 at tick 254 and are held from then on.
     - none
     - None needed.
     - none yet
   * - 51
     - Free slots are rewritten with the held value. A first start writes its slot's stamp at the same edge as ``next`` and no rewrite is made at that edge, a lookup counts a hit only for a key live in L1, and the expiry check reads only a live ``oldest``, so no decision uses a free slot's stamp.
     - none
     - None needed.
     - none yet
   * - 52
     - ID reads 0x4C52_0209 at ``C`` = 9, with bits ``[15:8]`` at 0x02.
     - none
     - None needed.
     - test=registers, test=budget_writes (ID case)

165 MHz grade review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case or case worked
     - severity
     - fix
     - covered by
   * - 53
     - SRAM read at the slow corner with scan flops as read registers. ``sg13g2_sdfrbpq_1`` needs 0.31 to 0.32 ns of setup, so a two-port read (5.57 to 5.62 ns with the derate) misses 6.060 - 0.182 ns by about 0.02 ns with the SRAM clocked with its registers, and by about 0.10 ns at an early amount of 0.25 ns on the plan's figures. The first layout of the grade missed by 0.226 ns, its SRAM clock 0.36 ns later than its registers'.
     - serious
     - After the tree, each SRAM's read registers move, leaf by leaf, behind a buffer in front of their clock pins, which puts the SRAM clock 0.10 to 0.25 ns ahead of them. The read registers stay scan flops, and the cap stays at the plan's 0.25 ns, which the skew targets bound.
     - ``reports/cts_sram_clocks.rpt`` of both levels; the grade's sign-off, slack; the clock figures with the SRAM pins (``make grade-own-checks``)
   * - 54
     - Top utilization in the plan's outline. A 3,839 x 1,798 um die less four partitions of 1.2603 mm2 leaves 1.861 mm2 for the top's 1.099 mm2, 59.1 %, so the 62 % check fails. The grade's first routed top held 60.9 %.
     - moderate
     - The partitions are sized at 66.3 % (65 % before the port mends, which grew the partition by 1.9 %), so that the hub column beside them is shorter, the top's share of the die holds its cells at 62 % and the die stays within the grade's goal. The band and the hub column keep their 150 MHz sizes: with the band one row lower, the top's global route overflowed by 177 tracks.
     - floorplan check and area figures of the grade (``make grade-pnr-check``, ``make grade-own-checks``)
   * - 55
     - Transmit hold with the falling core_clk edge at 55 %, which the duty cycle allows. The tx_clk edge that the next word must not disturb is then 2.727 ns before the launch, and hold has 1.277 ns plus the data-to-clock offset, 0.606 ns less than the constraints' single waveform (edge at 45 %) shows.
     - moderate
     - The hold side of the transmit window is read with 0.606 ns taken off. The forwarded clock's extra delay (0.17 ns at the fast corner) is sized to leave that margin.
     - lane windows at the fast corner (``make grade-own-checks``), the hold figure less 0.606 ns
   * - 56
     - Retransmit latency at the grade's rates. No run named by the plan measures the 20-cycle bound at 165 MHz, and an added register would add a cycle to every retransmission.
     - moderate
     - The grade adds no register, so every stage keeps its cycle count. The CDC testbench at the grade's rates fails any lane-free resend later than 20 core cycles after the receive edge of its NACK; its largest is 15.47 cycles (run ``rx_168mhz_165``). The sign-off bench goal holds the same bound at the design file's 150 MHz rates.
     - ``make cdc-165``; grade sign-off, goal ``bench_max_retransmit_cycles``
   * - 57
     - SRAM control pins with the early clock. A_MEN and A_WEN have positive setup at the slow corner (0.31 to 0.45 ns), so a path from a register has 5.18 ns instead of 6.02 ns.
     - minor
     - None needed: they start at registers, and the grade's sign-off times them.
     - grade sign-off, slack
   * - 58
     - SRAM input hold with the early clock. A_ADDR holds 0.85 ns at the slow corner and 0.34 ns at the fast one, so a register beside the pin misses hold at the slow corner by about 0.2 ns with the SRAM 0.25 ns early.
     - minor
     - Hold is repaired on the routed layout at the slow corner in functional mode and at the fast corner and in shift mode, and sign-off times hold at both corners.
     - grade sign-off, slack (hold at both corners)
   * - 59
     - Hub and AXI output paths with the launching register's insertion. The 3.178 ns of a hub path and the 5.056 ns of an AXI path also hold that register's clock insertion, for which the plan sets no target.
     - minor
     - None needed: the constraints count the budgets from the mean clock arrival, and sign-off's port checks and the flat timing hold each path with its insertion.
     - grade sign-off, port budgets; flat timing (``make grade-own-checks``)
   * - 60
     - Outline and partitions at 62 %: 4 x (0.768 / 0.62 + 0.0216) + 1.099 / 0.62 = 6.814 mm2, 6.902 mm2 with the fixed widths at 2.14:1, each um2 added to every partition costing 8.13 um2 of die.
     - none
     - Holds; the grade's outline follows finding 54.
     - floorplan check
   * - 61
     - Hub and AXI budgets inside the block: 6.060 - 2.7 - 0.182 = 3.178 ns and 12.120 - 6.7 - 0.364 = 5.056 ns.
     - none
     - Holds.
     - grade sign-off, port budgets
   * - 62
     - Transmit setup without a delay: 2.727 - 1.8 - 0.182 = 0.745 ns against 1.000 ns at 150 MHz, so release 1.2's 0.315 ns would become about 0.06 ns.
     - none
     - Holds, and is why the forwarded clock is delayed.
     - lane windows, slow corner
   * - 63
     - Transmit window with a delay cell on the forwarded clock (0.71 ns at the slow corner, 0.32 ns at the fast one) and a 0.5 ns spread: setup and hold keep about 0.75 ns at the slow corner and 0.76 and 1.04 ns at the fast one, hold taken at 55 %.
     - none
     - Holds. The grade puts the delay cell on tx_clk and a shorter one on the data.
     - lane windows, both corners
   * - 64
     - Receive window: input delay 1.0 to 6.058 - 1.4 = 4.658 ns against the rx_clk pin, and a capture slack independent of the period.
     - none
     - Holds, with the 0.9 ns insertion limit unchanged.
     - lane windows; clock figures
   * - 65
     - Crossings bound: 5.4 ns is below 0.9 x 6.058 ns and within the CDC testbench's largest injected delay of 0.9 x 6.060 ns.
     - none
     - Holds.
     - grade sign-off, crossings; ``make cdc-165``
   * - 66
     - Skew with the SRAM clocks 0.25 ns early, taken as fully additive: 0.206 + 0.25 = 0.456 ns in a partition and 0.480 + 0.25 = 0.730 ns block-wide.
     - none
     - Holds, with 0.07 ns of block-wide margin, which caps any larger early amount near 0.32 ns.
     - clock figures with the SRAM pins
   * - 67
     - SRAM figures: two-port clock to output 5.32 to 5.40 ns at the slow corner, 5.59 to 5.67 ns with the derate; address and data setup -0.60 to -0.86 ns; the read register's hold at the fast corner has 1.87 ns of clock to output.
     - none
     - Holds.
     - grade sign-off, slack
   * - 68
     - Clock table: 3 % of 6.060, 12.120 and 6.058 ns is 0.182, 0.364 and 0.182 ns, and 0.45 x 6.060 = 2.727 ns.
     - none
     - Holds.
     - none needed
   * - 69
     - Retransmit latency with no register added: every stage counts in core cycles and the lanes run within 300 ppm of the core clock, so at most 20 cycles at 150 MHz stays at most 20 (121.2 ns against 133.3 ns).
     - none
     - Holds; finding 56 names the run.
     - grade sign-off goals
   * - G1
     - At 62 % of both levels the outline is about 6.90 mm2, so sizing for speed has about 12,000 um2 a partition (2 %) before 7 mm2; the figures hold only with the top at 59 % (finding 54).
     - serious
     - Area is counted at synthesis (the grade's netlist is the size of revision 02's at 150 MHz) and sizing is left to repair; with the partitions at 66.3 % the die is well inside 7 mm2.
     - synthesis counts (``runs/grade_165_trial.rst``); area figures
   * - G2
     - The locked die goal of 7.0e6 um2 alone would pass an outline below 62 %; with both levels at 60 % the die is 7.04 to 7.11 mm2, so the goal alone admits 61.0 % and up.
     - moderate
     - The floorplan check fails when either level is below 62 %, and the grade's top configuration holds its own die goal at the outline of its floorplan rules.
     - floorplan check; goal ``die_area_um2`` of ``marinduque_llr_165``
   * - G3
     - SRAM clocks taken 0.5 ns early would give 0.71 and 0.98 ns of skew against 0.6 and 0.8 ns; the plan caps the amount at 0.25 ns.
     - moderate
     - At most 0.25 ns early at the slow corner.
     - clock figures with the SRAM pins, both corners
   * - G4
     - The locked top-level testbench sets every rx_clk to 6.664 ns, so at 165 MHz its lanes run 9.1 % slower than the core clock and the +300 ppm case is not run by it.
     - note
     - The CDC testbench runs rx_clk at 165 MHz +/-300 ppm and at 167.98 MHz with injection.
     - ``make cdc-165``
