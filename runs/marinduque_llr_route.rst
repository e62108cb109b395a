Top-level clock tree and route
==============================

Run ``droute-t1``: ``marinduque_llr`` taken from its floorplan through the
clock tree, global and detailed route, the hold and slew ECOs and fill to
``build/marinduque_llr/final.gds``, with ``make layout`` at commit 4b36d3c
(RTL of commit 78f76a9), on the views of the routed partition of run
``droute-06`` (``final.odb`` MD5 ``d072da28``); the top's ``final.odb`` has
MD5 ``d2b85a13``. Placement runs on four
threads, every stage from the detailed route on eight threads pinned to cores
7 to 14. From the floorplan the top takes about 13 minutes of wall time.

The layout is the one that the top's whole sign-off run judges
(``runs/signoff_excerpts.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
     - worst setup, TNS, worst hold (slow corner, own extraction or estimate)
   * - clock tree (``cts``)
     - core_clk and axil_clk trees, port buffers, repair on placement estimates
     - +0.313, 0, +0.064 ns
   * - global route (``route``)
     - global route with the layer adjustments of the placement record, repair on the global routes
     - -0.980, -3.795, +0.068 ns (recovery paths of the band's region resets behind chains of one-drive buffers, mended on extracted wires in the next stage)
   * - detailed route (``routed``)
     - a diode beside each gate behind a partition output and top input (886), antenna repair, detailed route, repair on extracted wires
     - route converged from 13,988 violations to 0 in the first call; 108 nets got antenna jumpers
   * - hold, fast corner, functional mode (``eco_fast_func``)
     - hold repair with every placed cell's size kept, 0.05 ns margin
     - 102 endpoints, 103 hold buffers
   * - hold, fast corner, shift mode (``eco_fast_shift``)
     - as above, with the input ports seen 0.15 ns early (below)
     - 243 endpoints, 235 hold buffers
   * - hold, slow corner, shift mode (``eco_slow_shift``)
     - as above
     - nothing to repair
   * - slew limits (``eco_limits``)
     - survey of every load pin against 85 % of its limit, stronger drivers, repeaters on long wires, repair_design with the test ports free, incremental route; then a second survey on the new wires, with a buffer for each group of pins still over
     - 90 pins over 85 %; 31 drivers made stronger, 3 buffers after delay cells, 56 repeaters on long wires, 2 cells from repair_design, 206 nets routed again; then 9 nets still over, 9 buffers, 18 nets routed again; 0 violations
   * - final (``final``)
     - fill (kept 2.5 um from the SRAMs), TopMetal2 straps widened to 9 um, checks, timing on the router's extraction
     - +0.145, 0, +0.145 ns; 51,464 fill cells; 0 router violations, 0 wiring faults, 0 open supply pins, 16 unconstrained endpoints

The global route leaves 6,769 gcell tracks of overflow in the layer
adjustments' terms (Metal3 4,854, Metal5 1,905), almost all of it in the band
over the ports; the detailed route closes it with no violation. Stack
crossings on the placed top: 253 to 315 nets per SRAM
(``make pnr-crossings-marinduque_llr``).

.. image:: marinduque_llr_routed.png

The routed top: the band of top logic along the north edge, the hub column
with its six SRAMs between ports 1 and 2, the four partitions (their
abstracts, pale) on the lane row at the south edge.

What changed on the way
-----------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - change
   * - about 1,400 router violations at the bottom of the band over port 1
     - the lane row under the partitions takes a 3.78 um row from the outline, and with 43 um hub lanes the band kept 120.96 um
     - hub lanes of 41.5 um, so that the band keeps 124.74 um (commit 399898c); 0 violations since
   * - slew up to 2.11 ns in sign-off on the scan_mode net and a scan input's wire
     - scan_mode is held at 0 in functional mode, so repair reads no slew on its nets
     - the slew ECO runs repair_design with scan_en and scan_mode free; a trial that freed them in the placement repair too moved the top's placement, and its detailed route stopped with about 1,600 violations, so it was dropped
   * - slew up to 1.68 ns on band wires of 1.3 to 1.8 mm into the partitions
     - a stronger driver does not mend a resistive wire, and the rerouted wire came back with twice the vias (165 against 82); 0.88 ns behind an ``sg13g2_inv_8`` before the ECO, 1.50 ns behind an ``sg13g2_inv_16`` after it
     - wires whose farthest load lies over 800 um away get ``sg13g2_buf_8`` repeaters about every 600 um (commit 06ddb58)
   * - two repeater wires of 560 um in the band routed 5.2 mm, down the hub lane and back along the lane row, 3.8 ns of slew and -0.068 ns of setup in sign-off
     - the incremental global route held the band to its capacity
     - the incremental route is global-routed as if capacity had no limit; the new wires keep to the band (commit 06ddb58)
   * - repeaters for each far load apart (tried): 860 router violations left
     - more repeaters, some on clock-tree nets with non-default rules
     - dropped; chains towards the farthest load, and nets with a non-default rule left alone
   * - one NW.b1 violation in the kit's DRC at (1605.28, 140.13)
     - fill 2.0 um beside the corner of ``u_ingress_ram_0`` left less than 1.8 um of PWell between the NWells
     - fill keeps 2.5 um from the two-port SRAMs (commit 36561d6)
   * - static IR drop 2.27 % (VDD) and 2.26 % (VSS) against 1.5 %, worst at the band's middle
     - the chip feeds the top only at the west and east ends of its TopMetal2 straps, 2.2 um wide, which carry the current 2 mm to the middle
     - the final stage widens the TopMetal2 straps to 9 um (commit 36561d6): 0.88 % and 0.79 % in a probe of ir alone, 1.03 % and 0.94 % in the whole run, which counts the partitions' power; a 10 um grid from the start moved the placement, and its slew ECO did not route clean (1,696 violations in the band over port 1), so the straps are widened on the routed layout, where no signal uses TopMetal2
   * - hold -0.038 ns at the fast corner in shift mode, ``s_axil_bready`` to ``u_axil_slave.s_axil_bvalid`` and 22 more input ends
     - the input budgets count from the mean clock arrival, 1.58 ns in sign-off and 1.85 ns in this flow's timing, so the flow read +0.057 ns
     - the top's shift-mode hold repair sees its inputs 0.15 ns early (``eco_hold_constraints`` in ``flow/marinduque_llr.tcl``); sign-off hold then +0.036 ns

Sign-off probes
---------------

Before the second slew survey, ``signoff run ... --only slack,electrical``
read 4 pins over the 1.0 ns slew limit at the slow corner in functional mode,
worst ``rebuffer2353/A`` at 1.144 ns on a scan_mode net fanning out from the
last repeater of its chain to reset gates 1.6 mm apart. On the final layout
the slack, electrical, crossings, IR and grid checks pass (setup +0.126 ns,
hold +0.038 ns, IR drop 0.88 % and 0.79 % in the probe); the whole run is in
``runs/signoff_excerpts.rst``.
