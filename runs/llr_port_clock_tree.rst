Partition clock tree and global route
=====================================

Runs ``cts-02`` and ``groute-02``: ``llr_port`` of run ``place-09`` carried on
with ``make pnr-route-llr_port`` (flow at 2f59b7e), four threads, about 40 s
for both stages. Runs ``cts-01`` and ``groute-01`` before them (on
``place-08``) put the clock pins of banks 0 and 1 on one leaf, which then
drove nine loads; each SRAM now takes a leaf of its read registers that has
room left. Timing is at the slow corner with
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
     - 4,126, 787, 7 levels
   * - latency, skew at the registers, largest register clock slew
     - 1.204 to 1.275 ns, 70 ps, 113 ps
   * - leaf fanout (buffers by fanout)
     - 2 of 1, 1 of 3, 6 of 4, 46 of 5, 347 of 6, 255 of 7
   * - each bank's clock net
     - a leaf of its own with seven of its read registers and the bank, eight loads
   * - loads over eight on any net
     - none (``reports/cts_limits.rpt`` empty)

The read registers turned out to sit on the replay buffer's gated clock, so
joining each bank's clock pin to their leaf clocked the SRAMs only while that
gate was open: the routed netlist of ``droute-04`` failed equivalence at the
four clock pins. From ``cts-05`` each bank joins a leaf of its own core_clk
tree instead (``runs/llr_port_route.rst``).

The builder warns that the read and buffer clock gates (``u_replay.u_read_gate``,
``u_buffer_gate``) are reached 0.69 ns before the last register; the timer's
setup skew of the tree is 0.88 ns for that reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree and repair
     - after global route and repair
   * - worst setup slack, TNS (ns)
     - 0.368, 0
     - -0.365, -0.731
     - -0.399, -0.799
   * - worst register-to-register setup slack (ns)
     - 0.653
     - 0.148
     - 0.042
   * - worst hold slack (ns)
     - not timed
     - 0.051
     - 0.053
   * - instances
     - 32,345
     - 33,508
     - 34,162
   * - global route overflow (gcell tracks)
     - 669 (trial)
     - not routed
     - 1,027 (Metal2 655, Metal3 243, Metal4 55, Metal5 74)
   * - pins over the 1.0 ns slew limit
     - none
     - none
     - 60

Both failing endpoints are the lane reset synchronizer, a recovery check
against rx_clk under the 6.0 ns bound on the core reset. With the tree built,
the port's input budget counts from the mean arrival of core_clk (1.33 ns), and
the bound, which ignores clock latency, then holds the 4.5 ns budget plus that
arrival (after the tree)::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_rx.u_lane_reset.stage1$_DFF_PN0_ (recovery check against rising-edge clock rx_clk)
                                4.500    5.800 ^ input external delay
                                         6.153   data arrival time
                                         5.788   data required time

This is a conflict between two constraints of the partition, not a path that
repair can mend: the bound on the core reset into the lane domain should count
from the partition pin (or the budget should leave room for it). It is not
changed here. Every register-to-register path meets after global route, and
so does hold, with the 50 ps margin that repair aimed at (``cts-01``'s route
left -0.091 ns into ``u_replay.g_bank[0].u_sram.u_macro``, so SRAM inputs may
need a larger margin once parasitics are extracted).

Not run
-------

No detailed route, antenna repair, fill or GDS, no other corner, and none of
the sign-off on these stages. The 60 pins over the slew limit after global
route (up to 2.01 ns, on repair buffers' nets) were not repaired further. The top's clock tree and route were not started.
