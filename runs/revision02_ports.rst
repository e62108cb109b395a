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
cells misframed after a core reset between two beats (hub ingress). The
intake's rule was then mended once more (below): the partition has 4,133
flops and the top 4,628, against 4,124 and 4,592 before the mends, all in
the second want vector and its registers at the top. The ID still reads
0x4C52_02nn.

Cell intake after the mends
---------------------------

The mends of a class leaving restart with one cell and of video classes shut
out of the intake changed which classes of a port ask for cells, and that
rule alone then had three faults, which four cases of the testbench show
(verification notes, Cases at the block's ports). Each case fails on the
sources of commit 5c32985 and passes on those of commit f12dd93. The first
failing lines at seed 1 came from the simulator of the unit testbenches and
from Verilator as the sign-off bench builds it.

.. list-table::
   :header-rows: 1

   * - case (run)
     - cause
     - 5c32985, simulator
     - 5c32985, Verilator
   * - ``restart_hold_busy`` (``crc_expiry``)
     - cells held by classes in restart counted against the 9 places of the classes that are not video, so a running class held one cell at a time
     - cycle 9203: lane 2 class 1, starts at 8993 and 9013, 20 cycles apart
     - cycle 9702: lane 2 class 1, starts at 9462 and 9482
   * - ``restart_hold_video`` (``resets``)
     - the same, right after a core reset with class 0 video
     - cycle 17332: lane 0 class 1, starts at 17242 and 17262
     - cycle 17430: lane 0 class 1, starts at 17330 and 17350
   * - ``restart_first_cell`` (``lost_last``)
     - a class in restart filling its pool took the hub's turns ahead of another restarting class's first cell
     - cycle 27700: lane 3 class 8, restart sync 58 cycles after its first cell's second hub beat
     - cycle 27670: lane 3 class 8, 58 cycles
   * - ``restart_while_asking`` (``busy_class``)
     - a class in restart filled its pool only while no running class asked, and a running class with room always asks
     - cycle 16271: lane 0 class 8, cell 1 20 cycles after cell 0
     - cycle 16319: lane 0 class 8, cell 1 19 cycles after cell 0

Only the top knows which classes have cells queued, so the port now says
which of its requests are fills. ``cell_want`` carries the classes that are
not filling. ``cell_want_fill`` carries the classes in restart that hold a
cell, while fewer than 5 cells wait in the port. The top serves
``cell_want_fill`` only in a turn where no class of ``cell_want`` has a
queued cell, and cells held by classes in restart no longer count against
the 9 places (port pipeline, Cell intake and the replay buffer; interface,
Partition ports).

A first try kept the one want vector and let a filling class ask once a turn
of the hub had brought the port no cell. It passed the four cases in the
simulator, but the sign-off bench of the top (Verilator) failed its restart
check twice: ``crc_expiry`` at cycle 940 (lane 0 class 8 idle 30 cycles with
its first cell in the block) and ``budget_writes`` at cycle 23004 (lane 3
class 6). A probe of the first showed class 8's cell queued by cycle 902 and
the pick of cycle 909 going to class 3, which was filling and asked in that
turn because the pick of cycle 899 had found nothing. Class 8 was picked at
919, a turn late.

On the sources of f12dd93 the bench of both sign-off configurations passes
all runs at seed 1 (``signoff run --only lock,design,bench``: top 21 of 21,
partition 16 of 16), as do the unit testbenches (the top's with the new
``fill_last``) and the model's tests. In the simulator at seed 1, 11 of the
12 runs pass, and ``crc_expiry`` stops on its own check of the far end's cuts
(``lane 1: no receive cell was cut in place of its last byte``) before its
case starts. Over seeds 1 to 8 that check failed at seeds 1, 4, 5, 6 and 7
on these sources, and where it passed (2, 3, 8) ``restart_hold_busy`` ran
and passed. On the sources of 5c32985 it failed at seeds 4 and 6, and every
other seed failed ``restart_hold_busy``.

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
   * - r150-4 (first try)
     - 150 MHz partition, sources of f12dd93
     - stopped at the tree: bank 2's A_CLK 0.872 ns ahead of its reads (limit 0.10 to 0.25)
     - the tree's leaf choice hung the pin on ``clknet_leaf_1_core_clk``, which feeds the replay buffer's clock gates a level above the registers' leaves (0.671 ns against 1.41 ns at the reads); such a pin now moves to the nearest leaf that feeds no clock gate (commit a0556e6), and bank 2 came 0.191 ns ahead
   * - g165-14 (first try)
     - grade top
     - setup -0.094 ns, reads of upstream RAM 0
     - the RAM's leaf arrived at 3.358 ns and two groups of seven read registers at 2.96 ns, and no slower cell in place of their ``sg13g2_buf_2`` delay buffers kept the clock pins' slew within 0.20 ns; the read ECO now puts a delay cell in front of such a buffer (commit c3676a1): ``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_1``, setup +0.048 ns
   * - r150-4, g165-14
     - both designs
     - setup met at both levels; grade die 6.573 mm2
     - sized at 66.3 %, the synthesis with ``cell_want_fill`` made the grade's partition 1,568.7 um tall, over its outline goal of 6.53 mm2; the 150 MHz partition's whole sign-off passed (28) and was superseded
   * - r150-5, g165-15
     - both designs
     - setup met at both levels; dies 6.500 and 6.529 mm2
     - partitions sized at 66.7 % (commit efbb6f7), 1,549.80 and 1,557.36 um tall; the read ECO changed no cell

The mended sources also changed once on the way: the first run of
``hub_reset_midcell`` on them failed (classes 7 and 8 of lanes 0 to 2 idle 30
cycles with cells in the block and no restart sync), because the intake's
limit of 9 waiting cells for non-video classes also held back a restarting
class's first cell. The first cell of a class in restart was then exempted,
and all twelve runs passed. With the intake of commit f12dd93 every request of
a class in restart is exempt from that limit, and its fills are bounded by 5
waiting cells instead.

Figures
-------

Whole sign-off runs with ``--record`` of all four configurations, one at a
time and each partition before its top, on the layouts of runs r150-5 and
g165-15 (commit efbb6f7), and the project's own checks on them. Verdict
lines are in the sign-off excerpts. The layouts before the intake's mend
(runs r150-3 and g165-13) had passed all four as well. Their figures stand
in this record at commit 1d99ac0.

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
     - +0.309 / +0.079
     - +0.381 / +0.097
     - +0.047 / +0.112
     - +0.094 / +0.092
   * - die (mm2)
     - 1.1813
     - 6.5004 (goal 6.590)
     - 1.1871
     - 6.5294 (goal 6.53)
   * - power, typical (mW)
     - 40.48
     - 230.50
     - 44.01
     - 252.00
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 27 of 30 / 19 of 20
     - 26 of 30 / 16 of 20
     - 27 of 30 / 19 of 20
   * - coverage, lines / branches (%)
     - 99.8 / 99.2
     - 99.7 / 99.4
     - 99.8 / 99.2
     - 99.7 / 99.4

Own checks of both designs (``make eco-own-checks``, ``make
grade-own-checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - 150 MHz
     - grade
   * - flat timing, setup (func, slow) / hold (fast) (ns)
     - +0.353 / +0.079
     - +0.058 / +0.040
   * - lane windows, least rx / tx slack (ns)
     - +0.748 / +0.633
     - +0.740 / +0.381
   * - lane windows, largest rx / tx spread (ns)
     - 0.220 / 0.218
     - 0.281 / 0.204
   * - core_clk insertion, skew block-wide / in a partition (ns)
     - 4.032, 0.732 / 0.411
     - 3.722, 0.734 / 0.405
   * - rx_clk insertion (ns)
     - 0.805
     - 0.653
   * - IR drop summed, VDD / VSS (%)
     - 0.812 / 0.889
     - 0.954 / 0.976
   * - utilization, partition / top (%)
     - 67.2 / 63.1
     - 67.4 / 63.2

Route checks, floorplan checks, equivalence of the final
netlists and the gate-level runs pass for both designs (``make
eco-route-check``, ``eco-pnr-check``, ``equivalence-r150``, ``eco-gate`` and
their grade targets).

The hand-off views (``make views``) pass 79 of 79 checks at 150 MHz and 78
of 79 for the grade. The grade top's timing model at the slow corner
(functional mode) reads 0.0102 ns more hold slack than the routed timing at
``tx_data_1[12]`` (1.6189 against 1.6087 ns), against a tolerance of 0.010 ns.
The cause at this port was not traced. The bad-input checks of both fail as
they must.

Not run or not met
------------------

The grade's model difference above stays open (``signoff/pending``). ``make
power-groups`` splits the four runs' power into groups (integration notes,
Power by group). Not run: ``make signoff`` whole in one build, the frozen
configurations (release 1.2's layouts are unchanged). The ID was left at
0x4C52_02nn. The top's mutant 95 of the control draw survives, equivalent
within the far-end rule by reasoning, not by proof (verification notes,
Revision 02 mutant survivors). The case ``ack_after_nack``, which catches a
stronger hand-made change of the same term, was added after these runs
(commit 6c26b35), and the whole runs were not repeated with it. CI of a
clean clone of that commit with an empty ``HOME`` passed in 1,061 s and
rebuilt the four layouts of revision 02 with the working build's MD5s
(150 MHz ``f7831aa2`` and ``6e3f0193``, grade ``78e50f8e`` and
``8501869c``). Its runs of the tops' bench, coverage and mutants with the
case passed (27 of 30 and 19 of 20 for each top).
