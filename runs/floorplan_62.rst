Outline at 62 % utilization
===========================

The first routed layouts (``droute-06`` and ``droute-t1``) stood at 59.2 %
in the partition and 56.0 % in the top, on a die of 3,914.88 by 1,787.94 um
(6.9996 mm2) against the 6.590 mm2 that 62 % of both levels gives. Global
routing left 951 gcell tracks of overflow in the partition and 6,769 at the
top, which the detailed route closed. The runs below took the outline to 62 %
at both levels. Each was judged at global route (the top through its clock
tree and global route, about two minutes on four threads); only the last went
on to detailed routing. All ran on the RTL of 78f76a9 and its synthesized
netlists (MD5 of the partition's ``synth.v`` ``1122637f``).

Sizes
-----

The outlines are now sized from the routed cell areas of the first layouts,
not from the synthesis growth of 17.5 %: 0.5369 mm2 of cells in the
partition for 0.4852 mm2 in synthesis (1.107) and 0.5154 for 0.4281 mm2 in
the top (1.204). The partition keeps its width, the bank column and the
326.4 um logic strip east of it, and its height follows from the area at
63 %: 1,561.14 um in place of 1,655.64. Its routed picture had shown the
ground north and south of the bank column nearly empty; at the new height
that ground is 451 um tall on each side in place of 498.

Partition runs
--------------

The partition's layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15) had been set to shorten the detailed route, not from any
blockage. The global router already subtracts the banks, the halos and the
grid. What it does not see is the cells' pin access on Metal2: the routed
layout of run ``p-c`` has 124,109 Via1 cuts, and each landing pad holds about
0.81 um of a Metal2 track, 5.0 % of the 2.02 m of Metal2 track beside the
banks. The layers above carry only routed wires.

.. list-table::
   :header-rows: 1

   * - run
     - adjustments Metal2 to Metal5
     - north pins
     - overflow (gcell tracks)
     - routed setup, hold (ns)
   * - ``p-1``
     - 0.65, 0.5, 0.15, 0.15
     - whole edge
     - 771
     - +0.463, +0.230
   * - ``p-a``
     - 0.5, 0.4, 0.15, 0.15
     - whole edge
     - 283
     - +0.376, +0.239
   * - ``p-b``
     - 0.4, 0.3, 0.1, 0.1
     - whole edge
     - 26
     - +0.175, +0.251
   * - ``p-b1``
     - 0.10, 0.05, 0.05, 0.05
     - whole edge
     - 2 (beside the bank column)
     - +0.415, +0.257
   * - ``p-b2``
     - 0.10, 0.05, 0.05, 0.05
     - east 55 %
     - 1 (column's north-east corner)
     - +0.374, +0.161
   * - ``p-c``
     - 0.05, 0, 0, 0
     - east 55 %
     - 0
     - +0.451, +0.076

Every run routed with no violation. ``p-c`` is kept.

Top runs
--------

Three floorplans of the top were tried on the partition of ``p-1`` or
``p-c``.

``outline-1``: 15 um channels, 30 um hub lanes, a 100 um hub strip, 124.74
um band, the first layer adjustments (Metal3 0.15, Metal5 0.05), partition
pins along the whole north edge. Die 3,841.92 by 1,693.44 um (6.506 mm2).
Overflow 5,922 gcell tracks: Metal3 3,600 and Metal5 1,085 in the band over
ports 0 and 1, Metal2 408 and TopMetal1 643 at the top of the SRAM stack.
Setup at global route -0.610 ns.

``outline-2``: as ``outline-1`` on the partition with its north pins on the
east 55 % of the edge. Overflow 5,618, Metal3 down to 2,784; the band over
port 1's east end and the hub column's west edge stays the hot spot, and
TopMetal1 rises to 1,130.

A cut through the band at x = 1,450 um on ``outline-3`` counts 551 nets whose
pins lie on both sides, 356 of them with every pin in the band. Ports 0 and 1
and the west pins all run east here, against 594 horizontal tracks on Metal3
and Metal5 in 124.74 um. The band is therefore the binding resource, and its
height cannot grow: the top's free area must stay at 1.763 mm2 or less for
62 %, and the band's share of it is fixed by the die's width.

``outline-3``: 4.8 um channels, 41.5 um hub lanes, layer adjustments at the
measured pin access (Metal2 0.05, the rest 0), partition ``p-c``. Die
3,844.80 by 1,693.44 um (6.511 mm2, 2.27:1). Overflow 231, all in the band
within 300 um west of the hub column (the router's own estimate: 140 % of
what detailed routing can fill at the tightest gcell), setup +0.050 ns.

Two more runs on ``outline-3`` opened Metal1 for routing at the top, since
the specification lets the partitions route from Metal1. Overflow fell to 146
(41.5 um lanes) and 170 (36 um lanes), but the global routes put long nets on
Metal1 and setup fell to -1.526 and -0.663 ns, so Metal1 stays closed.

.. list-table::
   :header-rows: 1

   * - run
     - die (mm2)
     - channels, hub lanes (um)
     - adjustments Metal3, Metal5
     - overflow
     - setup at global route (ns)
   * - ``droute-t1``
     - 6.9996
     - 40, 41.5
     - 0.15, 0.05
     - 6,769
     - -0.980
   * - ``outline-1``
     - 6.506
     - 15, 30
     - 0.15, 0.05
     - 5,922
     - -0.610
   * - ``outline-2``
     - 6.506
     - 15, 30
     - 0.15, 0.05
     - 5,618
     - +0.197
   * - ``outline-3``
     - 6.511
     - 4.8, 41.5
     - 0, 0
     - 231
     - +0.050
   * - ``outline-3``, Metal1 open
     - 6.511
     - 4.8, 41.5
     - 0, 0 (Metal1 0.3)
     - 146
     - -1.526
   * - ``outline-3``, Metal1 open
     - 6.492
     - 4.8, 36
     - 0, 0 (Metal1 0.3)
     - 170
     - -0.663

Routed layout
-------------

``outline-3`` went on through the whole flow at c4582cf (run ``droute-07``),
with the hold ECO margin raised to 0.10 ns and the new clock ECO (below).
Layout of both levels from the netlists: 12 minutes of wall time.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - global-route overflow
     - 0
     - 329 (Metal3 128, Metal5 170, Metal2 31)
   * - router violations after fill
     - 0
     - 0
   * - setup, hold at the end of the flow (slow, own extraction)
     - +0.303, +0.187 ns
     - +0.086, +0.100 ns
   * - utilization (area figures)
     - 63.3 %
     - 62.5 %
   * - stack crossings
     - 
     - 254 to 414 nets per SRAM

The top's overflow stays open: it lies where the band carries the traffic of
two ports and the west pins into the hub column, which no layer adjustment
explains.

Clock ECO
---------

In ``droute-t1`` the partitions' leaves arrived 0.55 ns before the top's own
registers at the slow corner, and block-wide skew read 0.847 ns against 0.8.
The tree builder balances each partition's clock pin with the insertion of
its view, but on placement estimates; on the routed wires the top's deeper
tree came out later. The ECO stage ``eco_clock`` extracts the routed top,
reads each partition's mean leaf arrival as its pin's arrival plus the mean
of the view's earliest and latest clock-tree path at the pin's slew, and puts
``sg13g2_buf_2`` cells in front of the pin until the leaves are within 0.1 ns
of the top registers' mean. In ``droute-07`` it added 3 to 5 buffers a
partition:

::

  clock eco: u_port_1 leaves at 2.157 ns, top registers at 2.656 ns, after 0 buffers
  clock eco: u_port_1 leaves at 2.645 ns, top registers at 2.656 ns, after 5 buffers
  clock eco: u_port_1 routed, leaves at 2.662 ns, top registers at 2.654 ns

The clock figures (own extraction of both levels, flat) then read:

.. list-table::
   :header-rows: 1

   * - figure
     - droute-t1 (sign-off SPEF)
     - droute-07 (own extraction)
   * - block-wide core_clk skew, slow
     - 0.847 ns (over 0.8)
     - 0.363 ns
   * - block-wide core_clk skew, fast
     - 0.281 ns
     - 0.201 ns
   * - core_clk insertion, slow
     - 3.308 ns
     - 3.014 ns
   * - flat hold, worst of both modes, fast
     - -0.005 ns (shift)
     - +0.039 ns

With the partitions' leaves on the top registers' mean, the flat mean arrival
and the top's own nearly coincide, which had split the input budgets of
``s_axil_awaddr[11]`` by 0.10 ns.

Sign-off of droute-07
---------------------

A ``make signoff`` in a clean clone of e9aaae1 rebuilt the same databases
(partition ``final.odb`` MD5 ``4b405885``, top ``941ab3dd``) in 12 minutes
and ran both sign-offs and the project's checks (44 minutes in all). The
partition passed every check but ``record``, whose figures had moved with
the new outline (core area 1.1693e6 against 1.2404e6 um2 recorded). The top
failed three checks besides ``record`` and ``levels``:

::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.3258 % (at most 1.5), 39.9 mV at edge_diode_148 (258.48, 3.78)
        fail drop/VSS: 3.0364 % (at most 1.5), 36.4 mV at lane_buffer_15613111 (3596.84, 0.207)
  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 2 pins over; worst _17895_/B2 1.076 ns (at most 1),
             u_port_0/cell_data[79] 1.028 ns (at most 0.9997)
  FAIL  goals        4 of 5 items passed
        fail pending/die_area_um2: nothing fails under the pending row marinduque_llr:goals:die_area_um2

The die-area goal passed (6.5109e6 um2 against 6.590e6), so its pending row
had to go. Hold at the top read +0.009 ns at the fast corner, into the write
enable of an upstream SRAM, where the flow's repair had kept 0.10 ns.

IR drop. The lane rows under the partitions reach the grid only along their
Metal1 rails: the TopMetal1 straps stop at the partitions, their stubs in
the lane row meet no TopMetal2 strap, and a 4.8 um channel holds no strap
(with 40 um channels one strap ran down each channel). The grid step had
said so (``Rails beside macro u_port_0 have no via up over two pitches of
the straps``), and the review had named the case. The partitions now stand
two rows above the lane row, and a TopMetal2 pair runs along the south
edge, the ground strap at y = 1.1 um over the rows' ground rail and the
power strap at y = 5.3 um, each joined to the TopMetal1 stubs of its net;
the grid step then reports no rail without a via. The second row costs
0.0145 mm2 of the top's free area, which the hub lanes pay for (38 um in
place of 41.5). The regular TopMetal2 straps move up by the same row, so
that they meet the partitions' pins where they did.

Slew. The survey of the routed top takes each load pin over 85 % of its
limit in the flow's extraction. Sign-off read the two pins above about a
fifth higher. A survey at 75 % put 146 repeaters and 94 stronger drivers
into the band (run ``droute-08``), and the route at the hub column's edge
kept 613 violations. At 80 % the route closed, but sign-off then read 11
pins over, the worst the input of a repeater that the second look had put on
a weak driver's wire, at 1.07 ns in the flow's own extraction, which nothing
had looked at again. The ECO now ends with a last look, twice at most, that
makes the driver of any pin still over its share stronger.

Run droute-09
-------------

``droute-09`` (commit f6b70a2) is the layout of the release: the south
supply straps, 38 um hub lanes, the slew survey at 85 % without the last
look, and hold ECO margins of 0.10 ns. Its partition is the same database as
``droute-07``'s (``final.odb`` MD5 ``4b405885``); the top's is ``9644c02b``.
Global routing leaves 374 gcell tracks of overflow at the top (0 in the
partition), detailed routing none. Utilization is 63.3 % and 62.5 %, the die
3,837.60 by 1,697.22 um (6.513 mm2, 2.26:1). A third TopMetal2 ground strap
lies at y = 9.5 um below the partitions, since the south pattern asks for
two pairs and the fourth strap falls on the partitions; it joins the hub
column's ground straps.

.. image:: marinduque_llr_routed_09.png

.. image:: llr_port_routed_09.png

The whole sign-off of ``droute-09`` with ``--record`` passed the partition
and failed only the top's slew limit (16 pins, worst 1.362 ns), which stands
in ``signoff/pending``; IR drop now reads 0.77 % (VDD) and 0.66 % (VSS) at
the top.
