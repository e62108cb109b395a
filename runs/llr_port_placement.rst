Partition placement
===================

Run ``place-07``: ``llr_port`` synthesized by ``make synth-port`` at
f3f1e5d (RTL of c53e3be and 4fc8d4f, nine classes, 28,379 cells, 4,123
registers), flow at c35e25e, with ``make pnr-llr_port pnr-abstract
pnr-congestion-llr_port pnr-check pnr-pictures``. The
stages ran in order: floorplan, power grid, scan flop swap, timing-driven
global placement with the chains stitched after it, ``repair_design`` and
detailed placement. Timing is at the slow corner with ideal clocks, the
functional constraints (5 % derates and the setup uncertainty of 0.2 ns), scan
flops and clock gates in place. The whole run took under a minute on four
threads.

Outline
-------

The outline follows from the netlist. Every flop is counted at the area of
its scan twin, the cells get 17.5 % for clock tree and repair, and cells and
SRAMs together take 62 % of the core, at the planned aspect of 740 by
1,620 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area with scan flops
     - 485,247 um2
   * - four replay banks
     - 197,954 um2
   * - core needed, (485,247 x 1.175 + 197,954) / 0.62
     - 1,238,902 um2
   * - outline (core plus 4.8 um at the sides, 3.78 um at the top and bottom)
     - 762.24 x 1655.64 um, 1.262 mm2
   * - utilization as synthesized / once grown by 17.5 %
     - 55.1 % / 61.9 %

The replay banks stand in a column at the west edge, 650 um tall and centred,
as two facing pairs (lower bank MX, upper R0, 80 um channels). Each bank's 64
read registers are held in a strip four rows deep beside its pins. Full
blockages close the 30 um mouths of the channels. The 48 lane pins sit in
order at the middle of the south edge on Metal4, 1.92 um apart, and the other
300 pins on the north edge. The grid has Metal1 rails, TopMetal1 straps of
2.2 um every 75.6 um with the supply pins on them, and Metal5 straps over the
banks that join their Metal4 supply pins to TopMetal1.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area
     - 32,116, 514,910 um2
   * - utilization (cells and SRAMs over the core)
     - 57.5 %
   * - worst setup slack, TNS
     - -0.001 ns, -0.001 ns
   * - worst SRAM read path
     - 0.716 ns
   * - scan chains
     - 2 of 2,062 and 2,061 flops, two lockup latches
   * - trial global route overflow
     - 911 gcell tracks, 31 % of the tracks used

The one failing endpoint is ``u_scheduler.start_slot[3]``, by 1 ps: 23
levels from ``u_resend_queue.entry[203]``, where a ``nand4_1`` drives
0.088 pF with a 1.58 ns slew (1.375 ns of the path). ``start_slot[2]`` follows
at 0.079 ns, then recovery checks of the core reset into
``u_rx.u_fifo.read_data[*]`` (0.181 ns) and ``u_prefetch.buffer_slot[*]``
(0.228 ns). Lines of ``build/llr_port/reports/placed_worst_paths.rpt``::

    u_scheduler.start_slot[3]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    6.093    6.094   -0.001 (VIOLATED)
    u_scheduler.start_slot[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    ...    0.079 (MET)
    u_rx.u_fifo.read_data[9]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)    ...    0.181 (MET)

The level meets the stage's aim of -0.33 ns. Liberty allows the slew, so
``repair_design`` leaves such weak drivers on long wires to timing repair,
which this stage does not run. The SRAM read paths
(``placed_sram_reads.rpt``) all go from the bank pin straight into a read
register of the strip beside it.

The picture (``llr_port_placed.png``) shows the bank column at the west edge
with the read-register strips as thin grey bands along the channel sides and
the two closed mouths east of the channels. Cells fill the rest evenly, with
the densest logic east of the column; the north-west corner and the
south-west corner below the column are sparse.

The floorplan check passed on the placed DEF (``make pnr-check-llr_port``):
utilization, outline, keep-outs, bank orientation, column and channels, lane
pin order and centre, north pins, supply pins on TopMetal1, read registers,
routing layers, scan enable on every flop, both chains whole and ending on no
synchronizer's first stage. Its run on a faulty copy is in
``runs/placement_trials.rst``.

Not run
-------

No clock tree, no routing, no hold analysis and no other corner. The
abstract's timing views are written from this placement with ideal clocks, so
they hold no clock insertion delay: the top's paths to and from the
partition are estimates until the partition's tree is built. Of sign-off only
the crossings check ran on this placed DEF (with the sign-off configuration's
files pointed at it): it passed, 6 of 6 items, after the chains were changed
so that each synchronizer's first stage feeds only its second. The early
checks run in CI.
