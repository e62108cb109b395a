Sign-off excerpts
=================

Whole runs of the installed sign-off command in the release run: ``make signoff``
in a clean clone of commit 87361bc, which rebuilt both levels (partition
``final.odb`` MD5 ``4b405885``, top ``1687d04f``) and ran each level's
sign-off once, the partition first. The lines below are the runs' verdict
lines as printed, without the notes. The runs of the first outline
(``droute-06`` and ``droute-t1``) are in the history of this file.

``llr_port``
------------

``signoff run signoff/llr_port.toml -j 12 --out build/signoff/llr_port``::

    signoff 1.6d: llr_port (block, ihp-sg13g2); logs in build/signoff/llr_port
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 11 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  antenna      1 of 1 items passed, 28 s
    PASS  crossings    6 of 6 items passed, 40 s
    PASS  macros       7 of 7 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  parasitics   3 of 3 items passed, 50 s
    PASS  electrical   19 of 19 items passed, 52 s
    PASS  corners      12 of 12 items passed, 52 s
    PASS  slack        42 of 42 items passed, 53 s
    PASS  constrained  19 of 19 items passed, 106 s
    PASS  clocks       13 of 13 items passed, 107 s
    PASS  exceptions   3 of 3 items passed, 113 s
    PASS  sdc          23 of 23 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  rtl          7 of 7 items passed, 185 s
    PASS  routing      6 of 6 items passed, 207 s
    PASS  bench        15 of 15 items passed, 213 s
    PASS  lvs          10 of 10 items passed, 263 s
    PASS  gatesim      22 of 22 items passed, 282 s
    PASS  power        4 of 4 items passed, 320 s
    PASS  ir           2 of 2 items passed, 361 s
    PASS  mutants      2 of 2 items passed, 426 s
    PASS  drc          3 of 3 items passed, 648 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=28363 die_area_um2=1.19e+06 core_area_um2=1.1693e+06 cell_area_um2=5.423e+05 wire_length_um=1.9213e+06 power_mw=39.719 period_ns=6.666 setup_slack_ns=0.29755 hold_slack_ns=0.034845 timed_endpoints=24401 exceptions=16 excepted_endpoints=56 max_delays_ns=6
    SIGNOFF PASS llr_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

``marinduque_llr``
------------------

``signoff run signoff/marinduque_llr.toml -j 12 --out build/signoff/marinduque_llr``::

    signoff 1.6d: marinduque_llr (block, ihp-sg13g2); logs in build/signoff/marinduque_llr
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 47 s
    PASS  crossings    4 of 4 items passed, 79 s
    PASS  parasitics   3 of 3 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 84 s
    OPEN  electrical   17 of 19 items passed, 85 s
            fail slew/func/slow_1p08V_125C: 16 pins over; worst limit_repeater15966/A 1.362 ns (at most 1), u_hub_ingress.beat_data[52]$_DFF_P_/Q 1.346 ns (at most 1) [open: 16 pins over the 1 ns slew limit at the slow corner in sign-off, the worst limit_repeater15966/A at 1.362 ns: the routed slew survey reads slews 10 to 20 % below sign-off's extraction, and the repeaters that it puts on the band's long wires hang behind weak drivers; a survey at 75 % left 613 router violations in the band and a last look that made drivers stronger left more pins over (droute-09)]
            fail slew/shift/slow_1p08V_125C: 2 pins over; worst u_port_0/cell_data[88] 1.035 ns (at most 0.9995), u_port_0/cell_data[55] 1.018 ns (at most 0.9996) [open: 16 pins over the 1 ns slew limit at the slow corner in sign-off, the worst limit_repeater15966/A at 1.362 ns: the routed slew survey reads slews 10 to 20 % below sign-off's extraction, and the repeaters that it puts on the band's long wires hang behind weak drivers; a survey at 75 % left 613 router violations in the band and a last look that made drivers stronger left more pins over (droute-09)]
    PASS  corners      12 of 12 items passed, 85 s
    PASS  slack        42 of 42 items passed, 88 s
    PASS  bench        20 of 20 items passed, 99 s
    PASS  macros       11 of 11 items passed, 126 s
    PASS  clocks       13 of 13 items passed, 186 s
    PASS  constrained  19 of 19 items passed, 186 s
    PASS  exceptions   3 of 3 items passed, 187 s
    PASS  sdc          28 of 28 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  gatesim      22 of 22 items passed, 217 s
    PASS  rtl          6 of 6 items passed, 280 s
    PASS  power        8 of 8 items passed, 305 s
    PASS  routing      5 of 5 items passed, 313 s
    PASS  ir           2 of 2 items passed, 383 s
    PASS  lvs          11 of 11 items passed, 434 s
    PASS  mutants      2 of 2 items passed, 745 s
    PASS  drc          3 of 3 items passed, 1230 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_lane_cycles_per_cell=10 bench_retransmit_cycles=14 synth_cells=19933 die_area_um2=6.5133e+06 core_area_um2=6.5133e+06 cell_area_um2=5.1846e+05 wire_length_um=3.3788e+06 power_mw=227.86 period_ns=6.666 setup_slack_ns=0.049 hold_slack_ns=0.048057 timed_endpoints=24987 exceptions=10 excepted_endpoints=80 max_delays_ns=6
    SIGNOFF OPEN marinduque_llr (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults
