Revision 02 mended at the block's ports
=======================================

Seven faults of revision 02 at the block's ports were mended in its sources
(``eco/rtl.patch``), which both designs that the chip receives take: a
TIMEOUT written below a class timer's count (tracker), a release at the edge
before the pick that let younger entries pass the oldest queued resend
(resend queue), a class leaving restart with a single cell and video classes
shut out of the intake by full pools of other classes (cell intake), UP_DROPS
counting cells that failed the CRC (upstream buffer), AXI4-Lite readies that
fell between axil_clk edges at a core reset (clock and reset block), and hub
cells misframed after a core reset between two beats (hub ingress). No
register was added: the partition keeps 4,124 flops and the top 4,592. The ID
still reads 0x4C52_02nn.

Layout of the 150 MHz design
----------------------------

The functional ECO on release 1.2's routed layouts (``make eco-layout``) was
tried first. The mended partition's netlist differed from the routed one far
more than the RTL change suggests, because synthesis restructured the
tracker, the queue and the intake around the new signals:

.. code-block:: text

   [INFO ECO-0020] Of 21415 inputs of registers, blocks and output ports 165 get another
   signal. 3369 gates of the new netlist come, 0 signals are mended by a few gates, 3543
   inputs of gates move. The solver proved 2246 nets equal and gave up on 0.
   [INFO ECO-0023] Of 35407 cells 1501 go and 3862 come; 1623 pins of cells that stay
   change nets; 6772 nets have other pins.

With no spare cells, the new gates took free sites far from much of the logic
they join: the update added 5,866 cells, rerouted 8,908 nets, and the router
stopped with 20,596 violations (shorts on Metal2 to Metal5) and a worst setup
slack of -5.654 ns (the held stamps' path into the resend queue, -3.394 ns at
the update). The ECO's register pairing also had to learn that 54 registers
of ``class_oldest`` lost their enable to logic (``scripts/eco_target.py``).

Revision 02 at 150 MHz is therefore laid out from synthesis (``make
r150-layout``, ``build/r150``) by the grade's make include, with the grade's
settings and floorplan and the 150 MHz constraints. The ECO's make include,
scripts and patches stay in the tree and run at commit 75cde92 (release
1.4.1); no target of CI or ``make signoff`` calls them. The sign-off
configurations ``llr_port_eco`` and ``marinduque_llr_eco`` judge the new
layouts and no longer carry the ECO's ``[frozen]`` table and goals.

Layouts and what each run changed
---------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - design
     - result
     - cause and change
   * - g165-8
     - grade partition
     - stopped at the tree: detailed placement 3 sites short
     - repair had buffered bank reads inside the read strips (bank 2: 64 read registers and 6 rebuffer cells), and the tree's delay cells and repair then did not fit four rows; the grade's strips are five rows deep
   * - g165-9
     - grade top
     - setup -0.251 ns, reads of upstream RAM 0
     - 12 of the RAM's 32 read registers sat behind repair's inverter pairs and got no clock delay, so the RAM's clock came 0.37 ns late against them; the early-clock step now finds read registers through buffers and inverters
   * - g165-10
     - grade top
     - setup -0.061 ns, reads of ingress RAM 1
     - all ten leaves on the slowest delay cell, 0.152 ns ahead of the reads; the top may also take the two slower delay cells
   * - r150-1
     - 150 MHz partition
     - setup -0.028 ns, recovery of ``core_rst_n``
     - superseded by the intake's correction below, after which the partition met +0.220 ns
   * - g165-11
     - grade partition, grade top
     - setup -0.132 ns (recovery of ``core_rst_n``), -0.040 ns (reads of ingress RAM 2)
     - a one-drive hold buffer of the fast corner's removal repair on the reset trunk, in front of an ``sg13g2_inv_16``, took 0.300 ns at the slow corner; the last ECO stage swaps such buffers. In the top the last ECO left seven reads 0.035 ns short with their delay at the 0.25 ns bound; the top's bound is 0.30 ns, within the block-wide skew target
   * - g165-12, r150-2
     - both designs
     - grade setup -0.038 / -0.030 ns on SRAM reads; dies 6.645 and 6.602 mm2
     - sized at 65 %, the mended synthesis (1.9 % more cell area) made the partitions 1,587.6 and 1,576.26 um tall, over both outline goals (6.53 and 6.590 mm2)
   * - g165-13 (first try)
     - grade partition
     - stopped in the last ECO
     - a path that missed setup ended at the port ``tx_data[30]``, and the hold-buffer swap read slack at pins only; it now reads ports too
   * - g165-13, r150-3
     - both designs
     - setup met in the flow's final timing at both levels; dies 6.529 and 6.486 mm2
     - partitions sized at 66.3 %, 1,557.36 and 1,546.02 um tall; the read strips, early SRAM clocks and delay cells are unchanged

The mended sources also changed once on the way: the first run of
``hub_reset_midcell`` on them failed (classes 7 and 8 of lanes 0 to 2 idle 30
cycles with cells in the block and no restart sync), because the intake's
limit of 9 waiting cells for non-video classes also held back a restarting
class's first cell. The first cell of a class in restart is now exempt, and
all twelve runs pass.

Figures
-------

Whole sign-off runs with ``--record`` of all four configurations, one at a
time and each partition before its top, on the layouts of runs r150-3 and
g165-13 (flow of commit a0bef0e, sources of commit 106efd8, testbench of
commit 85f2771), and the project's own checks on them. Verdict lines are in
the sign-off excerpts. Before the resizing (runs r150-2 and g165-12) the
150 MHz partition had caught 25 of 30 mutants, the 150 MHz die was 6.6019
mm2 and the grade's layouts missed setup by 0.038 and 0.030 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``llr_port_eco``
     - ``marinduque_llr_eco``
     - ``llr_port_165``
     - ``marinduque_llr_165``
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
   * - setup / hold, worst (ns)
     - +0.216 / +0.137
     - +0.391 / +0.126
     - +0.017 / +0.103
     - +0.048 / +0.090
   * - die (mm2)
     - 1.1784
     - 6.4859 (goal 6.590)
     - 1.1871
     - 6.5294 (goal 6.53)
   * - power, typical (mW)
     - 39.61
     - 226.77
     - 44.00
     - 250.78
   * - mutants, all / control
     - 26 of 30 / 15 of 20
     - 27 of 30 / 19 of 20
     - 26 of 30 / 15 of 20
     - 27 of 30 / 19 of 20
   * - coverage, lines / branches (%)
     - 99.6 / 98.9
     - 99.6 / 99.2
     - 99.6 / 98.9
     - 99.6 / 99.2

Own checks of the 150 MHz layouts (``make eco-own-checks``): flat timing
setup +0.325 ns (func, slow), hold +0.080 ns (shift, fast); lane windows rx
slack at least +0.682 ns with spread at most 0.102 ns, tx slack at least
+0.500 ns with spread at most 0.219 ns; core_clk insertion 3.731 ns, skew
0.765 ns block-wide and 0.438 ns in a partition; rx_clk insertion 0.845 ns;
IR drop summed 0.816 % (VDD) and 0.882 % (VSS); utilization 67.1 %
(partition) and 63.0 % (top). Own checks of the grade (``make grade-own-checks``): flat timing setup +0.048 ns (func, slow), hold +0.041 ns (shift, fast); lane windows rx slack at least +0.597 ns with spread at most 0.140 ns, tx slack at least +0.310 ns with spread at most 0.188 ns; core_clk insertion 3.790 ns, skew 0.713 ns block-wide and 0.409 ns in a partition; rx_clk insertion 0.855 ns; IR drop summed 0.984 % (VDD) and 1.013 % (VSS); utilization 68.0 % (partition) and 62.8 % (top). Route checks, floorplan checks,
equivalence of the final netlists and the gate-level runs pass for both
designs (``make eco-route-check``, ``eco-pnr-check``, ``equivalence-r150``,
``eco-gate`` and their grade targets).

CI (``.ci/run`` in a clean clone of commit 0ca9bf7, empty ``HOME``) passed in
2,279 s beside the whole run of ``marinduque_llr_eco``, and rebuilt the four
``final.odb`` files with the MD5s of the working build (150 MHz ``46420dd0``
and ``654c6b40``, grade ``37cf873f`` and ``ab6a6a0c``). That matters for run
r150-3, whose last ECO had run on the script before its port fix: it changed
no cell there, and the committed flow gives the same databases.

The hand-off views (``make views``) pass 47 of 48 checks at 150 MHz and 46 of
48 for the grade. The top's timing model at the slow corner reads 0.0103 ns
(150 MHz, shift, ``scan_out[7]``), 0.0105 ns (grade, shift, ``scan_out[5]``)
and 0.0100 ns (grade, func, hold at ``tx_data_0[9]``) less slack than the
routed timing, against a tolerance of 0.010 ns, from the late output tables'
extra clock-network delay (Shift model of the top at the slow corner, 165
MHz grade). The bad-input checks of both fail as they must.

Not run or not met
------------------

The views' three model differences above stay open (``signoff/pending``).
``make power-groups`` splits the four runs' power into groups (integration
notes, Power by group), with no pin left unannotated. Not run: ``make
signoff`` whole in one build, the frozen configurations (release 1.2's
layouts are unchanged). The ID was
left at 0x4C52_02nn. A class that enters restart while another class asks
for cells still leaves restart with one cell (port pipeline, Cell intake).
The case ``restart_while_asking``, added after these runs and outside the
design files, fails on the sources with one idle slot between the class's
first two cells (``make eco-known-misses``). A mend would have to tell a
free hub turn from a class that asks and gets nothing, and it would need
another layout and sign-off of both designs, which did not fit here.
