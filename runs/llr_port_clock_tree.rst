Partition clock tree and global route
=====================================

Runs ``cts-01`` and ``groute-01``: ``llr_port`` of run ``place-08`` (netlist
of c2a291a) carried on with ``make pnr-route-llr_port`` (flow at 90a493f),
four threads, 38 s for both stages. Timing is at the slow corner with
propagated clocks and the functional constraints read again after the tree
with ``::clock_tree_built`` set, so that the port budgets count from the
mean clock arrival. These stages are not part of CI.

Clock tree
----------

The tree is built with leaves of at most seven registers and a skew bound of
0.6 ns (the plan's figure inside a partition). Each replay bank's clock pin is
taken off the clock net before the tree is built and joined afterwards to the
leaf that clocks its read registers, so that the leaf carries at most eight
loads:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core_clk sinks, tree buffers, depth
     - 4,126, 801, 7 levels
   * - latency, skew at the registers, largest register clock slew
     - 1.203 to 1.267 ns, 65 ps, 113 ps
   * - leaf fanout (buffers by fanout)
     - 4 of 1, 2 of 3, 8 of 4, 38 of 5, 355 of 6, 252 of 7
   * - banks 0 and 1, 2, 3: leaf, its loads
     - one shared leaf with 6 read registers and both banks; own leaves with 7 read registers and the bank
   * - loads over eight on any net
     - none (``reports/cts_limits.rpt`` empty)

The builder warns that the read and buffer clock gates (``u_replay.u_read_gate``,
``u_buffer_gate``) are reached 0.71 ns before the last register; the timer's
setup skew of the tree is 0.91 ns for that reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree and repair
     - after global route and repair
   * - worst setup slack, TNS (ns)
     - 0.348, 0
     - -0.262, -0.522
     - -0.338, -0.674
   * - worst register-to-register setup slack (ns)
     - 0.679
     - 0.077
     - 0.015
   * - worst hold slack (ns)
     - not timed
     - 0.051
     - -0.091
   * - instances
     - 32,461
     - 33,948
     - 34,556
   * - global route overflow (gcell tracks)
     - 830 (trial)
     - not routed
     - 884 (Metal2 661, Metal3 111, Metal4 64, Metal5 48)
   * - pins over the 1.0 ns slew limit
     - none
     - none
     - 30

Both failing endpoints are the lane reset synchronizer, a recovery check
against rx_clk under the 6.0 ns bound on the core reset. With the tree built,
the port's input budget counts from the mean arrival of core_clk (1.33 ns), and
the bound, which ignores clock latency, then holds the 4.5 ns budget plus that
arrival::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_rx.u_lane_reset.stage2$_DFF_PN0_ (recovery check against rising-edge clock rx_clk)
                                4.500    5.830 ^ input external delay
                                         6.044   data arrival time
                                         5.781   data required time

This is a conflict between two constraints of the partition, not a path that
repair can mend: the bound on the core reset into the lane domain should count
from the partition pin (or the budget should leave room for it). It is not
changed here. Every register-to-register path meets after global route. The
hold miss (-0.091 ns) is into ``u_replay.g_bank[0].u_sram.u_macro``; repair
used a 50 ps hold margin, and SRAM inputs need more.

Not run
-------

No detailed route, antenna repair, fill or GDS, no other corner, and none of
the sign-off on these stages. The 30 pins over the slew limit after global
route (up to 1.39 ns, on nets of ``u_intake`` and the repair buffers) were not
repaired further. The top's clock tree and route were not started.
