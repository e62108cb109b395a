Placement trials on the first netlists
======================================

The layout flow was brought up to placement on the first netlists of both
levels: a trial synthesis of the partition RTL while its tracker was being
rewritten (33,527 cells, 3,803 registers) and a synthesis of the top RTL with
``llr_port`` as a black box (19,600 cells, 4,270 registers). The top was placed
with the abstract of that partition. Neither netlist is the one signed off, so
the figures below only compare floorplan choices with each other. All are at
the slow corner with ideal clocks, after ``repair_design`` and detailed
placement. Congestion is the total overflow of a trial global route
(``make pnr-congestion-LEVEL``), in gcell tracks.

Partial blockages
-----------------

The router's global placer treats a partial placement blockage as a full
one. With a 50 % blockage over each replay bank channel not one cell of the
partition entered the channels, and the SRAM read slack fell to 0.151 ns,
against 0.714 ns with open channels and the read-register regions below.
With those regions in place as well, placement stopped (GPL-0301, 170 % in a
read region). The channels are therefore left open. Only their mouths, 30 um
east of the bank column, carry full blockages, so that the bank pins' wires
leave the channels through free rows.

Read registers
--------------

Each SRAM's read registers are held in a region beside its pins. A region that
holds cells is closed to every other cell in this router, so its depth costs
channel area. Regions half a channel deep pushed the logic that drives the
SRAM inputs out of the channels and across the stack (both runs with the
channels between partitions blocked, as they were then):

.. list-table::
   :header-rows: 1

   * - read register region
     - partition WNS (ns)
     - partition SRAM read slack (ns)
     - top WNS (ns)
     - top overflow
     - top TopMetal1 use
   * - half the channel (38 um)
     - -0.936
     - 0.680
     - -2.612
     - 268,003
     - 227 %
   * - four rows (17.1 um with the halo)
     - 0.062
     - 0.714
     - -2.441
     - 166,279
     - 166 %

Channels between partitions
---------------------------

With full blockages in the two 40 um channels between partitions the top's
cells crowded the band and the ground below the SRAM stack. Opened, the
channels take some of the band's cells:

.. list-table::
   :header-rows: 1

   * - channels
     - top WNS (ns)
     - top TNS (ns)
     - top overflow
     - share of die over capacity
   * - blocked
     - -2.441
     - -31.168
     - 166,279
     - 22 %, up to 698 % over the lowest ingress SRAM
   * - open
     - -1.314
     - -3.946
     - 126,960
     - 20 %, up to 527 % in the band above port 3

The channels were opened after this trial, and closed again once the band
was resized (next section), where closing them cost nothing.

Crossing the SRAM stack
-----------------------

With the band at its least height (121 um) the placer put the queue manager
(859 of its 1,169 registers), the upstream arbiter and most of the cell
distribution under the SRAM stack, and 454 to 732 nets crossed each SRAM
of the stack. The plan puts these units in the band. The band is now sized
from the share of registers in the units that talk to the partitions (queue
manager, cell distribution, counters, register file, AXI4-Lite slave and
bridge, upstream arbiter, clock and reset: 77.8 % of the top's registers),
at the target utilization, and the ground under the stack is closed to cells
above a 120 um hub strip for the hub pin registers and the upstream read-out.
Top of 01:30 (4,484 registers), same partition abstract:

.. list-table::
   :header-rows: 1

   * - band / hub strip / partition channels
     - outline (mm2)
     - top WNS (ns)
     - overflow
     - share of die over capacity
   * - 121 um / whole ground / open
     - 6.708
     - 0.343
     - 73,067
     - 12 %
   * - 160 um / whole ground / open
     - 6.868
     - -0.861
     - 42,725
     - 8 %
   * - 160 um / 200 um / open
     - 6.868
     - -0.671
     - 32,835
     - 5 %
   * - 160 um / 120 um / open
     - 6.868
     - 0.280
     - 26,850
     - 3 %, up to 650 % beside port 2's north edge
   * - 163 um (derived) / 120 um / closed
     - 6.868
     - 0.411
     - 26,793
     - 5 %, up to 325 % over the top SRAM
   * - 200 um / 150 um / open
     - 7.014
     - 0.493
     - 23,543
     - 4 %

The last row passes 7 mm2. Kept: the derived band, the 120 um hub strip and
closed channels (row ``place-04`` of ``runs/runs.csv``). Nets crossing each SRAM of the stack then fall to 319, 317,
340, 425, 498 and 587 from the bottom up (buffered segments counted
separately). Against them stand about 800 usable north-south tracks: 245 in
the two 43 um side lanes (Metal2, Metal4 and TopMetal1 after the layer
adjustments), about 320 on Metal4 between the SRAM's own Metal4 shapes, and
about 235 on TopMetal1 between the grid straps. The lower four SRAMs are
crossed at 40 to 53 % of that, the upper two at 62 and 73 %. What overflows
is the band above ports 0 and 1 (Metal3 and Metal5 toward the hub column)
and the side lanes beside the upper pairs. The top's utilization at
placement is 53.8 %, below the 62 % target, because the band holds the
partition-facing logic at the target density while the ground under the
stack stays closed.

Scan chain order
----------------

The scan flops are swapped before placement and the chains are stitched
after global placement. In IHP's Liberty the setup check of ``SCD`` has no
``SCE`` condition, so in the functional mode the timer checks scan data, and a
chain that ends far from its ``scan_out`` pin or enters another clock tree at
a port shows up as a functional miss. Partition, trial netlist:

.. list-table::
   :header-rows: 1

   * - order within each chain
     - WNS (ns)
     - TNS (ns)
     - worst endpoint
   * - largest clock tree first, each south to north
     - -5.314
     - -7.289
     - ``scan_out[1]`` (chain ended at the lane logic)
   * - smallest tree first, each south to north
     - -0.913
     - -0.913
     - ``u_rx.u_capture.symbol[9]/SCD`` from ``scan_in[0]``
   * - down the west half, through the smaller trees, up the east half
     - 0.062
     - 0.000
     - functional paths only

The last order is kept: every chain starts and ends by the scan pins on the
north edge, and each change of clock tree passes a lockup latch
(``scan_lockup_N``).

Floorplan check on a faulty layout
----------------------------------

``scripts/check_floorplan.py`` was run on a copy of the trial partition's
placed DEF with three faults put in by hand: one replay bank turned R0, the
pins ``rx_clk`` and ``rx_data[0]`` swapped, and the ``SCD`` pin of one flop of
chain 0 cut from its net. It exited 1 with::

    FAIL bank orientation: N N FS N
    FAIL lane pin order: rx_data[9] at 332.16 to tx_data[0] at 422.40
    FAIL read registers beside their SRAM: 192 of 256 within 40 um of the pin edge
    FAIL chain scan_in[0] to scan_out[0]: 1746 flops
    FAIL every scan flop on a chain: 3647 of 3803
    5 failed

On the unchanged DEF every check passed.

Nine classes within 7 mm2
-------------------------

At nine classes (netlists of 01:55 and 01:58: 4,113 registers in the
partition, 4,536 in the top) the partition grows to 760.32 x 1651.86 um and the
derived band (160 um) would take the outline to 7.111 mm2. The band is now
capped by the 7 mm2 limit, at 132.3 um, for an outline of 3911.04 x 1787.94 um
(6.993 mm2). The same netlists were placed with other hub strips, channel
widths and densities:

.. list-table::
   :header-rows: 1

   * - band / hub strip / channels / density
     - top WNS (ns)
     - overflow
     - share of die over capacity
   * - 132 um / 120 um / 40 um closed / 0.70
     - 0.402
     - 68,494
     - 12 %
   * - 132 um / 160 um / 40 um closed / 0.70
     - -0.275
     - 99,580
     - 13 %
   * - 132 um / 200 um / 40 um closed / 0.70
     - 0.152
     - 63,062
     - 11 %
   * - 132 um / 240 um / 40 um closed / 0.70
     - -3.215
     - 129,067
     - 19 %
   * - 132 um / 300 um / 40 um closed / 0.70
     - -1.710
     - 163,885
     - 22 %
   * - 132 um / whole ground / 40 um closed / 0.70
     - -0.344
     - 89,862
     - 14 %
   * - 132 um / 120 um / 40 um open / 0.70
     - -0.278
     - 77,009
     - 15 %
   * - 132 um / 200 um / 40 um open / 0.70
     - -0.468
     - 57,862
     - 11 %
   * - 159 um / 200 um / 10 um closed / 0.70
     - -1.008
     - 92,167
     - 13 %
   * - 132 um / 200 um / 40 um closed / 0.80
     - 0.315
     - 63,105
     - 11 %
   * - 132 um / 200 um / 40 um closed / 0.60
     - -0.623
     - 96,987
     - 13 %

The spread between neighbouring settings is as large as any trend, so the
band's lost height, not the hub strip, sets the overflow at nine classes.
Kept: the 200 um hub strip with closed 40 um channels at 0.70 (row
``place-05b``). The hot spots
stay over the upper SRAMs (up to 337 % near 2232, 1555 um) and in the band.

Slew limit, hub strip fence and setup repair
--------------------------------------------

These trials led to ``place-08``. Each ran the top alone on four threads,
with the partition abstract of the same netlist generation, and each figure
is one run of the flow as it stood (no best of several draws). Overflow is
that of the trial global route, crossings are nets across each SRAM of the
stack, bottom to top, each buffered segment counted. Three netlist
generations were used, because the top's RTL changed during the work:
``synth-06`` (top 4fd50a1, partition f3f1e5d), an intermediate synthesis of
the top's working tree between c2a291a and 05c5081, and the final pair
(top 05c5081, partition c2a291a).

.. list-table::
   :header-rows: 1

   * - netlist
     - change against the one before
     - top WNS (ns)
     - overflow
     - crossings
   * - synth-06
     - ``place-07`` flow
     - -0.613
     - 127,248
     - 706 to 1,023
   * - synth-06
     - slew limit 1.0 ns in both levels' constraints (partition -0.001 to 0.235)
     - 0.459
     - not run
     - 499 to 708
   * - synth-06
     - hub strip (200 um) fenced to the hub pins' logic
     - -1.071
     - not run
     - 388 to 834
   * - intermediate
     - eight loads a net, strip fence 120 um, ground above it open
     - -1.565
     - 87,545
     - 543 to 676
   * - intermediate
     - no fence, ground open
     - -0.984
     - 135,758
     - 817 to 1,046
   * - intermediate
     - fence plus queue manager fenced in the ground, ingress logic in the pair channels
     - -16.561
     - 288,901
     - 1,358 to 1,835
   * - intermediate
     - setup repair, no fence, ground open
     - 0.474
     - 78,121
     - 446 to 764
   * - intermediate
     - setup repair, strip fence 120 um, ground open
     - 0.474
     - 68,346
     - 497 to 555
   * - intermediate
     - as above, strip 80 um / 160 um
     - 0.474 / 0.474
     - 67,415 / 72,044
     - 473 to 615 / 366 to 625
   * - intermediate
     - setup repair, ``place-07`` ground (200 um strip open to all, ground above closed)
     - 0.394
     - 85,973
     - 484 to 831
   * - intermediate
     - setup repair, strip fence, queue manager fenced in the ground
     - -5.006
     - 97,189
     - 344 to 1,566
   * - intermediate
     - setup repair, strip fence, ingress logic fenced in the pair channels
     - 0.457
     - 213,015
     - 1,016 to 1,483
   * - final
     - setup repair, strip fence, repair buffers put in the strip by their driver
     - -1.083
     - 90,215
     - 418 to 884
   * - final
     - repair buffers join the strip only where they stand
     - 0.205
     - 88,008
     - 412 to 870
   * - final
     - hub and west pins placed in their order
     - 0.107
     - 89,619
     - 463 to 823
   * - final
     - higher price of speed in setup repair (``place-08``)
     - 0.024
     - 99,199
     - 647 to 827

The slew limit alone took the top from -0.613 to 0.459 ns on ``synth-06``.
Fencing the strip then moved the failure to reset nets: each fenced unit's
released-reset copy stayed in the band, and its net reached the strip through
a chain of ``buf_1`` cells (seven stages of about 0.7 ns). The fence now also
takes every cell whose loads all stand in it. Fencing more than the strip
(the queue manager in the ground, the ingress logic in the pair channels)
overfilled the fences' neighbourhood and was dropped. Putting repair buffers
into the strip by the fence of their driver moved some of them far from where
repair had sized them (a ``a22oi_1`` then drove 0.24 pF at a 3.08 ns slew), so
they join only where they stand. In one trial with the ground and channel
fences (``synth-06``), dropping the placer's own timing repair
(``global_placement -keep_resize_below_overflow 0``) left all buffering to
``repair_design``, whose chains on the reset nets and the hub credits missed
by up to 13 ns; it was not kept.

With the ground open, the strip fenced and setup repair in, the committed
flow on the final netlists was run at other placement densities and placer
seeds, to see how far its slack moves:

.. list-table::
   :header-rows: 1

   * - setup repair
     - density 0.68
     - density 0.70
     - density 0.72
     - seed 2
     - seed 3
   * - default price
     - -0.863
     - 0.107
     - 0.474
     - -0.582
     - 0.059
   * - higher price of speed (``tools/pnr_repair.tcl``)
     - 0.476
     - 0.024
     - 0.476
     - 0.442
     - not run

At the default price both failures were the cell bus from
``u_cell_distributor.cell_data`` to ``u_port_0``, buffered as a chain of
``buf_1`` and ``buf_2`` cells across the band; the repair reported that further
steps gained less than they cost in area. With the higher price the worst of
these five runs meets by 24 ps. Overflow over the same runs: 82,722 to
99,199 gcell tracks with the higher price.

Those spreads were measured on ``place-08``. In ``place-09`` the partition's
outputs toward the band carry 30 fF in its constraints, which took sixteen of
them from up to 1.15 ns of slew on the top's wire to within the limit, and
the top's committed draw from 0.024 to 0.488 ns and from 99,199 to 59,339
tracks of overflow. The spread of that flow over the same draws is in
``runs/marinduque_llr_placement.rst``: one draw in five still misses, by
0.70 ns, on a shared bus driven across the band.
