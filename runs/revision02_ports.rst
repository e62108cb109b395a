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

The mended sources also changed once on the way: the first run of
``hub_reset_midcell`` on them failed (classes 7 and 8 of lanes 0 to 2 idle 30
cycles with cells in the block and no restart sync), because the intake's
limit of 9 waiting cells for non-video classes also held back a restarting
class's first cell. The first cell of a class in restart is now exempt, and
all twelve runs pass.

Figures
-------

Whole sign-off runs with ``--record`` of the 150 MHz configurations on the
layouts of run r150-2 (flow of commit 0c32c98, sources and testbench of
commit 106efd8), and the project's own checks on them; the grade's figures
are the layout flow's final timing (run g165-12). Verdict lines are in the
sign-off excerpts.

.. list-table::
   :header-rows: 1

   * - figure
     - ``llr_port_eco``
     - ``marinduque_llr_eco``
     - grade partition
     - grade top
   * - verdict
     - SIGNOFF FAIL, 27 passed, mutants 25 of 30
     - SIGNOFF FAIL, 28 passed, die goal and level
     - not run
     - not run
   * - setup / hold, worst (ns)
     - +0.229 / +0.103
     - +0.460 / +0.074
     - -0.038 / +0.252
     - -0.030 / +0.227
   * - die (mm2)
     - 1.2015
     - 6.6019 (goal 6.590)
     - 
     - 
   * - power, typical (mW)
     - 39.68
     - 227.34
     - 
     - 
   * - coverage, lines / branches (%)
     - 99.6 / 98.9
     - 99.6 / 99.2
     - 
     - 

Own checks of the 150 MHz layouts (``make eco-own-checks``, ``make
eco-gate``): flat timing setup +0.307 ns, hold +0.063 ns (shift, fast);
lane windows rx slack at least +0.741 ns with spread at most 0.288 ns, tx
slack at least +0.552 ns with spread at most 0.184 ns; core_clk insertion
3.604 ns, skew 0.628 ns block-wide and 0.388 ns in a partition; rx_clk
insertion 0.735 ns; IR drop summed 0.835 % (VDD) and 0.909 % (VSS);
utilization 66.0 % (partition) and 62.4 % (top); gate-level runs pass. A
second build of the 150 MHz layouts from the committed flow gave the same
``final.odb`` (partition ``bdffc2f3``, top ``526d7d5e``). CI (``.ci/run`` in
a clean clone of commit 106efd8, empty ``HOME``) passed in 1,631 s, beside
the top's sign-off run.

Not run or not met
------------------

The partition's mutant check (25 of 30, bar 26) and the die of the 150 MHz
layout (6.602 mm2 against 6.590 mm2) miss, so neither 150 MHz configuration
is signed off; a layout sized tighter than 65 % was not tried. The grade's
layouts miss setup on SRAM reads by 0.038 and 0.030 ns, where the delay cells
in front of the read registers' clock pins stand at the 0.20 ns slew bound;
the grade was not signed off, nor were its own checks and views run. Not
run: ``make signoff`` whole, the frozen configurations, ``make views``,
``make power-groups``. The ID was left at 0x4C52_02nn.
