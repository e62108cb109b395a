Sign-off excerpts
=================

Whole runs of the installed sign-off command on the final layouts of runs
``droute-06`` (partition) and ``droute-t1`` (top), one at a time, each with
``--record`` (``runs/signoff.csv`` holds the figures it wrote). The lines
below are the runs' verdict lines as printed, without the notes; the
``figures:`` line of each run is given in the tables.

``llr_port``
------------

``signoff run signoff/llr_port.toml -j 12 --record --out build/signoff/llr_port``
at commit 4b36d3c, on ``final.odb`` MD5 ``d072da28``::

    signoff 1.6d: llr_port (block, ihp-sg13g2); logs in build/signoff/llr_port
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 14 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  grid         7 of 7 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  crossings    6 of 6 items passed, 48 s
    PASS  macros       7 of 7 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  parasitics   3 of 3 items passed, 56 s
    PASS  electrical   19 of 19 items passed, 57 s
    PASS  corners      12 of 12 items passed, 57 s
    PASS  slack        42 of 42 items passed, 59 s
    PASS  constrained  19 of 19 items passed, 120 s
    PASS  clocks       13 of 13 items passed, 126 s
    PASS  bench        15 of 15 items passed, 132 s
    PASS  exceptions   3 of 3 items passed, 133 s
    PASS  sdc          23 of 23 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  routing      6 of 6 items passed, 188 s
    PASS  rtl          7 of 7 items passed, 216 s
    PASS  gatesim      22 of 22 items passed, 261 s
    PASS  power        4 of 4 items passed, 282 s
    PASS  ir           2 of 2 items passed, 314 s
    PASS  lvs          10 of 10 items passed, 345 s
    PASS  mutants      2 of 2 items passed, 399 s
    PASS  drc          3 of 3 items passed, 680 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=28363 die_area_um2=1.262e+06 core_area_um2=1.2404e+06 cell_area_um2=5.3687e+05 wire_length_um=1.9543e+06 power_mw=40.43 period_ns=6.666 setup_slack_ns=0.11735 hold_slack_ns=0.005003 timed_endpoints=24401 exceptions=16 excepted_endpoints=56 max_delays_ns=6
    SIGNOFF PASS llr_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

``marinduque_llr``
------------------

``signoff run signoff/marinduque_llr.toml -j 12 --record --out build/signoff/marinduque_llr``
at commit a539b97, with the pending row ``marinduque_llr:goals:die_area_um2``, on
``final.odb`` MD5 ``d2b85a13``::

    signoff 1.6d: marinduque_llr (block, ihp-sg13g2); logs in build/signoff/marinduque_llr
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 14 s
    PASS  structure    7 of 7 items passed, 20 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  parasitics   3 of 3 items passed, 57 s
    PASS  electrical   19 of 19 items passed, 59 s
    PASS  slack        42 of 42 items passed, 59 s
    PASS  corners      12 of 12 items passed, 60 s
    PASS  crossings    4 of 4 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 66 s
    PASS  bench        20 of 20 items passed, 101 s
    PASS  clocks       13 of 13 items passed, 138 s
    PASS  constrained  19 of 19 items passed, 139 s
    PASS  exceptions   3 of 3 items passed, 145 s
    PASS  macros       11 of 11 items passed, 146 s
    PASS  sdc          28 of 28 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  gatesim      22 of 22 items passed, 229 s
    PASS  power        8 of 8 items passed, 252 s
    PASS  routing      5 of 5 items passed, 262 s
    PASS  rtl          6 of 6 items passed, 273 s
    PASS  ir           2 of 2 items passed, 304 s
    PASS  lvs          11 of 11 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 651 s
    PASS  drc          3 of 3 items passed, 1080 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 6.9996e+06 (at most 6.59e+06) [open: 6.9996 mm2 as built against 6.590 mm2 at 62 %: the partition is at 59.2 % and the top at 56.0 % over the die less the partitions (droute-06, droute-t1)]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=19933 die_area_um2=6.9996e+06 core_area_um2=6.9996e+06 cell_area_um2=5.1542e+05 wire_length_um=3.3534e+06 power_mw=229.11 period_ns=6.666 setup_slack_ns=0.1259 hold_slack_ns=0.038084 timed_endpoints=24987 exceptions=10 excepted_endpoints=80 max_delays_ns=6
    SIGNOFF OPEN marinduque_llr (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Timing by mode and corner
-------------------------

Worst slack of each check; every TNS is 0 (no endpoint fails).

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - ``llr_port``
     - func
     - slow, typical, fast
     - +0.383, +0.998, +1.227 (recovery +0.117 at the slow corner)
     - +0.112, +0.046, +0.005
   * - ``llr_port``
     - shift
     - slow, typical, fast
     - +5.527, +5.708, +5.813
     - +0.112, +0.046, +0.005
   * - ``marinduque_llr``
     - func
     - slow, typical, fast
     - +0.131, +1.217, +1.221 (recovery +0.354 at the slow corner)
     - +0.144, +0.113, +0.038
   * - ``marinduque_llr``
     - shift
     - slow, typical, fast
     - +3.769, +4.714, +5.217
     - +0.145, +0.113, +0.038

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``llr_port``
     - ``marinduque_llr``
   * - static IR drop, VDD and VSS (at most 1.5 %)
     - 0.147 %, 0.134 %
     - 1.033 %, 0.941 %
   * - power, test=workload, typical corner
     - 40.43 mW
     - 229.1 mW, each partition counted with its own 40.43 mW
   * - coverage, lines and branches
     - 99.6 %, 98.9 %
     - 99.6 %, 99.2 %
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - clock-pin slew at the typical corner (at most 150 ps)
     - 94.6 ps
     - 102.1 ps
   * - cell area, wire length
     - 536,870 um2, 1.954 m
     - 515,420 um2, 3.353 m
   * - goals
     -
     - lane cycles per cell 10 (at most 10), retransmit cycles 15 (at most 20), die area 6.9996e6 um2 against at most 6.590e6 (open)
