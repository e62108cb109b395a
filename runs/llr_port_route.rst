Partition detailed route
========================

Runs ``droute-01`` to ``droute-05``: ``llr_port`` of run ``place-09``
(netlist synthesized at e2ec971) carried through detailed route, each with
``make pnr-droute-llr_port`` on eight threads pinned to cores 7 to 14.
``droute-01`` started from the global-routed database of ``groute-02``
(``runs/llr_port_clock_tree.rst``) at 104837d. Its sign-off showed faults
that the layout flow had not been asked to see, and the later runs mend them
from the clock tree stage on (``cts-03``/``groute-03``/``droute-02`` at
6b36bde, ``cts-04``/``groute-04``/``droute-03`` and ``droute-04`` at
eeeb719, ``cts-05``/``groute-05``/``droute-05`` at 2f07c83). ``droute-05`` is
the layout that ``build/llr_port/final.{def,gds}`` hold, and a second run of
the same stages from the placed database at that commit wrote the same DEF. From the placed database the three stages take about a minute of
wall time, the GDS merge 5 s. None of this is part of CI.

The route was judged at global route first. ``groute-02`` left 1,027 gcell
tracks of overflow (0.7 % of the die over capacity, the tightest spot at 107 %
of what detailed routing can fill), every register path met (+0.042 ns) and
hold met (+0.053 ns). The only miss was the lane reset bound described below,
which no layout change mends, so the route went ahead.

Steps
-----

The detailed-route stage reads the global-routed database and the functional
constraints with the tree built, then:

1. places an ``sg13g2_antennanp`` diode beside each gate that a partition
   input drives (194 diodes), legalizes them and routes globally again,
   because the partition's abstract carries no antenna figures and the top
   routes its wires into these pins blind
2. repairs antennas on the global routes (none found in any run)
3. routes in detail on Metal2 to Metal5 with the tracks of the floorplan
   (0.48 um in x and 0.42 um in y) and the global-route layer adjustments of
   the placement record (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15)
4. repairs setup, hold and electrical limits on extracted wires, routing each
   round again
5. fills the rows with plain fill cells (no decap), checks placement, counts
   the router's and the antenna violations, writes
   ``build/llr_port/final.{odb,def,v}`` and times the extracted layout

The route converged in its first pass in every run (``droute-01``)::

    Completing 100% with 1894 violations.
    Completing 100% with 125 violations.
    Completing 100% with 46 violations.
    Completing 100% with 25 violations.
    Completing 100% with 16 violations.
    Completing 100% with 0 violations.
    [INFO GRT-0012] Found 43 antenna violations.
    [INFO GRT-0302] Inserted 44 jumpers for 43 nets.

The router cures the antenna violations of its finished wires with metal
jumpers (43 nets in ``droute-01``, 47 in ``droute-05``).

Changes after ``droute-01``
---------------------------

Sign-off of ``droute-01`` (table below) failed the electrical check twice and
held hold at the fast corner by nothing. Each cause was mended in the flow:

.. list-table::
   :header-rows: 1

   * - fault at sign-off
     - cause
     - change
   * - 278 ports meet logic with no buffer between
     - no stage buffered the ports
     - ``buffer_ports`` in the clock tree stage (187 input, 156 output
       buffers), before the tree and its repair
   * - slew up to 1.9 ns on ``u_rx.u_lane_reset.stage1/D`` and eight FIFO
       ``RESET_B`` pins
     - placement repair had led a tie-high net through a chain of inverters
       and a one-drive buffer across the partition; repair does not time
       constant nets, sign-off does
     - in the clock tree stage every load behind such a chain gets a tie cell
       of its value beside it and the chain goes (111 cells removed, 483 loads
       tied), then one tie cell a load
   * - setup and recovery up to 0.1 ns short at the slow corner, slew over
       1.0 ns on 13 to 37 pins, once ``buffer_ports`` was in (``droute-02``)
     - sign-off's slow corner takes the maximum RC, which the flow's
       extraction does not; the post-route repair also stopped at the
       unreachable lane reset bound
     - post-route repair keeps 0.15 ns of setup and 30 % of slew in hand and
       closes the reachable ends (``droute-03``)
   * - slew to 1.13 ns on the scan enable tree (``droute-03``)
     - scan_en is held at 0 in functional mode, so repair left its tree
       alone
     - case analysis on scan_en lifted for the post-route repair
       (``droute-04``)
   * - hold -0.054 ns into SRAM data inputs at the fast corner, 21 ends
       (``droute-03``)
     - the routed layout is repaired at the slow corner only
     - routed hold margin 0.15 ns (``droute-04``, 88 hold buffers)
   * - ``droute-04``'s netlist not equivalent to the RTL at the four SRAM
       clock pins (the equivalence check run on ``final.v``)
     - since ``cts-01`` each SRAM clock pin had been joined to the leaf of its
       read registers, which are on the replay buffer's gated clock, so the
       SRAMs were clocked only when that gate was open
     - each SRAM joins the nearest leaf of its own core_clk tree with room
       left, 51 to 74 um from the leaf's buffer (``droute-05``)

Results
-------

Timing is at the slow corner with propagated clocks, on the router's own
extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - ``groute-02``
     - ``droute-01``
     - ``droute-05``
   * - worst setup slack, TNS (ns)
     - -0.399, -0.799
     - -0.375, -0.749
     - -0.622, -1.243
   * - worst register-to-register setup slack (ns)
     - 0.042
     - 0.532
     - 0.309
   * - worst hold slack (ns)
     - 0.053
     - 0.110
     - 0.178
   * - global route overflow (gcell tracks), router violations
     - 1,027, not routed
     - 1,028, 0
     - 1,096, 0
   * - antenna violations (``check_antennas``)
     - not checked
     - 0
     - 0
   * - instances without fill
     - 34,162
     - 34,381
     - 35,156
   * - cell area, utilization (cells and SRAMs over the core)
     - not measured
     - 541,943 um2, 59.6 %
     - 547,805 um2, 60.1 %
   * - pins over a limit in the flow's own check
     - 60
     - none
     - none

In every run the only setup misses are the two lane reset endpoints below.
From ``cts-04`` on the tree has eight levels against seven in ``cts-03``
(the latest register at 1.46 ns against 1.21 ns); the miss is larger since it
grows with the latency by construction. The clock tree builder reports a setup skew of 0.93 ns for
core_clk, from the read and buffer clock gates as before.

The GDS (``build/llr_port/final.gds``, 218 cells) is the final DEF merged by
KLayout with the kit's cell GDS and the single-port SRAM's GDS. Every cell
comes from its GDS, none from its LEF view, and the merge stops if any is
empty. The 348 signal pins lie on Metal4 on both the pin datatype (50/2) and
the drawing datatype (50/0), with their names on 50/25, and the two supply
pins on TopMetal1 (126/2, 126/25), so that the top's wires and the decks join
them on the drawn metal. ``runs/llr_port_routed.png`` shows ``droute-05``
(generated by ``make pnr-droute-llr_port`` and reduced).

Sign-off
--------

``signoff run signoff/llr_port.toml -j 8 --only
routing,antenna,placement,macros,grid --out build/pnr3/sig-layout`` ran on
``droute-01``, ``droute-02``, ``droute-04`` and ``droute-05`` (earlier
reports kept in ``build/pnr3/droute-0N/sig-layout``); ``droute-05``'s
verdicts are the last column below. ``--only slack,electrical`` ran on each run
(``build/pnr3/droute-0N/sig-timing``); it was not asked for, and shows what
the flow's own timing did not.

.. list-table::
   :header-rows: 1

   * - check
     - ``droute-01``
     - ``droute-02``
     - ``droute-03``
     - ``droute-04``
     - ``droute-05``
   * - placement, grid, macros, antenna, routing
     - PASS (3, 7, 7, 1, 6 items)
     - PASS
     - not run
     - PASS
     - PASS (3, 7, 7, 1, 6 items)
   * - electrical
     - FAIL: slew 24 pins (slow), 9 (typ); 278 ports unbuffered
     - FAIL: slew 37 pins (slow), 1 (typ)
     - FAIL: slew 13 pins (slow)
     - PASS, 19 of 19
     - PASS, 19 of 19
   * - slack
     - OPEN: lane reset recovery -0.500 (2 ends); hold -0.002 (fast, 1 end)
     - OPEN: recovery -0.519 (239 ends, core reset tree); setup -0.049 (2)
     - OPEN: lane reset recovery -0.850 (slow), -0.046 (typ); hold -0.054
       (fast, 21 ends), -0.014 (typ)
     - OPEN: lane reset recovery -0.850 (slow), -0.046 (typ), 2 ends; 40 of
       42 items pass, hold +0.003
     - OPEN: lane reset recovery -0.832 (slow), -0.037 (typ), 2 ends; 40 of
       42 items pass, hold +0.005
   * - equivalence of ``final.v`` with the RTL (scan_en held at 0)
     - not run
     - not run
     - not run
     - NOT-EQUIVALENT at the SRAM clock pins
     - EQUIVALENT

The equivalence row is the project's equivalence script (as
``make equivalence-placed`` calls it) run on ``build/llr_port/final.v``, with the scan outputs
taken off the reference, into a scratch folder. Figures of
``droute-05``: die 1.262 mm2, core 1.2404 mm2, cell area 547,810 um2, signal
wire length 1,960,800 um. The routing check notes that the router's checker
skips some LEF58_ENCLOSURE rules and that nets with a non-default rule were
held to the LEF's spacing. ``--only drc`` on ``droute-05``'s GDS
(``build/pnr3/sig-drc``, 11 minutes) passed 3 of 3 items with the kit's main
and extra rules; the SRAM was checked as a black box and density was not
checked. The macros check did not compare the top's two-port SRAM, which is
not placed in the partition. The early sign-off on the placed DEF (``--early
build/llr_port/placed.def --out build/pnr3/early``) still passes its four
checks (constrained 19 of 19, exceptions 3 of 3, sdc 23 of 23).

Core reset into the lane domain
-------------------------------

The one miss left is the release of ``core_rst_n`` into the lane reset
synchronizer ``u_rx.u_lane_reset``, whose two stages are cleared from
``core_rst_n`` through ``fifo_rst_n_core`` and released on rx_clk. Sign-off's
slow corner on ``droute-05``::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_rx.u_lane_reset.stage2$_DFF_PN0_
                              4.5000    6.2046 ^ input external delay
         2   20.0903    0.0559    0.0276    6.2322 ^ core_rst_n (in)
         5  140.2806    0.0698    0.1375    6.3696 ^ rebuffer4443/X (sg13g2_buf_16)
         3   14.5991    0.0731    0.2534    6.6230 ^ _27770_/X (sg13g2_and2_2)
                              6.0000    6.0000   max_delay
                             -0.2084    5.7916   library recovery time
                                       -0.8324   slack (VIOLATED)

The port is released on core_clk by the top, so its 4.5 ns budget is counted
from the mean clock arrival of the partition's registers (here 1.70 ns), which
is where the top's release flop, on a tree matched to the partition's, sees the
same edge. The crossing bound ignores clock latency, which for a path from a
register removes the launch latency, but the arrival of an input delay with a
reference pin is part of the input delay, and the timer keeps it. The path is
therefore timed from the core_clk edge at the partition pin, one tree
insertion before the launching flop is clocked. Counted from that flop, as
the bound means, the crossing takes 4.5 + 0.42 + 0.21 = 5.13 ns and meets
6.0 ns with 0.87 ns to spare, the miss with the arrival added back.
The top's own bound, from ``u_clock_reset.port_reset*`` to each rx_clk,
times the whole crossing from its flop.

No change of the partition's constraints removes the miss while both limits of
the sign-off configuration hold. The port check asks for at least 4.5 ns of
input delay against the mean arrival, which puts the arrival at the pin at
4.5 ns plus the arrival; the longest ``set_max_delay`` may be 6.0 ns. That
leaves 6.0 - 0.21 - 4.5 - 1.70 < 0 for the buffer and the gate inside the
partition, whatever the layout. A bound from the port, a bound at 6.0 ns plus
the mean arrival, an input delay against the pin, a second clock on the port
and a bound from the first cell behind the pin were weighed: the first still
counts the arrival, the second and third break the limits, the fourth adds a
clock that the top does not launch, and the fifth, tried on the routed
layout, cuts every other path through that cell, the core reset's recovery
checks included. The constraints are left as they are. Two changes would
mend it at the cause, neither in the layout's files: the lane reset
synchronizer cleared from a core_clk register inside the partition (one flop,
released one core cycle later), so that the crossing starts at a register
whose latency the bound removes; or a partition budget for ``core_rst_n``
that leaves room for the tree's insertion, since the top's release flops sit
beside the partitions' pins.

Not run at ``droute-05``
------------------------

At ``droute-05`` the flow timed only the slow corner, on the router's quick extraction (about
1,300 of 35,000 nets priced exactly); the fast and typical corners and the maximum
RC were seen only through sign-off. Hold at the fast corner passes by 3 ps.
Of the sign-off, only the checks above ran: not clocks, parasitics, corners,
power, IR drop, LVS, density, the crossings, or the logic checks on the final
netlist; the equivalence of ``final.v`` holds with scan_en at 0 only, the
scan chains unproven. The clock tree builder left
rx_clk with no buffer of its own, which the clocks check may refuse. The
partition's views were not written again from the routed layout, and the top's
clock tree and route were not started.

Run ``droute-06``
-----------------

``droute-06`` is the partition that the top of run ``droute-t1`` uses and
that passes a whole sign-off run (``runs/signoff_excerpts.rst``):
``make layout`` at commit 06ddb58, RTL of commit 78f76a9, ``final.odb`` MD5
``d072da28``. From the floorplan the partition takes about a minute. Since
``droute-05`` the flow and the RTL have changed:

.. list-table::
   :header-rows: 1

   * - fault
     - change
   * - the lane reset synchronizer missed its bound by 0.832 ns (``droute-05``)
     - the lane side is cleared from a core_clk register inside the partition (commit ac368f1), so its release into rx_clk starts at a flop; the bound now passes
   * - recovery paths from ``core_rst_n`` 0.015 ns short in sign-off behind the port's smallest buffer
     - an ``sg13g2_buf_8`` on the ``core_rst_n`` port (commit 8fa4d93)
   * - a fast-corner hold repair cut an SRAM address buffer to its smallest size, whose slew then broke the SRAM pin's limit at the slow corner (0.630 against 0.595 ns)
     - the hold ECOs (fast corner in functional mode, fast and slow corner in shift mode, a session each) keep every placed cell's size and add cells only (commits d7fe606, 8fa4d93)
   * - slews within a tenth of their limits in the flow read over them in sign-off
     - a slew ECO strengthens the driver of every load pin over 85 % of its limit (commits 8fa4d93, 06ddb58); here it put a buffer after two delay cells

Figures, slow corner on the router's extraction, as the stages print them:

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup, TNS, worst hold (ns)
     - other
   * - clock tree
     - +0.425, 0, +0.070
     -
   * - global route
     - +0.078, 0, +0.130
     - 951 gcell tracks of overflow in the adjustments' terms (793 after the diodes)
   * - detailed route
     -
     - 2,018 violations in the first pass, 0 after the fifth; 198 diodes at the partition's inputs
   * - hold ECOs
     -
     - 105 hold buffers at the fast corner in functional mode, 60 in shift mode
   * - final
     - +0.158, 0, +0.091
     - 0 router violations, 0 wiring faults, 0 open supply pins; 45,872 fill cells; utilization 59.2 % (cells 0.5369 mm2 and SRAMs 0.1980 mm2 over 1.2404 mm2)

.. image:: llr_port_routed.png

Sign-off reads setup +0.117 ns and hold +0.005 ns on this layout, both modes
and three corners.
