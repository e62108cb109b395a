Partition placement
===================

Run ``place-09``: ``llr_port`` synthesized by ``make synth-port`` at
e2ec971 (the partition's RTL as at c2a291a, nine classes, 4,123 registers;
synthesized with the constraints of the working tree at the time, which
carried the limits below), flow at f11bc29 and constraints at eca1c88, with
``make pnr-llr_port pnr-abstract pnr-congestion-llr_port pnr-check
pnr-pictures``. The stages ran in order: floorplan, power grid, scan flop
swap, timing-driven global placement with the chains stitched after it,
``repair_design``, detailed placement, setup repair (``repair_timing -setup
-skip_pin_swap``) and detailed placement again. Timing is at the slow corner
with ideal clocks, the functional constraints (5 % derates, the setup
uncertainty of 0.2 ns, a slew limit of 1.0 ns, eight loads a net, 30 fF on the
outputs toward the top's band), scan flops and clock gates in place. Both
levels, with the abstract and the checks, took 36 s from an empty build folder
on four threads.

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
     - ``place-07``
     - ``place-09``
   * - placed cells, cell area
     - 32,116, 514,910 um2
     - 32,341, 519,325 um2
   * - utilization (cells and SRAMs over the core)
     - 57.5 %
     - 57.8 %
   * - worst setup slack, TNS
     - -0.001 ns, -0.001 ns
     - 0.368 ns, 0
   * - worst SRAM read path
     - 0.716 ns
     - 0.718 ns
   * - slew or load over its limit
     - not checked (no limit below Liberty's 2.5 ns)
     - none
   * - scan chains
     - 2,062 and 2,061 flops, two lockup latches
     - the same
   * - trial global route overflow
     - 911 gcell tracks
     - 669 gcell tracks (Metal2 489, Metal3 90, Metal4 63, Metal5 27)

The worst path of ``place-07`` (a ``nand4_1`` into 0.088 pF at a 1.58 ns
slew, from ``u_resend_queue.entry`` to ``u_scheduler.start_slot[3]``) is gone
with the 1.0 ns slew limit. The worst endpoint is now a recovery check of the
core reset, which enters with 4.5 ns of its 6.666 ns budget spent outside::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_resend_queue.entry[196]$_DFFE_PN0P_ (recovery check against rising-edge clock core_clk)
                                     5.887   data arrival time
                                     6.254   data required time

The worst core_clk register path follows at 0.653 ns, the lane outputs at
0.598 ns. Setup repair found seven endpoints under its margin after
``repair_design`` and resized 1,563 cells. The level meets the stage's aim of
-0.33 ns. The SRAM read paths (``placed_sram_reads.rpt``) all go from the
bank pin straight into a read register of the strip beside it.

The 300 north pins are still placed by the pin placer, in the order it
chooses. The hand-off file ``build/llr_port/pin_order.csv`` (written by
``flow/pin_order.py`` from the placed DEF) lists them edge by edge.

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
partition are estimates until the partition's tree is built. At the top two
outputs (``up_data[34]`` of ports 0 and 1) reach 1.01 ns of slew on the top's
wire before its first buffer, 10 ps over the limit. Of sign-off the early
checks ran on this placed DEF (``signoff run signoff/llr_port.toml --early``):
lock, sdc, constrained and exceptions passed (SIGNOFF PARTIAL, the best an
early run gives). The crossings check passed (6 of 6 items), run with a copy
of the sign-off configuration whose DEF is this placed one.
