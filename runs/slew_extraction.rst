Slew limit and corner extraction
================================

Release 1.0 left the top's slew limit open: sign-off read 16 pins over 1 ns
at the slow corner in functional mode (worst ``limit_repeater15966/A`` at
1.362 ns) and two partition inputs over their model's limit in shift mode
(``u_port_0/cell_data[88]`` at 1.035 ns against 0.9995 ns). The flow's slew
survey had passed all of them. This record compares the two extractions on
those nets, names the causes and gives the runs that closed the limit.

Extraction compared
-------------------

Sign-off extracts the routed layout once, with the kit's nominal rules
(``IHP_rcx_patterns.rules``, the same file as the platform's
``rcx_patterns.rules``) and cut resistances of 22 ohm (Cont), 20 ohm (Via1 to
Via4), 4 ohm (TopVia1) and 2.2 ohm (TopVia2), the technology LEF's values. It
writes that one result for every corner and scales only the capacitance, by
1.12 at the slow corner and by 0.88 at the fast one (the ``*C_UNIT`` lines of
its SPEF files); resistance is the same at every corner.

The flow's post-route stages extracted with the same rules and the same cut
resistances, but at nominal capacitance for every corner. On the release
top, the flow's extraction against sign-off's typical SPEF (29,980 nets):

.. list-table::
   :header-rows: 1

   * - flow over sign-off, typical
     - 5th percentile
     - median
     - 95th percentile
   * - net capacitance (13,871 nets over 5 fF)
     - 0.993
     - 1.030
     - 1.113
   * - net resistance (nets over 20 ohm)
     - 0.987
     - 0.995
     - 0.999

So the two extractors agree to a few per cent at nominal, and the
difference at the slow corner is the 1.12 on capacitance. The failing nets,
with sign-off's own timer and constraints run on the release layout
(slow corner, functional mode):

.. list-table::
   :header-rows: 1

   * - pin
     - driver
     - R flow / sign-off (ohm)
     - C flow nominal / sign-off slow (fF)
     - slew flow nominal / flow x1.12 / sign-off (ns)
   * - ``limit_repeater15966/A``
     - ``sg13g2_sdfrbpq_1``
     - 1192 / 1199
     - 185.2 / 205.3
     - 1.235 / 1.375 / 1.362
   * - ``u_hub_ingress.beat_data[58]`` flop, Q
     - ``sg13g2_sdfrbpq_1``
     - 803 / 807
     - 172.5 / 191.6
     - 1.140 / 1.269 / 1.259
   * - ``limit_repeater15969/A``
     - ``sg13g2_sdfrbpq_1``
     - 1284 / 1293
     - 159.7 / 172.4
     - 1.077 / 1.197 / 1.158
   * - ``limit_repeater15950/A``
     - ``sg13g2_sdfrbpq_1``
     - 1082 / 1095
     - 152.5 / 166.6
     - 1.027 / 1.142 / 1.116
   * - ``limit_repeater15973/A``
     - ``sg13g2_sdfrbpq_1``
     - 947 / 957
     - 148.8 / 154.6
     - 1.000 / 1.112 / 1.036
   * - ``u_port_0/cell_data[88]``
     - ``sg13g2_inv_8``
     - 2470 / 2493
     - 352.5 / 392.4
     - 0.912 / 1.023 / 1.035
   * - ``u_port_0/cell_data[55]``
     - ``sg13g2_inv_8``
     - 2611 / 2630
     - 345.4 / 383.6
     - 0.906 / 1.012 / 1.018

With its capacitance scaled by 1.12, the flow reads these slews from 3 %
below to 1.2 % above sign-off. The same layout in the router's own timer and
in OpenSTA gave the same slews to 1 ps, so the timers do not differ.

Three causes
------------

- Corner. The flow read the slow corner at nominal capacitance, 10 to 12 %
  below sign-off on these nets.
- No second look. Even at nominal capacitance the release layout reads
  1.235 ns at ``limit_repeater15966/A``. The last look of the slew repair put
  a repeater halfway to the loads but left the driver, a scan flop of the
  smallest size, on a wire that the router then took 973 um round for a
  distance of 220 um, and nothing read the slews after that round.
- Order. The slew repair ran after hold repair. At the partition's worst
  SRAM data pin (``u_replay.g_bank[2].u_sram.u_macro/A_DIN[20]``) hold read
  +0.17 ns after the hold repair and +0.05 ns after the slew repair, whose
  stronger driver on a nearby net came last (sign-off: +0.035 ns). The
  fast-corner capacitance (0.88) took another 0.02 ns off that pin.

Fixes
-----

- Extraction rules for each corner (``flow/corner_rules.py``): the kit's rules
  with every capacitance of their tables scaled by the corner's factor,
  written for each router session. Every session reads its corner's rules,
  so estimates before routing, the clock tree, every repair, every
  extraction after routing, the partition's timing views and the hand-off
  SPEF files all follow sign-off's corners. On the release top, an extraction
  with the slow rules gave exactly 1.1200 times the nominal capacitance on
  every net and the same resistance (to 0.08 %).
- The slew repair holds every pin, driver outputs too, to 95 % of its own
  limit: 1 ns, the SRAM pins' 0.5952 ns and the partition inputs' limits from
  its timing model. It runs in rounds, each read on its new extraction; a
  long wire gets an ``sg13g2_buf_8`` at its source and repeaters every
  600 um; a round stays only if it leaves fewer pins over the limit, or as
  many at a lower worst share, and is taken back with its wiring otherwise;
  new cells beside a driver in the hub strip join its fence.
- Order: slew repair on the routed layout after the clock ECO, then hold
  repair at the fast corner and in shift mode, then a second slew round.

Runs
----

All runs are on the frozen RTL and the synthesized netlists of the release.
The partition came out the same in every run from the corner rules on
(``final.odb`` MD5 ``f27a6655``); its repairs left no pin over 88 % of its
limit. The top's runs, named by their build:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow (gcell tracks)
     - slews after the last slew repair
     - outcome
   * - release 1.0
     - nominal extraction, survey at 85 % of 1 ns on load pins
     - 374
     - 16 pins over in sign-off, worst 1.362 ns
     - open
   * - b11-1
     - corner rules, survey at 90 % of each pin's limit with ``repair_design``
       in the slew repair, core one row inside the outline at the south and
       north
     - 65
     - before the repair 18 nets over 90 %, none over the limit (worst 0.985
       of it); after the first round 41 pins over, worst 1.794
     - stopped in the third round with over 1,000 router violations
   * - b11-2
     - survey at 95 %, rounds taken back when they leave slews worse
     - 65
     - round undone (``repair_design`` had added 24 cells, 43 pins over
       after it); worst 0.954 of a limit
     - sign-off slack and electrical pass: setup +0.221 ns, hold +0.091 ns
   * - b11-3, b13
     - the slew repair mends only the nets it finds, without ``repair_design``
     - 65
     - round kept (5 cells changed, 8 nets routed again); worst 0.924 of a
       limit, 0.924 after the hold repairs
     - the layout of this release (top ``final.odb`` MD5 ``47e44c5e``, the
       same in both runs)
   * - b12-1
     - core 0.84 um inside the outline at the south and north (rows rebuilt
       from the core's corner)
     - 179
     - 4 pins over, worst 1.272 of a limit (a ``sg13g2_nand3_1`` on 354 um of
       wire, a ``sg13g2_buf_4`` on 2,116 um); each round undone: a grown
       flop and a new buffer were legalized 219 and 228 um from their places
     - rejected
   * - b12-2
     - as b12-1, global-route repair keeping 20 % of the slew limit in hand
     - 263
     - 8 pins over, worst 1.245; final setup -0.498 ns
     - rejected
   * - b12-3
     - as b12-1, cells within 10 um of a new cell free in legalisation
     - 179
     - 4 pins over; the round moved input buffers by up to 194 um and was
       undone
     - rejected
   * - b12-4
     - as b12-1, the routed repair with its extra rounds
     - 179
     - its second and third rounds undone, 2 pins left; 4 over after the
       slew repair
     - rejected; the extra rounds stay in the flow, which they leave
       unchanged in b13

The 0.84 um margins took 2.94 um of routing from the band's top edge, where
the margin holds tracks and no cells: the top's global route had 1,537,277
gcell tracks of resource against 1,568,259 with the one-row margin, and its
overflow rose from 65 to 179, all in the band. The layout keeps the one-row
margin. Its die is 3,838.56 by 1,704.78 um (6.544 mm2, the die-area goal
6.590 mm2). Utilization is counted over the core, as in the partition: 62.6 %
over the core less the partitions, and 61.6 % if the margin without rows is
counted as well.

Global routing keeps 65 gcell tracks of overflow at the top (Metal2 3,
Metal3 13, Metal5 49), in the band's bottom over port 1, from x = 1,332 to
1,411 um, where 32 or 33 wires ask for 30 or 31 tracks of a gcell edge.
Detailed routing ends with no violation. The band cannot grow at 62 %, and
its only horizontal layers are Metal3 and Metal5; TopMetal2, above them,
carries the supply straps that the chip feeds and is not a signal layer of
the block.

Before and after
----------------

Sign-off figures of the top, release 1.0 against the release run of 1.1
(commit 9e27f65 rebuilt in a clean clone):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS, 30 checks
   * - pins over a slew limit, functional / shift, slow corner
     - 16 (worst 1.362 ns) / 2 (worst 1.035 ns against 0.9995 ns)
     - 0 / 0, at every corner; least slew slack 0.07 ns (an SRAM address pin, 0.53 ns against 0.595 ns)
   * - worst setup, functional, slow / typical / fast (ns)
     - +0.049 / +0.461 / +0.647
     - +0.221 / +0.538 / +0.709
   * - worst hold, functional, slow / typical / fast (ns)
     - +0.075 / +0.165 / +0.048
     - +0.234 / +0.176 / +0.091
   * - global route overflow (gcell tracks)
     - 374
     - 65
   * - partition hold at the fast corner (ns)
     - +0.035
     - +0.140
   * - die (mm2)
     - 6.513
     - 6.544
   * - shapes past the outline
     - 31,025 GDS shapes on 17 layers, up to 0.630 um
     - none

Not done
--------

- The long buses were not given a driver and repeaters before routing:
  global-route repair with a fifth of the slew limit in hand (b12-2) made
  the band worse, and the routed slew repair with a strong driver at the
  source covers the long wires that are over.
- No signal runs on TopMetal2.
