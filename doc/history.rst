Marinduque-LLR release history
==============================

Every release of Marinduque-LLR is one commit, signed off by its release run.
A release run is ``make signoff`` in a clean clone, which rebuilds every level
from the checkout to GDS, runs the whole sign-off of each sign-off
configuration one at a time and then the project's own checks. Since release
1.1 the locked limits stand beside it. Releases 1.0 to 1.2 hold the 150 MHz
design of the frozen RTL (revision 01). Release 1.3 hands the chip revision
02 as a functional ECO on release 1.2's routed layouts, and release 1.4 adds
the 165 MHz grade of revision 02 beside it.

Each figure below is the one that the README gave at its release, with the
run that made it. The verdict lines of each release run are in the sign-off
excerpts as committed with the release, and the run table holds a row for
each level of each release run.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - content
     - release run
     - sign-off in the release run
   * - 1.0
     - 8ba8d16
     - both levels of the 150 MHz design routed to GDS at 62 % utilization
     - clean clone of 87361bc
     - ``llr_port`` SIGNOFF PASS, ``marinduque_llr`` SIGNOFF OPEN (slew)
   * - 1.1
     - 77f4ed8
     - slew closed at the top, every shape within the outline
     - clean clone of 9e27f65
     - SIGNOFF PASS at both levels, ``--release`` PASS at both
   * - 1.2
     - 58e35b9
     - the hand-off views alone (shift timing models, constraints per mode and corner)
     - clean clone of 58e35b9
     - SIGNOFF PASS at both levels with ``lock`` and ``record`` passing, ``--release`` PASS at both
   * - 1.3
     - b864ecf
     - revision 02 as a functional ECO on release 1.2's routed layouts
     - clean clone of b864ecf
     - SIGNOFF PASS at all four configurations, ``--release`` PASS at both ECO configurations
   * - 1.4
     - 08891d4
     - the 165 MHz grade beside release 1.3
     - clean clone of 08891d4
     - SIGNOFF PASS at five configurations, ``marinduque_llr_165`` SIGNOFF FAIL on ``record`` alone

.. list-table::
   :header-rows: 1

   * - release
     - ``final.odb`` MD5s rebuilt by the release run
     - CI of a clean clone (``.ci/run``)
   * - 1.0
     - partition ``4b405885``, top ``1687d04f``
     - passed in 27 minutes 13 seconds at commit 2ff6db6
   * - 1.1
     - partition ``f27a6655``, top ``d0797dd2``
     - passed in 14 minutes 46 seconds at commit e4a535b
   * - 1.2
     - partition ``f27a6655``, top ``d0797dd2`` (release 1.1's)
     - passed in 12 minutes 52 seconds at commit 58e35b9
   * - 1.3
     - release 1.2 ``f27a6655``, ``d0797dd2``, ECO ``c4a587a9``, ``678314fd``
     - passed in 20 minutes 45 seconds at commit df082a7
   * - 1.4
     - release 1.2 ``f27a6655``, ``d0797dd2``, ECO ``c4a587a9``, ``678314fd``, grade ``71ae2021``, ``0bdfa269``
     - passed in 52 minutes 52 seconds at commit e85d210, at the lowest priority beside the release run

Every CI run above was made with an empty ``HOME``. Those of releases 1.0 to
1.3 rebuilt every database of the release run with the MD5s given, and that
of release 1.4 rebuilt the grade's databases with the release MD5s.

Release 1.0
-----------

Release 1.0 is commit 8ba8d16. Both levels of the 150 MHz design are routed
to GDS at 62 % utilization on a die of 3,837.60 by 1,697.22 um (6.513 mm2).
The RTL is frozen at commit 78f76a9 (RTL freeze run record). The release
was not signed off, because the top's slew limit stayed open.

The release run was ``make signoff`` and then ``make views`` in a clean clone
of commit 87361bc (49 and 7 minutes). Its layouts are those of run
``droute-09`` with the finish step's TopMetal2 widths of commit acf3f82. It
gave the verdicts below, and every project check passed but the floorplan
check, whose test still held the partitions within 10 um of the south edge.
They stand at 11.34 um, above the lane row and two gap rows. Commit 8ba8d16
holds them to the level's setting instead, and that check passes on the
release run's databases. Nothing else differs between the two commits but
documents. The verdict lines are in the sign-off excerpts as of commit
5b6aafb.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
   * - ``llr_port``
     - SIGNOFF PASS, 28 checks
   * - ``marinduque_llr``
     - SIGNOFF OPEN, 29 checks passed, ``electrical`` open (16 pins over 1 ns at the slow corner, the worst at 1.362 ns, listed in ``signoff/pending``)

The figures are those of the release run, and the run column names the step
of that run or another run.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - sign-off, ``signoff run signoff/LEVEL.toml``
     - SIGNOFF PASS at every level
     - partition PASS, top OPEN, every check passing but ``electrical`` (slew)
     - release
   * - core clock, worst setup slack, every mode and corner
     - 6.666 ns met
     - partition +0.298 ns, top +0.049 ns (slow corner, functional), TNS 0
     - release
   * - worst hold slack, every mode and corner
     - met
     - partition +0.035 ns, top +0.048 ns (fast corner)
     - release
   * - slew, capacitance and fanout limits
     - met
     - partition met, top 16 pins over the 1 ns slew limit, worst 1.362 ns (open)
     - release
   * - flat timing of both levels, every mode and corner
     - met
     - setup +0.074 ns (functional, slow), hold +0.035 ns (fast), every axil_clk to core_clk path passes (setup +1.333 ns, hold +0.139 ns at worst)
     - ``make flat-timing``, release
   * - router DRC, antenna, kit DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass at both levels
     - release
   * - global route overflow
     - none
     - partition 0, top 374 gcell tracks at the hub column's west edge in the band, where about 550 nets cross 594 tracks, detailed routing ends with no violation (open)
     - ``droute-09``
   * - static IR drop per rail, both levels added
     - at most 3 % (1.5 % a level)
     - partition 0.074 % and 0.118 %, top 0.770 % and 0.669 %, summed 0.843 % (VDD) and 0.787 % (VSS)
     - sign-off, ``make ir-sum``
   * - core_clk insertion, skew
     - 5.1 ns, 0.6 ns a partition, 0.8 ns block-wide
     - 3.546 ns, 0.137 ns, 0.392 ns at the slow corner (0.161 ns fast)
     - ``make clock-figures``
   * - rx_clk insertion from the partition pin
     - at most 0.9 ns
     - 0.631 ns at most
     - ``make clock-figures``
   * - lane windows, all four lanes, both corners
     - receive -1.4/+1.0 ns, transmit -1.8/+1.4 ns, spreads 0.3 and 0.5 ns
     - receive slack +0.648 ns, spread 0.216 ns, transmit slack +0.170 ns, spread 0.234 ns at worst
     - ``make lane-windows``
   * - utilization, channels
     - 62 %, at most 40 um
     - partition 63.3 %, top 62.5 % (over the die less the partitions), 4.8 um
     - ``make area-figures``
   * - outline, die area goal
     - about 2.2:1, 6.590 mm2 at 62 %
     - 3,837.60 x 1,697.22 um, 2.26:1, 6.513 mm2
     - sign-off goals
   * - cells, four partitions and the top
     - about 131,000
     - 133,385 synthesized (4 x 28,363 + 19,933)
     - sign-off size figures
   * - lane rate, ``FIGURE lane_cycles_per_cell``
     - exactly 10
     - 10
     - top sign-off, bench
   * - retransmit latency
     - at most 20 core cycles
     - 14 over the bench runs, 14.98 under delay injection
     - top sign-off goals, ``make cdc`` at c8a169a
   * - testbench, mutants, coverage
     - every run, 26 of 30 and 14 of 20, 90 %
     - every item, 27 of 30 and 17 of 20 (partition 26 and 16), lines 99.6 %, branches 99.2 %
     - top sign-off
   * - power, test=workload, typical corner
     - reported
     - 227.9 mW (each partition 39.7 mW)
     - top sign-off
   * - scan chains, shift simulation of the final netlists
     - every chain
     - 10 chains shift clean at the top, 2 in the partition
     - ``make scan-shift``
   * - four-state reset check
     - no unknown control output
     - pass at both levels
     - ``make reset-check``
   * - hand-off views read back
     - every view
     - GDS, LEF, Liberty (slow, typ, fast), netlists, SPEF, stand-alone SDC and pin table of both levels, 45 read-back checks pass, model against routed timing within 0.0084 ns
     - ``make views``

Open at release 1.0:

- Slew at the top, with 16 pins over the 1 ns limit at the slow corner in
  sign-off (worst 1.362 ns). The routed slew survey read slews 10 to 20 %
  below sign-off's extraction. A survey at 75 % crowded the band with
  repeaters and left 613 router violations, and making weak drivers stronger
  left more pins over than it mended (Outline at 62 % utilization).
- Global routing of the top ended with 374 gcell tracks of overflow at the
  hub column's west edge in the band, which detailed routing closed.
- Hold margins where sign-off reads the SRAM pins, +0.035 ns in the
  partition and +0.048 ns at the top at the fast corner. The flow kept
  0.10 ns on its own extraction, and 0.15 ns put delay cells on the SRAM
  inputs that broke slews and setup.
- The top's grid shapes reached 0.63 um beyond the outline at the south and
  north edges.

CI of a clean clone of commit 2ff6db6 passed in 27 minutes 13 seconds and
rebuilt the release run's databases (``4b405885``, ``1687d04f``).

Release 1.1
-----------

Release 1.1 is commit 77f4ed8. Both levels are routed to GDS at 62 %
utilization on an outline of 3,838.56 by 1,704.78 um, and both pass their
whole sign-off and the release bars on the same databases. The slew limit of
the top is met, every shape of both levels lies within its outline, and the
top's global route overflow fell from 374 to 65 gcell tracks. The layout flow
extracts each corner as sign-off does (Slew limit and corner extraction).

The release run was ``make signoff`` in a clean clone of commit 9e27f65 with
the locked limits beside it, and ``lock`` passed at both levels. It rebuilt
both levels (partition ``final.odb`` MD5 ``f27a6655``, top ``d0797dd2``). The
partition's run passed. The top's run was stopped at its start and run with
``--record`` on the same databases instead, because ``runs/signoff.csv``
still held release 1.0's figures, which the ``record`` check compares within
2 %. That run passed every other check and wrote the figures that commit
77f4ed8 records, so 77f4ed8 differs from 9e27f65 only in that file. The
remaining steps of ``make signoff`` then passed in the same clone, and ``make
views`` built and read back the hand-off views. The verdict lines are in the
sign-off excerpts as of commit 2698c32.

.. list-table::
   :header-rows: 1

   * - configuration
     - release run
     - ``--release``
   * - ``llr_port``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 passed
   * - ``marinduque_llr``
     - SIGNOFF PASS, 30 checks (the ``--record`` run, ``record`` not judged)
     - SIGNOFF PASS, 31 passed

The figures are those of the release run of 1.1.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - sign-off, ``signoff run signoff/LEVEL.toml``
     - SIGNOFF PASS at every level
     - PASS at both levels, ``--release`` PASS at both
     - release
   * - core clock, worst setup slack, every mode and corner
     - 6.666 ns met
     - partition +0.477 ns, top +0.221 ns (slow corner, functional), TNS 0
     - release
   * - worst hold slack, every mode and corner
     - met
     - partition +0.140 ns, top +0.091 ns (fast corner)
     - release
   * - slew, capacitance and fanout limits
     - met
     - met at both levels in both modes and at every corner, the top's least slew slack 0.07 ns, at an SRAM address pin (0.53 ns against 0.595 ns)
     - release
   * - flat timing of both levels, every mode and corner
     - met
     - setup +0.228 ns (functional, slow), hold +0.045 ns (shift, fast), every axil_clk to core_clk path passes (setup +1.545 ns, hold +0.171 ns at worst)
     - ``make flat-timing``, release
   * - router DRC, antenna, kit DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass at both levels
     - release
   * - every shape within the outline
     - required
     - pass at both levels, GDS and LEF (views read-back)
     - ``make views``
   * - global route overflow
     - none
     - partition 0, top 65 gcell tracks in the band's bottom over port 1 (was 374), detailed routing ends with no violation (open)
     - release
   * - static IR drop per rail, both levels added
     - at most 3 % (1.5 % a level)
     - summed 0.846 % (VDD) and 0.882 % (VSS)
     - sign-off, ``make ir-sum``
   * - core_clk insertion, skew
     - 5.1 ns, 0.6 ns a partition, 0.8 ns block-wide
     - 3.366 ns, 0.214 ns, 0.491 ns at the slow corner (0.210 ns fast)
     - ``make clock-figures``
   * - rx_clk insertion from the partition pin
     - at most 0.9 ns
     - 0.865 ns at most
     - ``make clock-figures``
   * - lane windows, all four lanes, both corners
     - receive -1.4/+1.0 ns, transmit -1.8/+1.4 ns, spreads 0.3 and 0.5 ns
     - receive slack +0.699 ns, spread 0.137 ns, transmit slack +0.319 ns, spread 0.232 ns at worst
     - ``make lane-windows``
   * - utilization, channels
     - 62 %, at most 40 um
     - partition 63.6 %, top 62.6 % (over the core less the partitions, 61.6 % over the die less them, with the margin that holds no rows), 4.8 um
     - ``make area-figures``
   * - outline, die area goal
     - about 2.2:1, 6.590 mm2 at 62 %
     - 3,838.56 x 1,704.78 um, 2.25:1, 6.544 mm2
     - sign-off goals
   * - cells, four partitions and the top
     - about 131,000
     - 133,385 synthesized (4 x 28,363 + 19,933)
     - sign-off size figures
   * - lane rate, ``FIGURE lane_cycles_per_cell``
     - exactly 10
     - 10
     - top sign-off, bench
   * - retransmit latency
     - at most 20 core cycles
     - 14 over the bench runs, 14.98 under delay injection
     - top sign-off goals, ``make cdc`` at c8a169a
   * - testbench, mutants, coverage
     - every run, 26 of 30 and 14 of 20, 90 %
     - every item, top 27 of 30 and 18 of 20 (partition 26 and 16), lines 99.6 %, branches 99.2 %
     - top sign-off
   * - power, test=workload, typical corner
     - reported
     - 230.8 mW (each partition 40.4 mW)
     - top sign-off
   * - scan chains, shift simulation of the final netlists
     - every chain
     - 10 chains shift clean at the top, 2 in the partition
     - ``make scan-shift``
   * - four-state reset check
     - no unknown control output
     - pass at both levels
     - ``make reset-check``
   * - hand-off views read back
     - every view
     - 49 of 50 read-back checks pass (GDS, LEF with every shape within the outline at both levels, Liberty against the routed timing within 0.0074 ns, netlists, SPEF, pin table), the top's stand-alone functional constraints differ from the project's by 0.0054 ns at one port at the slow corner, against 0.005 ns (open)
     - ``make views``, release

Open at release 1.1:

- Global routing of the top ended with 65 gcell tracks of overflow, all in
  the band's bottom over port 1, where 32 or 33 wires ask for 30 or 31
  tracks of a gcell edge. Detailed routing closes it. At 62 % the band
  cannot grow, its horizontal layers are Metal3 and Metal5, and TopMetal2
  carries the supply straps that the chip feeds.
- The long buses were not given drivers and repeaters before routing. A
  global-route repair that kept a fifth of the slew limit in hand made the
  band worse (run b12-2 of Slew limit and corner extraction), and the routed
  slew repair puts a strong driver at the source of each long wire that is
  over.
- The top's stand-alone functional constraints gave ``s_axil_wdata[28]``
  0.0054 ns less setup slack at the slow corner than the project's
  constraints, against the read-back's 0.005 ns. Each budget in that file
  counted from one reference register for all three corners, and with each
  corner carrying its own extraction no register lay within 5 ps of the
  mean arrival at every corner.
- Thin margins, with hold at the fast corner +0.045 ns in flat timing in
  shift mode and rx_clk insertion 0.865 ns against 0.9 ns.
- Sign-off's mutant check left survivors (top 0, 25, 27, 108 and 109,
  partition 2, 10, 21, 26, 90, 98, 101 and 104), each answered in the
  verification document by the test that catches it (10 and 101 in the
  partition pins testbench, outside sign-off) or by the reason that no input
  the interface allows can show it.

CI of a clean clone of commit e4a535b passed in 14 minutes 46 seconds and
rebuilt the release run's databases (``f27a6655``, ``d0797dd2``). The README
first named commit 2698c32 for this run and was corrected to e4a535b, the
clone that was run.

Release 1.2
-----------

Release 1.2 is commit 58e35b9. It changed the hand-off views alone, on
release 1.1's layout. The views gained a timing model of the block for scan
shift at every corner and stand-alone constraints for each mode and corner,
and every read-back of ``make views`` passes (79 checks). The ``lock`` and
``record`` checks pass at both levels, and ``signoff/pending`` is empty.

The release run was one uninterrupted ``make signoff`` in a clean clone of
commit 58e35b9 with the locked limits beside it, then ``signoff run
--release`` on each level and ``make views``, all in that clone with nothing
committed in between. It took 1 h 0 min in all (34 min for ``make signoff``,
7 and 10 min for the release bars, 9 min for the views). It rebuilt release
1.1's databases (partition ``final.odb`` MD5 ``f27a6655``, top
``d0797dd2``). Before it, ``--record`` runs of both levels on a working copy
of those databases wrote to ``runs/signoff.csv`` the same figures that it
already held, so the release commit holds them. The verdict lines are in
the sign-off excerpts as of commit add0c16.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``--release``
   * - ``llr_port``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 passed
   * - ``marinduque_llr``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 passed

Every figure of the table of release 1.1 was given again from the release
run of 1.2 with the same value, but for the views.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - hand-off views read back
     - every view
     - 79 of 79 read-back checks pass (GDS, LEF with every shape within the outline at both levels, netlists, SPEF, pin table), stand-alone constraints per mode and corner equal to the project's (0.0000 ns at every port, tolerance 0.005 ns), functional models within 0.0074 ns and shift models within 0.0095 ns of the routed timing (tolerance 0.010 ns), a bad input fails each kind of check
     - ``make views``, release

Open at release 1.2, besides the overflow of 65 gcell tracks, the long buses
without early repeaters, the thin margins (+0.045 ns, 0.865 ns) and the
mutant survivors of release 1.1:

- The top's shift model at the slow corner differs from the routed timing
  by 0.0095 ns at ``tx_data_3[1]``, inside the 0.010 ns tolerance by
  0.0005 ns. The cause was not examined (Stand-alone constraints and shift
  models).
- The top's own sign-off reads the partition's functional view in shift
  mode too, so the shift paths that cross a partition's boundary are timed
  only by the flat timing (``make flat-timing``, part of ``make signoff``).

CI of a clean clone of commit 58e35b9 passed in 12 minutes 52 seconds and
rebuilt the release run's databases (``f27a6655``, ``d0797dd2``).

Release 1.3
-----------

Release 1.3 is commit b864ecf. It hands the chip revision 02 of the block,
whose ID reads 0x4C52_02nn. Revision 02 holds every replay stamp at an age of
253 ticks once it reaches 254, so that a class's budget may be written at
any time. Revision 01 saw wrapped ages after a raise from 0 and could resend
a cell past its budget. Revision 02 was made as a functional ECO on the
routed databases of release 1.2, which stay as they were and rebuildable.
The RTL, the testbench, the tests, the constraints and the flow's scripts are
those of release 1.2, the change stands as patches in ``eco/``, and ``make
eco-layout`` applies it to a copy and to the frozen layouts (Functional ECO
of revision 02). Revision 02 was specified in the port pipeline document
(section Held stamps) and the interface document (BUDGET) and reviewed in
findings 42 to 52 of the design review. The reference model and the
pipeline model follow it, and the ECO has its own sign-off configurations
with a ``[frozen]`` table.

The release run was one uninterrupted ``make signoff`` in a clean clone of
commit b864ecf with the locked limits beside it (77 min for release 1.2's
levels, the ECO levels, four sign-offs and the project's checks on both
designs), then ``signoff run --release`` on each ECO configuration and
``make views`` beside them, all in that clone with nothing committed in
between. It rebuilt release 1.2's databases with their MD5s (partition
``final.odb`` ``f27a6655``, top ``d0797dd2``) and the ECO's (``c4a587a9``,
``678314fd``), the same as the working build whose ``--record`` runs the
release commit holds. ``lock`` and ``record`` passed at every configuration.
The verdict lines are in the sign-off excerpts as of commit 20e41d2.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``--release``
   * - ``llr_port``
     - SIGNOFF PASS, 29 checks
     -
   * - ``marinduque_llr``
     - SIGNOFF PASS, 31 checks
     -
   * - ``llr_port_eco``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 passed
   * - ``marinduque_llr_eco``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, 32 passed

The figures are those of the ECO'd design, which the chip receives, from the
release run of 1.3. Release 1.2's own figures, met again on its rebuilt
databases, are those of its own release above.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - sign-off, ``signoff run signoff/LEVEL.toml``
     - SIGNOFF PASS at every level
     - PASS for both ECO levels and both release 1.2 levels, ``--release`` PASS for both ECO levels
     - release
   * - core clock, worst setup slack, every mode and corner
     - 6.666 ns met
     - partition +0.167 ns (the held stamps' compare, slow), top +0.215 ns (slow corner, functional), TNS 0
     - release
   * - worst hold slack, every mode and corner
     - met
     - partition +0.144 ns, top +0.091 ns (fast corner)
     - release
   * - slew, capacitance and fanout limits
     - met
     - met at both levels in both modes and at every corner, the top's least slew slack 0.07 ns, at an SRAM address pin (0.53 ns against 0.595 ns)
     - release
   * - flat timing of both levels, every mode and corner
     - met
     - setup +0.166 ns (functional, slow), hold +0.043 ns (shift, fast), every axil_clk to core_clk path passes (setup +1.545 ns, hold +0.171 ns at worst)
     - ``make eco-own-checks``, release
   * - router DRC, antenna, kit DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass at both levels
     - release
   * - every shape within the outline
     - required
     - pass at both levels, GDS and LEF (views read-back)
     - ``make views``
   * - global route overflow
     - none
     - the ECO routes its nets incrementally on release 1.2's layouts (partition 0, top 65 gcell tracks in the band, release 1.2), detailed routing ends with no violation (open)
     - release
   * - static IR drop per rail, both levels added
     - at most 3 % (1.5 % a level)
     - summed 0.849 % (VDD) and 0.880 % (VSS)
     - sign-off, ``make eco-own-checks``
   * - core_clk insertion, skew
     - 5.1 ns, 0.6 ns a partition, 0.8 ns block-wide
     - 3.366 ns, 0.206 ns, 0.480 ns at the slow corner
     - ``make eco-own-checks``
   * - rx_clk insertion from the partition pin
     - at most 0.9 ns
     - 0.868 ns at most
     - ``make eco-own-checks``
   * - lane windows, all four lanes, both corners
     - receive -1.4/+1.0 ns, transmit -1.8/+1.4 ns, spreads 0.3 and 0.5 ns
     - receive slack +0.696 ns, spread 0.137 ns, transmit slack +0.315 ns, spread 0.234 ns at worst
     - ``make eco-own-checks``
   * - utilization, channels
     - 62 %, at most 40 um
     - partition 65.7 % (63.6 % before the ECO), top 62.6 % (over the core less the partitions), 4.8 um
     - ``make eco-own-checks``
   * - outline, die area goal
     - about 2.2:1, 6.590 mm2 at 62 %
     - 3,838.56 x 1,704.78 um, 2.25:1, 6.544 mm2 (unchanged by the ECO)
     - sign-off goals
   * - cells, four partitions and the top
     - about 131,000
     - 139,432 synthesized (4 x 29,866 + 19,968)
     - sign-off size figures
   * - ECO start cells moved, cells added, nets rerouted
     - goals of the ECO configurations (0, 2,600 and 12, 5,000 and 60)
     - 0 and 0, 2,512 and 7 (449 removed in the partition), 4,824 and 24
     - ``frozen`` check, release
   * - ECO'd netlists against the patched RTL
     - proved
     - EQUIVALENT at both levels
     - ``make equivalence-eco``, release
   * - lane rate, ``FIGURE lane_cycles_per_cell``
     - exactly 10
     - 10
     - top sign-off, bench
   * - retransmit latency
     - at most 20 core cycles
     - 14 over the bench runs (15 at most)
     - top sign-off goals
   * - testbench, mutants, coverage
     - every run, 26 of 30 and 14 of 20, 90 %
     - every item, top 27 of 30 and 18 of 20 (partition 26 and 15), lines 99.6 %, branches 99.2 %
     - ECO sign-off
   * - budget written at any time
     - no cell resent past the budget in force, a held cell released, younger cells exact
     - ``test=budget_writes`` passes (fails on revision 01 with a resend at an age of 4,406 cycles against 640)
     - ECO sign-off, bench
   * - power, test=workload, typical corner
     - reported
     - 229.5 mW (each partition 40.0 mW)
     - top sign-off
   * - scan chains, shift simulation of the final netlists
     - every chain
     - 10 chains shift clean at the top, 2 in the partition
     - ``make eco-gate``
   * - four-state reset check
     - no unknown control output
     - pass at both levels
     - ``make eco-gate``
   * - hand-off views read back
     - every view
     - 79 of 79 read-back checks pass on the ECO'd design (GDS, LEF with every shape within the outline at both levels, netlists, SPEF, pin table), stand-alone constraints per mode and corner equal to the project's (0.0000 ns at every port, tolerance 0.005 ns), functional models within 0.0074 ns and shift models within 0.0095 ns of the routed timing (tolerance 0.010 ns), a bad input fails each kind of check
     - ``make views``, release

Open at release 1.3, besides the overflow of 65 gcell tracks, the long buses
without early repeaters, the shift paths timed only flat and release 1.2's
mutant survivors:

- After a budget write that puts many live cells of a class past the new
  budget at once, they are released one for each visit of the expiry check.
  At nine classes only the first 15 are declared within 160 cycles and the
  last of 32 within about 290, and none of them is resent meanwhile. The
  specification states that bound (review finding 43), and a faster release
  was not built.
- The mutant check of the ECO's partition left survivors that were not
  examined for this release. Mutant 95 (the resend queue's hold condition
  inverted) lies on a line of the change and no run caught it. The others
  were 2, 10, 21, 26, 90, 99, 102 and 105.
- The ECO's partition has +0.167 ns of setup at the slow corner, on the held
  stamps' own compare, against +0.477 ns before it.
- The top's shift model at the slow corner differs from the routed timing
  by 0.0095 ns (at ``tx_data_0[35]`` in the ECO'd design), inside the
  0.010 ns tolerance by 0.0005 ns. The cause was not examined.
- Thin margins, with hold at the fast corner +0.043 ns in flat timing in
  shift mode and rx_clk insertion 0.868 ns against 0.9 ns.

CI of a clean clone of commit df082a7 (release 1.3's sources) passed in 20
minutes 45 seconds and rebuilt the release run's four databases
(``f27a6655``, ``d0797dd2``, ``c4a587a9``, ``678314fd``). Before that run the
README gave the time of a clean clone of commit 58e35b9 (12 minutes 52
seconds) and about 10 minutes more for the ECO's steps on the working build.

Release 1.4
-----------

Release 1.4 is commit 08891d4. It adds the 165 MHz grade, for a PHY whose
word rate is 10 % higher, beside release 1.3, which is unchanged and rebuilds
with its databases' MD5s. The chip receives one design at each rate.

.. list-table::
   :header-rows: 1

   * - core clock
     - design
     - sign-off configurations
     - built by
     - views
   * - 150 MHz
     - release 1.3, revision 02 as a functional ECO on release 1.2's routed layouts
     - ``llr_port_eco``, ``marinduque_llr_eco``
     - ``make layout eco-layout``
     - ``make views``, ``build/eco/views/``
   * - 165 MHz
     - the 165 MHz grade, revision 02 synthesized and laid out at 165 MHz at both levels, with its own floorplan
     - ``llr_port_165``, ``marinduque_llr_165``
     - ``make grade-layout``
     - ``make views``, ``build/g165/views/``

The grade has the same function, registers, ports, pin order and pin
windows as revision 02. Only the clock periods change, with the budgets that
follow from them (Marinduque-LLR at 165 MHz). Its read registers are clocked
0.16 to 0.23 ns behind their SRAMs and its forwarded transmit clocks leave
their lane cells 0.17 to 0.38 ns after the lane data, both by design in the
layout scripts. Its partitions are sized at 65 % so that the top holds 62 %.
The grade's runs before its release layout are in the run record 165 MHz
grade: trial netlist and floorplan.

The release run was one ``make signoff`` in a clean clone of commit 08891d4
beside the locked limits. It rebuilt release 1.2's levels, the ECO levels on
them and the grade's levels from the checkout, then ran the whole sign-off of
the six configurations one at a time and the project's own checks on the
three designs. Beside it, on the same build once its layouts stood, ran
``signoff run --release`` on both grade configurations and ``make views``.
It rebuilt every database with the working build's MD5s (``final.odb`` of
release 1.2 ``f27a6655``, ``d0797dd2``, of release 1.3's ECO ``c4a587a9``,
``678314fd``, of the grade ``71ae2021``, ``0bdfa269``). The verdict lines are
in the sign-off excerpts as of commit d847773.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``--release``
   * - ``llr_port``
     - SIGNOFF PASS, 29 passed
     -
   * - ``marinduque_llr``
     - SIGNOFF PASS, 31 passed
     -
   * - ``llr_port_eco``
     - SIGNOFF PASS, 31 passed
     -
   * - ``marinduque_llr_eco``
     - SIGNOFF PASS, 32 passed
     -
   * - ``llr_port_165``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``marinduque_llr_165``
     - SIGNOFF FAIL, 30 passed, ``record`` failed on ``power_mw`` alone (250.91 mW against a recorded 75.1)
     - the same

Every project check of the three designs passed in ``make signoff`` (route,
equivalence, floorplan and scan, gate-level, flat timing, lane windows, clock
figures, areas, summed IR drop), and the run failed at its end on that one
record item alone. ``lock`` passed at every configuration. The grade's top is
not signed off by the release run. Its recorded power had come from a
``--record`` run limited to some checks, which counted no partition. Every
check of the design passed, and the record was then given the release run's
250.907 mW (commit af2f452), which no whole run had confirmed at release
1.4.

The grade's views stopped at the pin table in the release run, because its
script did not follow the grade settings' ``source`` line. With the script of
commit 4a23b1c they were built on the release build beside the run, and 69
of 70 read-back checks pass.

The figures are those of the release run of 1.4 (sign-off excerpts, run
table) for the 165 MHz grade, beside release 1.3's ECO'd design, whose
databases the same run rebuilt with release 1.3's MD5s, so that its figures,
recorded at its own release, hold unchanged. The grade's own checks (flat
timing, lane windows, clock figures, areas) are those of ``make
grade-own-checks`` in the release run, the same as on the working build,
whose databases have the release run's MD5s.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 165 MHz grade
     - release 1.3 at 150 MHz
     - run
   * - sign-off
     - SIGNOFF PASS at every level
     - partition SIGNOFF PASS (``--release``), top every check passed but ``record``
     - PASS at both levels
     - release
   * - core clock, worst setup slack, every mode and corner
     - met
     - partition +0.120 ns, top +0.069 ns (functional, slow corner, SRAM reads), TNS 0
     - partition +0.167 ns, top +0.215 ns
     - release
   * - worst hold slack, every mode and corner
     - met
     - partition +0.097 ns, top +0.121 ns (fast corner)
     - +0.144 ns, +0.091 ns
     - release
   * - slew, capacitance, fanout
     - met
     - met at both levels, every mode and corner
     - met
     - release
   * - flat timing of both levels, every mode and corner
     - met
     - setup +0.069 ns (functional, slow), hold +0.097 ns (functional, fast) and +0.043 ns (shift, fast), axil_clk to core_clk setup +0.460 ns, hold +0.230 ns at worst
     - setup +0.166 ns, hold +0.043 ns
     - ``make grade-own-checks``
   * - router DRC, antenna, kit DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass at both levels
     - the same
     - release
   * - global route overflow
     - none
     - partition 0, top 4 gcell tracks, detailed routing ends with no violation
     - partition 0, top 65
     - layout logs
   * - SRAM clocks ahead of their read registers
     - at most 0.25 ns at the slow corner
     - partition 0.16 to 0.20 ns, top 0.17 to 0.23 ns (``reports/cts_sram_clocks.rpt``)
     - not used
     - layout
   * - transmit window with the forwarded clock's designed delay
     - -1.8/+1.4 ns at the pins
     - slack +0.579 ns (slow) and +0.702 ns (fast) before the clock, held 3.078 ns after it at worst, 2.472 ns with the falling edge at 55 %
     - slack +0.315 ns
     - ``make grade-own-checks``
   * - receive window, spreads
     - -1.4/+1.0 ns, 0.3 ns and 0.5 ns
     - receive slack +0.565 ns, spread 0.076 ns, transmit spread 0.185 ns
     - +0.696 ns, 0.137 ns, 0.234 ns
     - ``make grade-own-checks``
   * - core_clk insertion, skew with the SRAM pins
     - 5.1 ns, 0.6 ns a partition, 0.8 ns block-wide
     - 3.707 ns, 0.356 ns, 0.675 ns (slow corner), 1.614 ns, 0.160 ns, 0.245 ns (fast)
     - 3.366 ns, 0.206 ns, 0.480 ns
     - ``make grade-own-checks``
   * - rx_clk insertion from the partition pin
     - at most 0.9 ns
     - 0.865 ns
     - 0.868 ns
     - ``make grade-own-checks``
   * - static IR drop per rail, both levels added
     - at most 3 % (1.5 % a level)
     - summed 1.034 % (VDD) and 1.021 % (VSS), top 0.942 %, partition 0.117 %
     - summed 0.849 % / 0.880 %
     - sign-off, ``make grade-own-checks``
   * - utilization, channels
     - 62 %, at most 40 um
     - partition 65.0 %, top 63.1 % (62.0 % of its die share with the margin), 4.8 um
     - 65.7 %, 62.6 %, 4.8 um
     - ``make grade-own-checks``
   * - outline
     - about 2.2:1, within 7 mm2
     - 3,838.56 x 1,701.00 um, 2.26:1, 6.529 mm2 (grade goal 6.53 mm2)
     - 3,838.56 x 1,704.78 um, 6.544 mm2
     - sign-off goals
   * - cells, four partitions and the top
     - about 131,000
     - 139,543 synthesized (4 x 29,894 + 19,967), 177,806 placed (sign-off's placed cells)
     - 139,432 synthesized
     - sign-off size figures
   * - power, test=workload, typical corner
     - reported
     - 250.9 mW at 6.060 ns (each partition 43.95 mW)
     - 229.5 mW at 6.666 ns (each partition 40.0 mW)
     - sign-off
   * - retransmit latency
     - at most 20 core cycles
     - 15 over the bench runs, 15.47 cycles in the CDC runs at the grade's rates
     - 15
     - sign-off goals, ``make cdc-165``
   * - lane rate
     - exactly 10 cycles a cell
     - 10
     - 10
     - sign-off bench
   * - testbench, mutants, coverage
     - every run, 26 of 30 and 14 of 20, 90 %
     - every run, top 27 of 30 and 18 of 20, partition 26 of 30 and 16 of 20, lines 99.6 %, branches 99.2 %
     - top 27 and 18, partition 26 and 15
     - release
   * - final netlists against the RTL
     - proved
     - EQUIVALENT at both levels
     - EQUIVALENT
     - ``make equivalence-grade``
   * - scan shift through every chain, four-state reset check
     - every chain, no unknown control output
     - 10 chains shift clean at the top (21,088 flops), 2 in the partition (4,124), reset check passes at both levels
     - pass
     - ``make grade-gate``
   * - CDC at the grade's rates
     - no cell lost or duplicated
     - 165 MHz +/-300 ppm and 167.98 MHz with injection, each reset alone in traffic with an access in the first cycle after it, 6 runs pass
     - 150 MHz runs pass
     - ``make cdc-165``
   * - hand-off views read back
     - every view
     - 69 of 70 read-back checks pass, the top's shift model at the slow corner differs by 0.0105 ns at ``scan_out[8]`` (tolerance 0.010 ns), and the bad-input checks did not run after it
     - 79 of 79
     - ``make views``

Closed in release 1.4 were the 165 MHz grade's specification (Marinduque-LLR
at 165 MHz, and the integration notes, section The 165 MHz grade) and its
review (findings 53 to 69 and G1 to G4 of the review table), its constraints,
settings and layout of both levels to GDS with its own floorplan, the SRAM
read and transmit-window designs, a scripted SRAM read ECO on the routed
layouts, its sign-off configurations, the CDC testbench at its rates and its
views. The test of revision 02 that release 1.3 left owed was added, which
checks queued resends of budgeted classes across budget writes and catches
the partition's mutant 95. The ECO draw's other survivors are answered in
the verification document.

Open at release 1.4:

- The grade's top was not signed off in one whole run. Its ``record`` check
  failed in the release run on the power figure that a partial ``--record``
  run had taken, and a whole sign-off run of ``marinduque_llr_165`` on the
  new record was owed.
- The grade's views. The top's shift model at the slow corner is 0.0105 ns
  from the routed timing at ``scan_out[8]``, over the 0.010 ns tolerance
  (release 1.3's was 0.0095 ns). The cause was not examined, and the views'
  bad-input checks did not run after that failure. The views were built
  beside the release run with a pin table script fixed after it.
- The grade's partition is at 65.0 % utilization, not drawn at 62 %. At
  62 % of both levels the top's share holds its cells at 60.9 % (review
  finding 54). The top is at 63.1 %.
- Thin margins of the grade: top setup +0.069 ns (SRAM reads, the SRAM
  clocks 0.17 to 0.23 ns ahead of a 0.25 ns bound), flat hold in shift mode
  at the fast corner +0.043 ns, rx_clk insertion 0.865 ns against 0.9 ns,
  block skew 0.675 ns against 0.8 ns.
- The grade's design files were revision 02's, whose flow constraints name
  the 150 MHz files. Sign-off noted it and timed the grade's own
  constraints.
- After a budget write that puts many live cells of a class past the new
  budget at once, they are released one for each visit of the expiry check
  (review finding 43, bounded in the specification).
- Partition mutant 26 of the ECO's draw. Its remaining effect, a prefetch of
  a released cell's first row, was not proved harmless (verification
  document).
- The CI time of a clean clone alone, against the 30-minute aim, was not
  measured (below).
- ``duplicates``. The grade's tree stage repeats the frozen tree stage's
  reports, and the grade's two SRAM scripts share the search for the read
  registers. The frozen scripts may not change, so this was left.

CI of a clean clone of commit e85d210 with an empty ``HOME`` passed in 52
minutes 52 seconds, run at the lowest priority beside the release run's
sign-off, so its time alone was not measured. It rebuilt the grade's
databases with the release MD5s. CI then ran two chains side by side after
the patched copy of the sources, the 150 MHz design with its ECO and the
grade.

Release 1.4.1
-------------

Release 1.4.1 completes the 165 MHz grade on release 1.4's databases. The
grade's top is signed off by a whole run on a record that such a run wrote,
the grade's sign-off configurations name design files of the grade, whose
constraints are the grade's own, the views' bad-input checks run beside a
failing read-back, the unit testbenches run on revision 02's sources in CI,
the sign-off's power is split into groups, CI runs in four chains, and the
README is shortened, with this document holding the release history.

Its release run was made in a clean clone of commit 75cde92 beside the
locked limits, on 2026-12-24 from 09:18 to 10:29 UTC, and is not the one
``make signoff`` that a release run should be. The clone rebuilt every level
(``make layout eco-layout grade-layout``), and each ``final.odb`` has release
1.4's MD5. ``make signoff`` was started and stopped during the layouts,
because its whole sign-off of six configurations (about four hours) did not
fit in the time available. On that build ran ``signoff run --release`` on
``llr_port_165`` (SIGNOFF PASS, 29 passed) and ``marinduque_llr_165``
(SIGNOFF PASS, 31 passed, ``record`` 17 of 17), the grade's route,
equivalence, floorplan and scan, gate-level and own checks (all pass, with
the figures of release 1.4) and ``make views`` (the ECO'd design 79 checks
pass, the grade 78 pass and the top's shift model at slow fails by 0.0105 ns
against 0.010). The four 150 MHz configurations and ``--release`` on the ECO's
were not run again.

Before it, on release 1.4's build and the grade's design files, whole
``--record`` runs of ``llr_port_165`` (SIGNOFF PASS, 28) and
``marinduque_llr_165`` (SIGNOFF PASS, 30) wrote the recorded figures
unchanged (Sign-off record). CI of a clean clone of commit 0be9ceb, alone on
the machine, passed in 2,031 s with four chains; the ECO's sources sign-off
then got a chain of its own (commit 75cde92).
CI of a clean clone of commit 75cde92 with an empty ``HOME``, alone on the
machine, passed in 1,456 s (24 min 16 s).

After release 1.4.1 (not released)
----------------------------------

Seven faults of revision 02 at the block's ports were mended in its sources,
each with a case of the testbench (verification notes, Cases at the block's
ports), and both designs were laid out again from synthesis: the ECO on
release 1.2's layouts could not take the mended partition (run record
Revision 02 mended at the block's ports). Sized at 65 %, the mended
partitions put the 150 MHz die at 6.602 mm2, over its locked goal of 6.590,
and the grade's layouts missed setup by up to 0.038 ns; the partitions are
now sized at 66.3 %, which gives dies of 6.486 and 6.529 mm2 and met setup at
both levels of both designs. A new case (``sync_at_stale_ack``) catches the
partition's mutant 5. No release run was made. On the working build of
commit 85f2771 all four configurations of revision 02 had whole runs with
``--record``: ``llr_port_eco`` SIGNOFF PASS (28), ``marinduque_llr_eco``
SIGNOFF PASS (30), ``llr_port_165`` SIGNOFF PASS (28), ``marinduque_llr_165``
SIGNOFF PASS (30). ``make views`` passes 47 of 48 checks at 150 MHz and 46 of 48
for the grade (the top's timing model at the slow corner, up to 0.0105 ns
against 0.010). CI of a clean clone of commit 1d99ac0 with an empty
``HOME``, alone on the machine, passed in 1,370 s.

The mends of F1 and F5 left three faults in the cell intake's want rule,
each now with a case of the testbench (verification notes, Cases at the
block's ports). The port tells the top which of its requests are fills of
classes in restart (``cell_want_fill``), and the top serves those only in a
turn with no other queued cell. Both designs were laid out again with the
partitions sized at 66.7 % (run record, Revision 02 mended at the block's
ports), and all four configurations had whole runs with ``--record``
(``llr_port_eco`` SIGNOFF PASS (28), ``marinduque_llr_eco`` SIGNOFF PASS
(30), ``llr_port_165`` SIGNOFF PASS (28), ``marinduque_llr_165`` SIGNOFF PASS
(30), on the working build of commit efbb6f7). ``make views`` passes 79 of
79 checks at 150 MHz and 78 of 79 for the grade. A case for a resend
queued before an acknowledgment that covers it (``ack_after_nack``) followed
at commit 6c26b35, whose CI in a clean clone with an empty ``HOME`` passed
alone in 1,061 s. No release run was made.

Restart sync cells and the pools of running classes could fill all 14 of a
port's places and shut the video classes out. The classes that are not video
now count every cell they hold against their 9 places, in restart or not,
and a running class keeps 3 (port pipeline, Cell intake and the replay
buffer), with the case ``restart_video_places`` (verification notes, Cases
at the block's ports). A second case, ``restart_first_counted``, catches the
tops' mutant of the new count. Both designs were laid out again with the
partitions sized at 67.5 % and the tops' SRAM clocks on early leaves, which
keeps the grade's block-wide skew within 0.8 ns (run record, Revision 02
mended at the block's ports). All four configurations had whole runs with
``--record`` on the working build of commit 6dde577: ``llr_port_eco``
SIGNOFF PASS (28), ``marinduque_llr_eco`` SIGNOFF PASS (30),
``llr_port_165`` SIGNOFF PASS (28), ``marinduque_llr_165`` SIGNOFF PASS
(30). ``make views`` passes 79 of 79 checks for both designs. CI of a clean
clone of commit fa765be with an empty ``HOME`` passed alone in 889 s. No
release run was made.
