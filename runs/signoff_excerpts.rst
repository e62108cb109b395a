Sign-off excerpts
=================

Runs of the installed sign-off command in the release run of 1.4: one
``make signoff`` in a clean clone of commit 08891d4 beside the locked limits,
which rebuilt release 1.2's levels, release 1.3's ECO levels and the 165 MHz
grade's levels and ran each configuration's sign-off once, in the order
below, and, beside it on the same build once the layouts stood, ``signoff run
--release`` on both grade configurations. The lines are the runs' verdict
lines as printed, with the failing items but without the notes. The runs of
earlier releases are in the history of this file.

``llr_port``
------------

``make signoff``::

    signoff 1.6d: llr_port (block, ihp-sg13g2); logs in build/signoff/llr_port
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 66 s
    PASS  crossings    6 of 6 items passed, 99 s
    PASS  macros       7 of 7 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 117 s
    PASS  electrical   19 of 19 items passed, 119 s
    PASS  corners      12 of 12 items passed, 122 s
    PASS  slack        42 of 42 items passed, 127 s
    PASS  clocks       13 of 13 items passed, 224 s
    PASS  constrained  19 of 19 items passed, 224 s
    PASS  exceptions   3 of 3 items passed, 224 s
    PASS  sdc          23 of 23 items passed, 226 s
    PASS  bench        15 of 15 items passed, 382 s
    PASS  rtl          7 of 7 items passed, 477 s
    PASS  lvs          10 of 10 items passed, 502 s
    PASS  routing      6 of 6 items passed, 564 s
    PASS  coverage     3 of 3 items passed, 569 s
    PASS  gatesim      22 of 22 items passed, 591 s
    PASS  power        4 of 4 items passed, 650 s
    PASS  ir           2 of 2 items passed, 725 s
    PASS  mutants      2 of 2 items passed, 769 s
    PASS  drc          3 of 3 items passed, 1288 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS llr_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``marinduque_llr``
------------------

``make signoff``::

    signoff 1.6d: marinduque_llr (block, ihp-sg13g2); logs in build/signoff/marinduque_llr
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  antenna      1 of 1 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 145 s
    PASS  electrical   19 of 19 items passed, 149 s
    PASS  corners      12 of 12 items passed, 156 s
    PASS  slack        42 of 42 items passed, 156 s
    PASS  crossings    4 of 4 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  macros       11 of 11 items passed, 400 s
    PASS  clocks       13 of 13 items passed, 407 s
    PASS  exceptions   3 of 3 items passed, 408 s
    PASS  constrained  19 of 19 items passed, 412 s
    PASS  sdc          28 of 28 items passed, 421 s
    PASS  bench        20 of 20 items passed, 424 s
    PASS  coverage     3 of 3 items passed, 464 s
    PASS  rtl          6 of 6 items passed, 657 s
    PASS  gatesim      22 of 22 items passed, 678 s
    PASS  routing      5 of 5 items passed, 751 s
    PASS  power        8 of 8 items passed, 767 s
    PASS  ir           2 of 2 items passed, 976 s
    PASS  lvs          11 of 11 items passed, 1071 s
    PASS  mutants      2 of 2 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 2853 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS marinduque_llr: 31 passed; not applicable: frozen, rebuilt, faults

``llr_port_eco``
----------------

``make signoff``::

    signoff 1.6d: llr_port_eco (block, ihp-sg13g2); logs in build/signoff/llr_port_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  macros       7 of 7 items passed, 121 s
    PASS  parasitics   3 of 3 items passed, 140 s
    PASS  crossings    6 of 6 items passed, 141 s
    PASS  electrical   19 of 19 items passed, 144 s
    PASS  corners      12 of 12 items passed, 151 s
    PASS  slack        42 of 42 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  constrained  19 of 19 items passed, 269 s
    PASS  exceptions   3 of 3 items passed, 270 s
    PASS  clocks       13 of 13 items passed, 270 s
    PASS  sdc          23 of 23 items passed, 291 s
    PASS  frozen       5 of 5 items passed, 319 s
    PASS  bench        16 of 16 items passed, 372 s
    PASS  coverage     3 of 3 items passed, 473 s
    PASS  rtl          7 of 7 items passed, 514 s
    PASS  routing      6 of 6 items passed, 567 s
    PASS  lvs          10 of 10 items passed, 804 s
    PASS  gatesim      24 of 24 items passed, 848 s
    PASS  power        4 of 4 items passed, 868 s
    PASS  ir           2 of 2 items passed, 990 s
    PASS  mutants      2 of 2 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1530 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS llr_port_eco: 31 passed; not applicable: rebuilt, levels, faults

``marinduque_llr_eco``
----------------------

``make signoff``::

    signoff 1.6d: marinduque_llr_eco (block, ihp-sg13g2); logs in build/signoff/marinduque_llr_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  slack        42 of 42 items passed, 128 s
    PASS  corners      12 of 12 items passed, 129 s
    PASS  crossings    4 of 4 items passed, 134 s
    PASS  clocks       13 of 13 items passed, 280 s
    PASS  exceptions   3 of 3 items passed, 281 s
    PASS  constrained  19 of 19 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  sdc          28 of 28 items passed, 305 s
    PASS  frozen       5 of 5 items passed, 365 s
    PASS  bench        21 of 21 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 414 s
    PASS  rtl          6 of 6 items passed, 485 s
    PASS  macros       11 of 11 items passed, 488 s
    PASS  gatesim      24 of 24 items passed, 591 s
    PASS  routing      5 of 5 items passed, 604 s
    PASS  power        8 of 8 items passed, 641 s
    PASS  ir           2 of 2 items passed, 783 s
    PASS  lvs          11 of 11 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 1213 s
    PASS  drc          3 of 3 items passed, 2295 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS marinduque_llr_eco: 32 passed; not applicable: rebuilt, faults

``llr_port_165``
----------------

``make signoff``::

    signoff 1.6d: llr_port_165 (block, ihp-sg13g2); logs in build/signoff/llr_port_165
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 16 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  crossings    6 of 6 items passed, 64 s
    PASS  macros       7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  parasitics   3 of 3 items passed, 83 s
    PASS  electrical   19 of 19 items passed, 84 s
    PASS  slack        42 of 42 items passed, 86 s
    PASS  corners      12 of 12 items passed, 89 s
    PASS  constrained  19 of 19 items passed, 192 s
    PASS  clocks       13 of 13 items passed, 193 s
    PASS  exceptions   3 of 3 items passed, 196 s
    PASS  sdc          23 of 23 items passed, 198 s
    PASS  rtl          7 of 7 items passed, 420 s
    PASS  routing      6 of 6 items passed, 441 s
    PASS  bench        16 of 16 items passed, 444 s
    PASS  coverage     3 of 3 items passed, 451 s
    PASS  lvs          10 of 10 items passed, 476 s
    PASS  gatesim      24 of 24 items passed, 683 s
    PASS  power        4 of 4 items passed, 714 s
    PASS  ir           2 of 2 items passed, 784 s
    PASS  mutants      2 of 2 items passed, 854 s
    PASS  drc          3 of 3 items passed, 1118 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS llr_port_165: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``marinduque_llr_165``
----------------------

``make signoff``::

    signoff 1.6d: marinduque_llr_165 (block, ihp-sg13g2); logs in build/signoff/marinduque_llr_165
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  electrical   19 of 19 items passed, 109 s
    PASS  crossings    4 of 4 items passed, 113 s
    PASS  slack        42 of 42 items passed, 114 s
    PASS  corners      12 of 12 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  clocks       13 of 13 items passed, 303 s
    PASS  exceptions   3 of 3 items passed, 305 s
    PASS  constrained  19 of 19 items passed, 306 s
    PASS  macros       11 of 11 items passed, 310 s
    PASS  sdc          28 of 28 items passed, 315 s
    PASS  rtl          6 of 6 items passed, 425 s
    PASS  bench        21 of 21 items passed, 485 s
    PASS  routing      5 of 5 items passed, 501 s
    PASS  gatesim      24 of 24 items passed, 562 s
    PASS  coverage     3 of 3 items passed, 573 s
    PASS  power        8 of 8 items passed, 601 s
    PASS  ir           2 of 2 items passed, 745 s
    PASS  lvs          11 of 11 items passed, 835 s
    PASS  mutants      2 of 2 items passed, 1246 s
    PASS  drc          3 of 3 items passed, 2619 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 250.91, recorded as 75.1 (within 1.5)
    SIGNOFF FAIL marinduque_llr_165 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

``llr_port_165``, ``--release``
-------------------------------

``signoff run signoff/llr_port_165.toml --release -j 6 --out build/release/llr_port_165``::

    signoff 1.6d: llr_port_165 (block, ihp-sg13g2); logs in build/release/llr_port_165
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 406 s
    PASS  macros       7 of 7 items passed, 861 s
    PASS  rtl          7 of 7 items passed, 1047 s
    PASS  power        4 of 4 items passed, 1088 s
    PASS  electrical   19 of 19 items passed, 1117 s
    PASS  parasitics   3 of 3 items passed, 1118 s
    PASS  slack        42 of 42 items passed, 1118 s
    PASS  corners      12 of 12 items passed, 1119 s
    PASS  lvs          10 of 10 items passed, 1180 s
    PASS  crossings    6 of 6 items passed, 1233 s
    PASS  routing      6 of 6 items passed, 1340 s
    PASS  exceptions   3 of 3 items passed, 1353 s
    PASS  constrained  19 of 19 items passed, 1354 s
    PASS  clocks       13 of 13 items passed, 1354 s
    PASS  sdc          23 of 23 items passed, 1354 s
    PASS  drc          3 of 3 items passed, 1436 s
    PASS  bench        16 of 16 items passed, 1464 s
    PASS  ir           2 of 2 items passed, 1497 s
    PASS  coverage     3 of 3 items passed, 1517 s
    PASS  gatesim      24 of 24 items passed, 1596 s
    PASS  mutants      2 of 2 items passed, 1829 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS llr_port_165: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``marinduque_llr_165``, ``--release``
-------------------------------------

``signoff run signoff/marinduque_llr_165.toml --release -j 6 --out build/release/marinduque_llr_165``::

    signoff 1.6d: marinduque_llr_165 (block, ihp-sg13g2); logs in build/release/marinduque_llr_165
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  antenna      1 of 1 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  crossings    4 of 4 items passed, 166 s
    PASS  parasitics   3 of 3 items passed, 257 s
    PASS  electrical   19 of 19 items passed, 258 s
    PASS  slack        42 of 42 items passed, 260 s
    PASS  corners      12 of 12 items passed, 260 s
    PASS  clocks       13 of 13 items passed, 572 s
    PASS  exceptions   3 of 3 items passed, 573 s
    PASS  constrained  19 of 19 items passed, 574 s
    PASS  sdc          28 of 28 items passed, 585 s
    PASS  drc          3 of 3 items passed, 989 s
    PASS  macros       11 of 11 items passed, 1045 s
    PASS  routing      5 of 5 items passed, 1139 s
    PASS  rtl          6 of 6 items passed, 1187 s
    PASS  bench        21 of 21 items passed, 1194 s
    PASS  coverage     3 of 3 items passed, 1216 s
    PASS  power        8 of 8 items passed, 1235 s
    PASS  gatesim      24 of 24 items passed, 1255 s
    PASS  lvs          11 of 11 items passed, 1285 s
    PASS  ir           2 of 2 items passed, 1412 s
    PASS  mutants      2 of 2 items passed, 1938 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 250.91, recorded as 75.1 (within 1.5)
    SIGNOFF FAIL marinduque_llr_165 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

