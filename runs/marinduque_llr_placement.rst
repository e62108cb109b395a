Top placement
=============

Run ``place-07``: ``marinduque_llr`` from the synthesized netlist of RTL
4fd50a1 (``synth-06``: nine classes, 19,773 cells, 4,541 registers,
``llr_port`` a black box; the top's RTL has not changed since), with the four
partitions as the abstract of the same run (``runs/llr_port_placement.rst``),
flow at c35e25e, with ``make pnr-marinduque_llr pnr-congestion-marinduque_llr
pnr-check pnr-pictures``. Stages and
timing conditions are those of the partition: slow corner, ideal clocks,
functional constraints, scan flops in place, the partitions timed by their
slow-corner view.

Outline
-------

The width is fixed by the partitions and the hub column, the height by the
partitions and the band:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - partitions
     - 4 x 762.24 x 1655.64 um, on the south edge, 3.78 um above it
   * - channels between ports 0-1 and 2-3
     - 40.32 um, closed to cells
   * - hub column, SRAM width and two 43 um lanes
     - 789.12 um
   * - width, 4 x 762.24 + 2 x 40.32 + 789.12
     - 3918.72 um
   * - band for 78.1 % of the top's registers, 424,299 um2 of cells x 0.781 x 1.175 / 0.62 / 3918.72
     - 160.3 um
   * - band within 7 mm2, (7.0 mm2 / 3918.72 - 3.78 - 1655.64) in whole rows
     - 124.74 um
   * - outline
     - 3918.72 x 1784.16 um, 6.992 mm2, 2.20:1
   * - utilization as synthesized / once grown by 17.5 % (cells and SRAMs over the die less the partitions)
     - 51.5 % / 55.4 %

The band takes the units that talk to the partitions (queue manager, cell
distribution, counters, register file, AXI4-Lite slave and bridge, upstream
arbiter, clock and reset). Their share would need 160 um, so the 7 mm2 limit
binds. The six two-port SRAMs stand as three facing pairs from the band down
to 557.6 um (ingress banks 0-1 and 2-3, then the upstream banks), each with
its 32 read registers in a strip beside its pins. The ground under the stack
takes cells only in a 200 um strip along the south edge, for the hub pin
registers and the upstream read-out. The lane pins stand under their
partition's pins in the same order, the hub buses on the south edge of the
hub column (``hub_in_*`` west of ``up_out_*``), and the 137 other pins on the
west edge of the band. The grid has Metal1 rails with TopMetal1 and TopMetal2
straps, Metal5 straps over the SRAMs, and TopVia2 from the TopMetal2 straps
onto the partitions' TopMetal1 pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area
     - 30,289, 556,691 um2 (31 % over the synthesized area with scan flops)
   * - utilization (cells and SRAMs over the die less the partitions)
     - 58.4 %
   * - worst setup slack, TNS
     - -0.613 ns, -2.284 ns
   * - worst SRAM read path
     - 0.289 ns
   * - scan chains
     - 2 of 2,271 and 2,270 flops, two lockup latches
   * - trial global route overflow
     - 127,248 gcell tracks, 17 % of the die over capacity, up to 519 %

The top misses the stage's aim of -0.33 ns. Twelve endpoints fail:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ns)
     - path
   * - ``u_counters.half_data[1][*]`` (7 bits)
     - -0.613 to -0.006
     - ``u_regfile.counter_index`` through the counter select of the east half;
       a ``nand4_1`` drives 0.134 pF with a 2.38 ns slew into the register
   * - ``u_hub_ingress.hub_in_port_ready[2]``, ``[3]``
     - -0.358, -0.077
     - from ``u_hub_ingress.ready_seen_q``: credit arithmetic as a ripple of
       ``a221oi`` and ``nand2`` stages, logic depth rather than wire
   * - ``u_port_3/core_rst_n``
     - -0.238
     - the synchronized core reset (``u_clock_reset.u_core_reset_sync.stage2``)
       across the band to port 3, against the setup that the partition view gives the pin
   * - ``u_hub_ingress.credits[2][5]``
     - -0.155
     - as the port ready
   * - ``u_queue_manager.g_port[1].next[23][1]``
     - -0.002
     - queue link update

Apart from the credit arithmetic, these are long wires across the 3.9 mm
band, driven by small cells at slews that Liberty allows, so
``repair_design`` leaves them to timing repair, which this stage does not
run. A ``set_max_transition`` in the
functional constraints would let this stage repair them. The SRAM read paths
meet (0.289 ns).

The top's worst slack at placement does not hold still. On the same netlist
and floorplan, small changes moved it widely: the partition's scan order
(which changes its abstract) took it from 0.471 to -2.589 ns, and placement
density 0.68, 0.70 and 0.72 with and without ``repair_design -buffer_gain 4``
gave -3.72 to -0.04 ns. The figures here are those of the flow as committed,
not the best of those draws.

The trial route (``build/marinduque_llr/congestion.log``) overflows on every
layer: Metal2 34,234, Metal3 31,318, TopMetal1 25,445 (130 % used), Metal4
22,743 and Metal5 13,508. Nets crossing each SRAM of the stack now number 783,
774, 875, 1,000, 1,121 and 1,028 from the bottom up, against about 800
usable north-south tracks, so the upper four are over them. The 7 mm2 limit
cut the band from the 160 um that its logic needs to 124.74 um, and the
logic it cannot hold settles in the pair channels and the hub strip, from
where it reaches the band across the stack. The trials that led to this
floorplan are in ``runs/placement_trials.rst``. The top will not route clean
as it stands: it needs either more band within the outline (narrower channels
between partitions, which are closed to cells and 0.145 mm2 together) or
less logic in the band.

The picture (``marinduque_llr_placed.png``) shows the four partitions as
blue blocks on the south edge, the SRAM stack in the hub column with logic
filling the three pair channels, the band filled across the whole width, the
hub strip at the bottom of the hub column densely filled, and the closed
ground under the stack, the side lanes and the channels between partitions
hatched and empty.

The floorplan check passed on the placed DEF (``make pnr-check-marinduque_llr``):
utilization, outline within 7 mm2, keep-outs and blockages, partitions R0 on
the south edge with 40.32 um channels, SRAM orientation and column, lane pins
within 0.5 um of their partition pins, hub pins and their order, west pins in
the band, read registers, routing layers, scan enable, both chains whole.

Not run
-------

No clock tree, no routing, no hold analysis and no other corner. Paths into
and out of the partitions use its placed, ideal-clock views. Of sign-off only
the crossings check ran on this placed DEF: it passed, 5 of 5 items. The
early checks run in CI. The top's utilization stays
below the 62 % target, and its cells grew 31 % in placement against the
17.5 % allowed for, mostly buffers on wires across the 3.9 mm band.
