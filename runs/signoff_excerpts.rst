Sign-off excerpts
=================

Whole runs of the installed sign-off command in the release run of 1.3: one
uninterrupted ``make signoff`` in a clean clone of commit b864ecf beside the
locked limits, which rebuilt release 1.2's levels (partition ``final.odb`` MD5
``f27a6655``, top ``d0797dd2``) and the ECO levels on them (``c4a587a9``,
``678314fd``) and ran each configuration's sign-off once, in the order below,
then ``signoff run --release`` on each ECO configuration in the same clone.
The lines below are the runs' verdict lines as printed, without the notes;
the log folders, which the command prints in full, are given below the
project's ``build`` link. The runs of earlier releases are in the history of
this file.

``llr_port``
------------

``make signoff``, which runs ``signoff run signoff/llr_port.toml -j 12 --out build/signoff/llr_port``::

    signoff 1.6d: llr_port (block, ihp-sg13g2); logs in build/signoff/llr_port
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  antenna      1 of 1 items passed, 28 s
    PASS  crossings    6 of 6 items passed, 42 s
    PASS  macros       7 of 7 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  parasitics   3 of 3 items passed, 51 s
    PASS  electrical   19 of 19 items passed, 52 s
    PASS  corners      12 of 12 items passed, 54 s
    PASS  slack        42 of 42 items passed, 55 s
    PASS  constrained  19 of 19 items passed, 105 s
    PASS  clocks       13 of 13 items passed, 105 s
    PASS  exceptions   3 of 3 items passed, 105 s
    PASS  sdc          23 of 23 items passed, 106 s
    PASS  bench        15 of 15 items passed, 163 s
    PASS  rtl          7 of 7 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  lvs          10 of 10 items passed, 294 s
    PASS  gatesim      22 of 22 items passed, 330 s
    PASS  power        4 of 4 items passed, 332 s
    PASS  routing      6 of 6 items passed, 354 s
    PASS  ir           2 of 2 items passed, 378 s
    PASS  mutants      2 of 2 items passed, 467 s
    PASS  drc          3 of 3 items passed, 662 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=28363 die_area_um2=1.19e+06 core_area_um2=1.1693e+06 cell_area_um2=5.4608e+05 wire_length_um=1.9268e+06 power_mw=40.379 period_ns=6.666 setup_slack_ns=0.47677 hold_slack_ns=0.13963 timed_endpoints=24401 exceptions=16 excepted_endpoints=56 max_delays_ns=6
    SIGNOFF PASS llr_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``marinduque_llr``
------------------

``make signoff``, which runs ``signoff run signoff/marinduque_llr.toml -j 12 --out build/signoff/marinduque_llr``::

    signoff 1.6d: marinduque_llr (block, ihp-sg13g2); logs in build/signoff/marinduque_llr
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  parasitics   3 of 3 items passed, 73 s
    PASS  electrical   19 of 19 items passed, 76 s
    PASS  corners      12 of 12 items passed, 76 s
    PASS  slack        42 of 42 items passed, 77 s
    PASS  crossings    4 of 4 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  clocks       13 of 13 items passed, 193 s
    PASS  constrained  19 of 19 items passed, 194 s
    PASS  exceptions   3 of 3 items passed, 194 s
    PASS  sdc          28 of 28 items passed, 197 s
    PASS  bench        20 of 20 items passed, 197 s
    PASS  macros       11 of 11 items passed, 205 s
    PASS  gatesim      22 of 22 items passed, 350 s
    PASS  rtl          6 of 6 items passed, 360 s
    PASS  routing      5 of 5 items passed, 362 s
    PASS  coverage     3 of 3 items passed, 363 s
    PASS  power        8 of 8 items passed, 372 s
    PASS  ir           2 of 2 items passed, 463 s
    PASS  lvs          11 of 11 items passed, 507 s
    PASS  mutants      2 of 2 items passed, 784 s
    PASS  drc          3 of 3 items passed, 1248 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=19933 die_area_um2=6.5439e+06 core_area_um2=6.5133e+06 cell_area_um2=5.2076e+05 wire_length_um=3.289e+06 power_mw=230.81 period_ns=6.666 setup_slack_ns=0.22077 hold_slack_ns=0.090949 timed_endpoints=24987 exceptions=10 excepted_endpoints=80 max_delays_ns=6
    SIGNOFF PASS marinduque_llr: 31 passed; not applicable: frozen, rebuilt, faults

``llr_port_eco``
----------------

``make signoff``, which runs ``signoff run signoff/llr_port_eco.toml -j 12 --out build/signoff/llr_port_eco``::

    signoff 1.6d: llr_port_eco (block, ihp-sg13g2); logs in build/signoff/llr_port_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 18 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 34 s
    PASS  crossings    6 of 6 items passed, 45 s
    PASS  macros       7 of 7 items passed, 54 s
    PASS  parasitics   3 of 3 items passed, 55 s
    PASS  corners      12 of 12 items passed, 58 s
    PASS  electrical   19 of 19 items passed, 58 s
    PASS  slack        42 of 42 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  clocks       13 of 13 items passed, 127 s
    PASS  constrained  19 of 19 items passed, 127 s
    PASS  exceptions   3 of 3 items passed, 127 s
    PASS  sdc          23 of 23 items passed, 130 s
    PASS  frozen       5 of 5 items passed, 131 s
    PASS  bench        15 of 15 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 281 s
    PASS  routing      6 of 6 items passed, 338 s
    PASS  rtl          7 of 7 items passed, 362 s
    PASS  gatesim      22 of 22 items passed, 376 s
    PASS  lvs          10 of 10 items passed, 386 s
    PASS  power        4 of 4 items passed, 395 s
    PASS  ir           2 of 2 items passed, 437 s
    PASS  mutants      2 of 2 items passed, 542 s
    PASS  drc          3 of 3 items passed, 887 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=29866 die_area_um2=1.19e+06 core_area_um2=1.1693e+06 cell_area_um2=5.7023e+05 wire_length_um=2.0529e+06 power_mw=40.044 period_ns=6.666 setup_slack_ns=0.16697 hold_slack_ns=0.14352 timed_endpoints=24401 exceptions=16 excepted_endpoints=56 max_delays_ns=6
    SIGNOFF PASS llr_port_eco: 31 passed; not applicable: rebuilt, levels, faults

``marinduque_llr_eco``
----------------------

``make signoff``, which runs ``signoff run signoff/marinduque_llr_eco.toml -j 12 --out build/signoff/marinduque_llr_eco``::

    signoff 1.6d: marinduque_llr_eco (block, ihp-sg13g2); logs in build/signoff/marinduque_llr_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 53 s
    PASS  parasitics   3 of 3 items passed, 74 s
    PASS  electrical   19 of 19 items passed, 76 s
    PASS  corners      12 of 12 items passed, 80 s
    PASS  slack        42 of 42 items passed, 80 s
    PASS  crossings    4 of 4 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  constrained  19 of 19 items passed, 166 s
    PASS  clocks       13 of 13 items passed, 166 s
    PASS  exceptions   3 of 3 items passed, 166 s
    PASS  sdc          28 of 28 items passed, 168 s
    PASS  frozen       5 of 5 items passed, 184 s
    PASS  bench        21 of 21 items passed, 210 s
    PASS  macros       11 of 11 items passed, 218 s
    PASS  gatesim      24 of 24 items passed, 354 s
    PASS  rtl          6 of 6 items passed, 367 s
    PASS  coverage     3 of 3 items passed, 367 s
    PASS  routing      5 of 5 items passed, 369 s
    PASS  power        8 of 8 items passed, 382 s
    PASS  ir           2 of 2 items passed, 471 s
    PASS  lvs          11 of 11 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 842 s
    PASS  drc          3 of 3 items passed, 1274 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=19968 die_area_um2=6.5439e+06 core_area_um2=6.5133e+06 cell_area_um2=5.2083e+05 wire_length_um=3.2894e+06 power_mw=229.48 period_ns=6.666 setup_slack_ns=0.21525 hold_slack_ns=0.090949 timed_endpoints=24987 exceptions=10 excepted_endpoints=80 max_delays_ns=6
    SIGNOFF PASS marinduque_llr_eco: 32 passed; not applicable: rebuilt, faults

``llr_port_eco``, release bars
------------------------------

``signoff run signoff/llr_port_eco.toml -j 12 --release --out build/signoff-release/llr_port_eco``::

    signoff 1.6d: llr_port_eco (block, ihp-sg13g2); logs in build/signoff-release/llr_port_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 19 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  parasitics   3 of 3 items passed, 60 s
    PASS  crossings    6 of 6 items passed, 62 s
    PASS  electrical   19 of 19 items passed, 62 s
    PASS  corners      12 of 12 items passed, 63 s
    PASS  slack        42 of 42 items passed, 65 s
    PASS  macros       7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  clocks       13 of 13 items passed, 122 s
    PASS  constrained  19 of 19 items passed, 122 s
    PASS  exceptions   3 of 3 items passed, 122 s
    PASS  sdc          23 of 23 items passed, 125 s
    PASS  frozen       5 of 5 items passed, 140 s
    PASS  bench        15 of 15 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  rtl          7 of 7 items passed, 258 s
    PASS  routing      6 of 6 items passed, 274 s
    PASS  drc          3 of 3 items passed, 343 s
    PASS  lvs          10 of 10 items passed, 352 s
    PASS  gatesim      22 of 22 items passed, 381 s
    PASS  power        4 of 4 items passed, 417 s
    PASS  ir           2 of 2 items passed, 455 s
    PASS  mutants      2 of 2 items passed, 476 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=29866 die_area_um2=1.19e+06 core_area_um2=1.1693e+06 cell_area_um2=5.7023e+05 wire_length_um=2.0529e+06 power_mw=40.044 period_ns=6.666 setup_slack_ns=0.16697 hold_slack_ns=0.14352 timed_endpoints=24401 exceptions=16 excepted_endpoints=56 max_delays_ns=6
    SIGNOFF PASS llr_port_eco: 31 passed; not applicable: rebuilt, levels, faults

``marinduque_llr_eco``, release bars
------------------------------------

``signoff run signoff/marinduque_llr_eco.toml -j 12 --release --out build/signoff-release/marinduque_llr_eco``::

    signoff 1.6d: marinduque_llr_eco (block, ihp-sg13g2); logs in build/signoff-release/marinduque_llr_eco
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 16 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  electrical   19 of 19 items passed, 81 s
    PASS  corners      12 of 12 items passed, 84 s
    PASS  slack        42 of 42 items passed, 85 s
    PASS  crossings    4 of 4 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  frozen       5 of 5 items passed, 162 s
    PASS  clocks       13 of 13 items passed, 163 s
    PASS  constrained  19 of 19 items passed, 163 s
    PASS  exceptions   3 of 3 items passed, 163 s
    PASS  sdc          28 of 28 items passed, 169 s
    PASS  bench        21 of 21 items passed, 213 s
    PASS  macros       11 of 11 items passed, 224 s
    PASS  gatesim      24 of 24 items passed, 340 s
    PASS  rtl          6 of 6 items passed, 352 s
    PASS  coverage     3 of 3 items passed, 359 s
    PASS  routing      5 of 5 items passed, 360 s
    PASS  power        8 of 8 items passed, 361 s
    PASS  ir           2 of 2 items passed, 424 s
    PASS  lvs          11 of 11 items passed, 491 s
    PASS  drc          3 of 3 items passed, 507 s
    PASS  mutants      2 of 2 items passed, 764 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=19968 die_area_um2=6.5439e+06 core_area_um2=6.5133e+06 cell_area_um2=5.2083e+05 wire_length_um=3.2894e+06 power_mw=229.48 period_ns=6.666 setup_slack_ns=0.21525 hold_slack_ns=0.090949 timed_endpoints=24987 exceptions=10 excepted_endpoints=80 max_delays_ns=6
    SIGNOFF PASS marinduque_llr_eco: 32 passed; not applicable: rebuilt, faults
