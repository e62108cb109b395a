Sign-off excerpts
=================

Whole runs of the installed sign-off command in the release run of 1.2: one
uninterrupted ``make signoff`` in a clean clone of commit 58e35b9 beside the
locked limits, which rebuilt both levels (partition ``final.odb`` MD5
``f27a6655``, top ``d0797dd2``, the same as release 1.1) and ran each
level's sign-off once, the partition first, then ``signoff run --release``
on each level and ``make views`` in the same clone. The lines below are the
runs' verdict lines as printed, without the notes; the log folders, which
the command prints in full, are given below the project's ``build`` link.
The runs of earlier releases are in the history of this file.

``llr_port``
------------

``make signoff``, which runs ``signoff run signoff/llr_port.toml -j 12 --out build/signoff/llr_port``::

    signoff 1.6d: llr_port (block, ihp-sg13g2); logs in build/signoff/llr_port
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 8 s
    PASS  structure    7 of 7 items passed, 15 s
    PASS  grid         7 of 7 items passed, 16 s
    PASS  antenna      1 of 1 items passed, 23 s
    PASS  crossings    6 of 6 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  macros       7 of 7 items passed, 43 s
    PASS  parasitics   3 of 3 items passed, 48 s
    PASS  corners      12 of 12 items passed, 49 s
    PASS  electrical   19 of 19 items passed, 49 s
    PASS  slack        42 of 42 items passed, 49 s
    PASS  constrained  19 of 19 items passed, 119 s
    PASS  clocks       13 of 13 items passed, 119 s
    PASS  sdc          23 of 23 items passed, 119 s
    PASS  exceptions   3 of 3 items passed, 119 s
    PASS  bench        15 of 15 items passed, 212 s
    PASS  routing      6 of 6 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  gatesim      22 of 22 items passed, 241 s
    PASS  power        4 of 4 items passed, 249 s
    PASS  ir           2 of 2 items passed, 282 s
    PASS  rtl          7 of 7 items passed, 294 s
    PASS  lvs          10 of 10 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 373 s
    PASS  drc          3 of 3 items passed, 604 s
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
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 8 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  grid         7 of 7 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 35 s
    PASS  parasitics   3 of 3 items passed, 46 s
    PASS  electrical   19 of 19 items passed, 48 s
    PASS  crossings    4 of 4 items passed, 48 s
    PASS  corners      12 of 12 items passed, 48 s
    PASS  slack        42 of 42 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 51 s
    PASS  clocks       13 of 13 items passed, 117 s
    PASS  exceptions   3 of 3 items passed, 120 s
    PASS  constrained  19 of 19 items passed, 120 s
    PASS  bench        20 of 20 items passed, 122 s
    PASS  sdc          28 of 28 items passed, 123 s
    PASS  macros       11 of 11 items passed, 182 s
    PASS  gatesim      22 of 22 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  rtl          6 of 6 items passed, 228 s
    PASS  routing      5 of 5 items passed, 230 s
    PASS  power        8 of 8 items passed, 236 s
    PASS  ir           2 of 2 items passed, 291 s
    PASS  lvs          11 of 11 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 634 s
    PASS  drc          3 of 3 items passed, 1074 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=19933 die_area_um2=6.5439e+06 core_area_um2=6.5133e+06 cell_area_um2=5.2076e+05 wire_length_um=3.289e+06 power_mw=230.81 period_ns=6.666 setup_slack_ns=0.22077 hold_slack_ns=0.090949 timed_endpoints=24987 exceptions=10 excepted_endpoints=80 max_delays_ns=6
    SIGNOFF PASS marinduque_llr: 31 passed; not applicable: frozen, rebuilt, faults

Release bars
------------

After both levels passed, each was run again on the same databases with
the release bars, under which an open item fails. The first line, the
lines of checks with nothing to judge, the lock and record lines and the
verdict, as printed (every other check passed):

``signoff run signoff/llr_port.toml -j 12 --release --out build/signoff-release/llr_port``::

    signoff 1.6d: llr_port (block, ihp-sg13g2); logs in build/signoff-release/llr_port
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=28363 die_area_um2=1.19e+06 core_area_um2=1.1693e+06 cell_area_um2=5.4608e+05 wire_length_um=1.9268e+06 power_mw=40.379 period_ns=6.666 setup_slack_ns=0.47677 hold_slack_ns=0.13963 timed_endpoints=24401 exceptions=16 excepted_endpoints=56 max_delays_ns=6
    SIGNOFF PASS llr_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``signoff run signoff/marinduque_llr.toml -j 12 --release --out build/signoff-release/marinduque_llr``::

    signoff 1.6d: marinduque_llr (block, ihp-sg13g2); logs in build/signoff-release/marinduque_llr
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=19933 die_area_um2=6.5439e+06 core_area_um2=6.5133e+06 cell_area_um2=5.2076e+05 wire_length_um=3.289e+06 power_mw=230.81 period_ns=6.666 setup_slack_ns=0.22077 hold_slack_ns=0.090949 timed_endpoints=24987 exceptions=10 excepted_endpoints=80 max_delays_ns=6
    SIGNOFF PASS marinduque_llr: 31 passed; not applicable: frozen, rebuilt, faults

Views
-----

``make views`` in the same clone, last lines, and the shift models' read-back
(``build/views/views_check.rpt``)::

    79 checks passed
    PASS model marinduque_llr shift slow: 1020 port checks, largest difference -0.0095 ns at tx_data_3[1] setup (23.2693 against 23.2598); ...; tolerance 0.010 ns
    PASS model marinduque_llr shift typ: 1020 port checks, largest difference -0.0043 ns at s_axil_wvalid setup (29.7857 against 29.7814); ...; tolerance 0.010 ns
    PASS model marinduque_llr shift fast: 1020 port checks, largest difference -0.0024 ns at s_axil_wvalid setup (29.4822 against 29.4798); ...; tolerance 0.010 ns
    PASS sdc marinduque_llr func slow: 1028 port checks, largest difference +0.0000 ns at up_out_valid hold (1.4923 against 1.4923); tolerance 0.005 ns
