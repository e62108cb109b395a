Sign-off excerpts
=================

Whole runs of the installed sign-off command in the release run of 1.1: a
clean clone of commit 9e27f65 beside the locked limits, which rebuilt both
levels (partition ``final.odb`` MD5 ``f27a6655``, top ``d0797dd2``) and ran
each level's sign-off once, the partition first. The lines below are the
runs' verdict lines as printed, without the notes; the log folders, which
the command prints in full, are given below the project's ``build`` link.
The runs of release 1.0 and of the first outline are in the history of this
file.

``llr_port``
------------

``make signoff``, which runs ``signoff run signoff/llr_port.toml -j 12 --out build/signoff/llr_port``::

    signoff 1.6d: llr_port (block, ihp-sg13g2); logs in build/signoff/llr_port
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 13 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  crossings    6 of 6 items passed, 67 s
    PASS  macros       7 of 7 items passed, 73 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  corners      12 of 12 items passed, 81 s
    PASS  slack        42 of 42 items passed, 83 s
    PASS  constrained  19 of 19 items passed, 182 s
    PASS  clocks       13 of 13 items passed, 182 s
    PASS  exceptions   3 of 3 items passed, 182 s
    PASS  sdc          23 of 23 items passed, 182 s
    PASS  bench        15 of 15 items passed, 200 s
    PASS  rtl          7 of 7 items passed, 313 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  routing      6 of 6 items passed, 346 s
    PASS  lvs          10 of 10 items passed, 378 s
    PASS  gatesim      22 of 22 items passed, 381 s
    PASS  power        4 of 4 items passed, 527 s
    PASS  mutants      2 of 2 items passed, 583 s
    PASS  ir           2 of 2 items passed, 589 s
    PASS  drc          3 of 3 items passed, 863 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=28363 die_area_um2=1.19e+06 core_area_um2=1.1693e+06 cell_area_um2=5.4608e+05 wire_length_um=1.9268e+06 power_mw=40.379 period_ns=6.666 setup_slack_ns=0.47677 hold_slack_ns=0.13963 timed_endpoints=24401 exceptions=16 excepted_endpoints=56 max_delays_ns=6
    SIGNOFF PASS llr_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``marinduque_llr``
------------------

``runs/signoff.csv`` still held the top's figures of release 1.0, which the
``record`` check compares within 2 %, so the top's run of ``make signoff``
was stopped at its start and run on the same databases with ``--record``,
which writes the figures and leaves ``record`` unjudged. Commit 77f4ed8
records them. ``signoff run signoff/marinduque_llr.toml -j 14 --record --out build/signoff/marinduque_llr``::

    signoff 1.6d: marinduque_llr (block, ihp-sg13g2); logs in build/signoff/marinduque_llr
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  structure    7 of 7 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 43 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  electrical   19 of 19 items passed, 78 s
    PASS  corners      12 of 12 items passed, 79 s
    PASS  slack        42 of 42 items passed, 84 s
    PASS  crossings    4 of 4 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  clocks       13 of 13 items passed, 166 s
    PASS  constrained  19 of 19 items passed, 166 s
    PASS  bench        20 of 20 items passed, 166 s
    PASS  exceptions   3 of 3 items passed, 166 s
    PASS  sdc          28 of 28 items passed, 168 s
    PASS  macros       11 of 11 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 223 s
    PASS  gatesim      22 of 22 items passed, 308 s
    PASS  routing      5 of 5 items passed, 346 s
    PASS  rtl          6 of 6 items passed, 356 s
    PASS  power        8 of 8 items passed, 371 s
    PASS  ir           2 of 2 items passed, 469 s
    PASS  lvs          11 of 11 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 769 s
    PASS  drc          3 of 3 items passed, 1366 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=19933 die_area_um2=6.5439e+06 core_area_um2=6.5133e+06 cell_area_um2=5.2076e+05 wire_length_um=3.289e+06 power_mw=230.81 period_ns=6.666 setup_slack_ns=0.22077 hold_slack_ns=0.090949 timed_endpoints=24987 exceptions=10 excepted_endpoints=80 max_delays_ns=6
    SIGNOFF PASS marinduque_llr: 30 passed; not applicable: frozen, rebuilt, faults, record

Release bars
------------

After both levels passed, each was run again on the same databases with
the release bars, under which an open item fails. The first, lock and
record lines and the verdict, as printed (every other check passed):

``signoff run signoff/llr_port.toml -j 8 --release --out build/signoff-release/llr_port``::

    signoff 1.6d: llr_port (block, ihp-sg13g2); logs in build/signoff-release/llr_port
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=28363 die_area_um2=1.19e+06 core_area_um2=1.1693e+06 cell_area_um2=5.4608e+05 wire_length_um=1.9268e+06 power_mw=40.379 period_ns=6.666 setup_slack_ns=0.47677 hold_slack_ns=0.13963 timed_endpoints=24401 exceptions=16 excepted_endpoints=56 max_delays_ns=6
    SIGNOFF PASS llr_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``signoff run signoff/marinduque_llr.toml -j 12 --release --out build/signoff-release/marinduque_llr``::

    signoff 1.6d: marinduque_llr (block, ihp-sg13g2); logs in build/signoff-release/marinduque_llr
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=19933 die_area_um2=6.5439e+06 core_area_um2=6.5133e+06 cell_area_um2=5.2076e+05 wire_length_um=3.289e+06 power_mw=230.81 period_ns=6.666 setup_slack_ns=0.22077 hold_slack_ns=0.090949 timed_endpoints=24987 exceptions=10 excepted_endpoints=80 max_delays_ns=6
    SIGNOFF PASS marinduque_llr: 31 passed; not applicable: frozen, rebuilt, faults
