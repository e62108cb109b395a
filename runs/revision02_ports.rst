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
intake's rule was then mended twice more (below): the partition has 4,133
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

Video places beside classes in restart
--------------------------------------

With the intake of commit f12dd93 the cells of classes in restart did not
count against the 9 places of the classes that are not video. Restart sync
cells, one per class and held until the echo, and the pools of the running
classes could then fill all 14 places, and a waiting video cell saw restart
syncs and other classes' cells take its video slots. The new case
``restart_video_places`` (verification notes, Cases at the block's ports)
holds six classes in restart and two running classes' pools beside one
video class with a video map.

.. list-table::
   :header-rows: 1

   * - sources
     - ``outage`` + ``restart_video_places``, simulator, seeds 1 to 8
     - first failing line at seed 1
   * - ad8c75f
     - fails at every seed, the class-0 cells start 20 cycles apart
     - cycle 11793: lane 2, a resend of class 1 in a video slot while a class-0 cell had been in the block 45 cycles
   * - 15b737c
     - passes at every seed, the class-0 cells start every 10 cycles
     - none

The 9 now counts every cell of a class that is not video, in restart or
not, and no video cell, so the video classes keep 5 of the 14 places. For a
first cell in restart a filling class counts one cell, so that no restart
sync waits behind filled cells. A running class that is not video still
takes a cell while such classes hold fewer than 3, so that it keeps its rate
beside the cells of classes in restart. Trials of that floor on every run at
seed 1 passed with 0, 3 and 4. ``restart_hold_video`` at seeds 2 to 8 then
failed with 0 at seed 6 (lane 0 class 1, starts at 17510 and 17528) and
passed at every seed with 3. The rule's first form took the filled cells
from the whole count. The direct count of the second form (commit 15b737c)
gave the partition 32,210 cells at 165 MHz, against 32,649 with the
subtraction and 31,584 before the mend. The places that a filling class's
cells can still take from the video classes are in the port pipeline's
Known limits.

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
   * - r150-6 (first try)
     - 150 MHz partition, mended places (commit 53fcf56)
     - stopped at the tree: bank 3's A_CLK 1.078 ns ahead of its reads (limit 0.10 to 0.25)
     - the pin hung on ``clknet_leaf_0_core_clk``, the tree's first net, which drives the next level's buffers and the receive clock mux; an SRAM clock pin now moves off any net that feeds more than clock pins of registers and SRAMs (commit 9aae16a), and the four banks came 0.155 to 0.184 ns ahead
   * - g165-16 (first try)
     - grade partition, mended places (commit 53fcf56)
     - stopped by hand after the floorplan: 1,583.82 um tall at 66.7 %
     - the first form of the rule gave 32,649 cells (673,580 um2) against 31,584 before the mend; the direct count (commit 15b737c) gave 32,210 and 1,572.48 um in a floorplan trial, still four rows over the 1,557.36 um of the grade's outline goal, so the partitions are sized at 67.5 % (commit 9aae16a), 1,549.80 and 1,557.36 um tall as before
   * - r150-6, g165-16
     - both designs (commit 9aae16a)
     - setup met at both levels; grade top +0.004 ns in the flow's final timing
     - the grade top's worst paths were 7 reads of ingress RAM 3 at +0.003 ns, which the read ECO left alone because only reads that missed took a front cell; such a read now takes one too (commit d706f65); these partitions are the ones signed off below
   * - g165-16, second top
     - grade top (commit d706f65)
     - setup +0.043 ns in the flow's final timing and +0.053 ns in sign-off (SIGNOFF PASS, 30 passed), but a block-wide core_clk skew of 0.837 ns at the slow corner in the own checks, over 0.8
     - ``sg13g2_buf_1`` in front of that RAM's delay buffer (its reads to +0.087 ns) and of one for upstream RAM 0 (+0.017 to +0.094 ns), beside the four front cells of reads that missed. The latest sinks were read registers of ingress RAM 0 at 3.813 ns, against the earliest partition registers at 2.976 ns
   * - g165-16, third top
     - grade top (commit 7ef039d, the front cells of d706f65 reverted)
     - the same skew of 0.837 ns (SIGNOFF PASS, 30 passed, setup +0.0039 ns)
     - the front cells were not the cause: the nearest leaves put the ingress RAMs' clocks 0.12 ns after the mean of the top's registers (3.41 against 3.29 ns), and their reads, up to 0.30 ns behind them, came last
   * - r150-7, g165-17
     - both tops (commit d8b7d31)
     - setup met; skew 0.787 ns (150 MHz, 0.714 before) and 0.728 ns (grade) in own clock figures on sign-off's timing alone; grade top +0.00003 ns there
     - each SRAM clock pin of the tops moves to the register leaf within 200 um that the clock reaches first (ingress and upstream RAMs' drivers at 2.96 to 3.04 ns), and the reads follow it; the partitions are unchanged
   * - g165-17
     - grade top (commit 6dde577, the front cells of d706f65 again)
     - setup +0.051 ns and hold +0.103 ns in sign-off's timing alone, skew 0.728 ns; the layouts signed off below
     - the front cells in front of ingress RAM 3's and upstream RAM 0's delay buffers, as in the second top; the 150 MHz top keeps its database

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
time and each partition before its top, on the partitions of runs r150-6
and g165-16 and the tops of runs r150-7 and g165-17 (commit 6dde577), and
the project's own checks on them. The tops' runs include
``restart_first_counted``, which came after the partitions' runs. Verdict
lines are in the sign-off excerpts. The layouts of runs r150-5 and g165-15
(commit efbb6f7) had passed all four as well. Their figures stand in this
record at commit ad8c75f.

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
     - +0.167 / +0.101
     - +0.589 / +0.090
     - +0.077 / +0.102
     - +0.051 / +0.103
   * - die (mm2)
     - 1.1813
     - 6.5004 (goal 6.590)
     - 1.1871
     - 6.5294 (goal 6.53)
   * - power, typical (mW)
     - 40.28
     - 230.17
     - 43.58
     - 250.08
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 16 of 20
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
   * - flat timing, setup (func, slow) / hold (ns)
     - +0.434 / +0.089
     - +0.051 / +0.065
   * - lane windows, least rx / tx slack (ns)
     - +0.813 / +0.658
     - +0.872 / +0.468
   * - lane windows, largest rx / tx spread (ns)
     - 0.101 / 0.127
     - 0.052 / 0.173
   * - core_clk insertion, skew block-wide / in a partition (ns)
     - 3.728, 0.787 / 0.416
     - 3.880, 0.728 / 0.449
   * - rx_clk insertion (ns)
     - 0.828
     - 0.676
   * - IR drop summed, VDD / VSS (%)
     - 0.872 / 0.906
     - 0.999 / 0.965
   * - utilization, partition / top (%)
     - 69.0 / 63.2
     - 68.1 / 63.6

In the grade's own checks of the second and third tops (commits d706f65
and 7ef039d) the block-wide skew was 0.837 ns and the clock figures failed,
which the layouts above mend.

The hand-off views (``make views``) of these layouts pass 79 of 79 checks
for both designs, and the bad-input checks fail as they must. The 150 MHz
views of the top of run r150-6 had failed one, the shift model at the slow
corner reading 0.0108 ns less setup slack than the routed timing at
``scan_out[1]`` (Shift model of the top at the slow corner, 165 MHz grade).

Not run or not met
------------------

Route checks, floorplan checks, equivalence of the final netlists and the
gate-level runs of these layouts (``make eco-route-check``,
``eco-pnr-check``, ``equivalence-r150``, ``eco-gate`` and their grade
targets) were not run on the working build. CI of a clean clone of commit
fa765be with an empty ``HOME`` ran them and passed in 889 s, with the
tops' bench, coverage and mutants (27 of 30 and 19 of 20 for each top), and
rebuilt the four layouts with the working build's MD5s (150 MHz
``70198668`` and ``0be2498a``, grade ``ffab9b11`` and ``504f388a``).
``make power-groups`` splits the four runs' power into groups (integration
notes, Power by group). Not run: ``make signoff`` whole in one build, the
frozen configurations (release 1.2's layouts are unchanged). The ID was
left at 0x4C52_02nn. The tops' mutant 95 of the control draw survives,
equivalent within the far-end rule by reasoning, not by proof
(verification notes, Revision 02 mutant survivors). The grade top's setup
is +0.051 ns and its flat setup +0.051 ns, and the 150 MHz block-wide skew
0.787 of 0.8 ns. The places that a filling class's cells can take from the
video classes are not mended (port pipeline, Known limits).
