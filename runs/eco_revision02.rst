Functional ECO of revision 02
=============================

Revision 02 holds every stamp at an age of 253 ticks once it reaches 254, so
that a budget raised from 0 no longer sees wrapped ages (port pipeline
document, Held stamps), and reads ID revision 0x02. It was made as an ECO on
the routed databases of release 1.2 (partition ``final.odb`` MD5
``f27a6655``, top ``d0797dd2``), which ``make signoff`` still rebuilds from
the frozen sources. Every figure below is from the release run of commit
b864ecf unless it names another run; that run rebuilt the frozen databases
with their MD5s and the ECO's databases as the working build had them
(partition ``c4a587a9``, top ``678314fd``).

Method
------

``make eco-layout`` patches a copy of the sources (``eco/rtl.patch``,
``eco/tests.patch``), synthesizes each level's patched RTL with the flow's
synthesis script, and gives the new netlist the routed layout's scan
(``scripts/eco_target.py``: flop masters, chain order, the two lockup
latches, the scan outputs). The layout tool's netlist update then takes the
frozen ``final.odb`` to that netlist: it keeps every cell that still serves,
proves which nets are equal, and adds the gates that differ
(``flow/eco_function.tcl``). There are no spare cells, so the new gates take
free sites beside the logic that they join, on every layer. Fill is removed
first and placed again at the end. Start cells are locked for the whole
stage. Only the nets that join a new cell are repaired, because the
placement estimates would otherwise buffer nets that met every limit when
routed. The changed nets are routed incrementally and repaired on extracted
wires. The hold stages of the frozen flow follow with every cell in place
locked, then the frozen flow's finishing (fill, checks, extraction per
corner) and GDS. The partition's views are written from the ECO'd partition
and feed the top's ECO, whose only change is the ID.

Netlist difference
------------------

The layout tool's report of the update:

.. code-block:: text

   llr_port:
   [INFO ECO-0020] Of 21415 inputs of registers, blocks and output ports 166 get another
   signal. 1660 gates of the new netlist come, 0 signals are mended by a few gates, 2813
   inputs of gates move. The solver proved 1569 nets equal and gave up on 0.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 0 come, 0 go, 0 change
   their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.
   [INFO ECO-0023] Of 35407 cells 449 go and 1803 come; 1786 pins of cells that stay
   change nets; 3299 nets have other pins.

   marinduque_llr:
   [INFO ECO-0020] Of 25878 inputs of registers, blocks and output ports 0 get another
   signal. 5 gates of the new netlist come, 1 signals are mended by a few gates, 5
   inputs of gates move. The solver proved 493 nets equal and gave up on 0.
   [INFO ECO-0023] Of 30094 cells 0 go and 7 come; 5 pins of cells that stay change
   nets; 21 nets have other pins.

In the partition the 166 register inputs are the D inputs of the stamp
flops, the resend queue's stamps and the NACK commit register, which now take
the held value. In the top the ID constant changes bits 8 and 9 of the read
data's logic, which a few gates absorb. Synthesis of the patched partition
gave 29,870 cells against 28,367 (+1,503) and the same 4,124 flops.

What the ECO did
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off's ``frozen`` check)
     - llr_port
     - marinduque_llr
   * - cells added
     - 2,512
     - 7
   * - cells removed
     - 449
     - 0
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 4,824
     - 24
   * - ports, pins, pin order, outline, clock tree
     - unchanged
     - unchanged

Of the partition's 2,512 new cells, 1,803 come from the netlist difference
and the rest are buffers and sized gates of the repair on the new nets (618
buffers on 136 nets for slew, fanout and capacitance, then the setup repair).
The top's seven cells are the gates of the ID change; its hold stages found
nothing to repair.

The sign-off configurations ``signoff/llr_port_eco.toml`` and
``signoff/marinduque_llr_eco.toml`` hold these as goals: cells_moved at most
0 at both levels, cells_added at most 2,600 and 12, and nets_rerouted at most
5,000 and 60. The bounds are the figures above with some room for the
repair, which follows timing, and are derived from this run. ``keep`` holds
ports, pins, pin_order, outline and clock_tree. It does not hold placement,
because that class counts each start cell that goes and the change removes
the 449 gates of the logic it replaces; the goal cells_moved = 0 holds every
start cell that stays.

.. image:: eco_llr_port.png
   :alt: The ECO'd partition, its 2,512 new cells in red over the start cells

The picture (``make eco-picture``, drawn by ``scripts/eco_picture.py`` from
the ECO'd DEF) marks the new cells in red over the start cells in grey, with
the four replay SRAMs' origins in blue at the west edge. Most new cells lie
among the stamp flops of the slot table in the south part, the rest by the
resend queue and the tracker in the north part.

Before and after
----------------

Sign-off of each level, frozen (release 1.2's databases, rebuilt in the same
run) against the ECO (ns, worst slack of each kind; % of the supply):

.. list-table::
   :header-rows: 1

   * - figure
     - llr_port 1.2
     - llr_port ECO
     - top 1.2
     - top ECO
   * - setup, functional, slow / typ / fast
     - +0.477 / +0.689 / +0.801
     - +0.167 / +0.687 / +0.799
     - +0.221 / +0.538 / +0.709
     - +0.215 / +0.534 / +0.707
   * - hold, functional, slow / typ / fast
     - +0.363 / +0.240 / +0.141
     - +0.363 / +0.252 / +0.145
     - +0.234 / +0.176 / +0.091
     - +0.234 / +0.176 / +0.091
   * - setup, shift, slow / typ / fast
     - +5.508 / +5.699 / +5.807
     - +5.508 / +5.699 / +5.807
     - +3.905 / +4.781 / +5.239
     - +3.908 / +4.783 / +5.240
   * - hold, shift, slow / typ / fast
     - +0.363 / +0.232 / +0.140
     - +0.363 / +0.238 / +0.144
     - +0.234 / +0.176 / +0.091
     - +0.234 / +0.176 / +0.091
   * - worst slew, functional slow (limit)
     - 0.859 (1.0)
     - 0.859 (1.0)
     - 0.528 (0.595)
     - 0.528 (0.595)
   * - static IR drop VDD / VSS
     - 0.086 / 0.087
     - 0.090 / 0.088
     - 0.759 / 0.794
     - 0.758 / 0.792
   * - cell area (um2)
     - 546,076
     - 570,231
     - 520,764
     - 520,825
   * - utilization
     - 63.6 %
     - 65.7 %
     - 62.6 %
     - 62.6 %
   * - wire length (mm)
     - 1,926.8
     - 2,052.9
     - 3,289.0
     - 3,289.4
   * - power, test=workload, typical (mW)
     - 40.38
     - 40.04
     - 230.8
     - 229.5
   * - mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 15 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20

The partition's worst setup path is now the held stamps' own: from the tick
counter through the comparison of seven stamp bits to a stamp flop's write
enable (``u_tracker.tick[4]`` to ``u_slot_table.stamp[968]``), +0.167 ns at
the slow corner, where release 1.2 had +0.477 ns at a cell bus input. Every
other figure moves by a few picoseconds, through the new partition views at
the top.

The project's own checks on both builds (``make own-checks`` and ``make
eco-own-checks`` in the same run), all passing:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - ECO
   * - flat timing, setup functional slow / fast
     - +0.228 / +0.751
     - +0.166 / +0.750
   * - flat timing, hold functional slow / fast, shift fast
     - +0.234 / +0.091, +0.045
     - +0.234 / +0.091, +0.043
   * - core_clk insertion; skew in a partition, block-wide (slow)
     - 3.366; 0.214, 0.491
     - 3.366; 0.206, 0.480
   * - rx_clk insertion from the pin, worst (limit 0.9)
     - 0.865
     - 0.868
   * - lane windows: receive slack, spread; transmit slack, spread (worst)
     - +0.699, 0.137; +0.319, 0.232
     - +0.696, 0.137; +0.315, 0.234
   * - summed IR drop VDD / VSS (limit 3 %)
     - 0.846 / 0.882 %
     - 0.849 / 0.880 %
   * - utilization, partition / top (at least 62 %)
     - 63.6 / 62.6 %
     - 65.7 / 62.6 %

The ECO adds 24,155 um2 of cells to a partition (4.4 %), which takes its
utilization from 63.6 to 65.7 %; the outline is unchanged. Scan shift through
every chain and the reset check pass on the ECO's final netlists (``make
eco-gate``), and so do the route check and the floorplan and scan check.

Failed and unchecked
--------------------

The first ECO runs showed three faults of the flow, each mended before the
release run. With start cells free to move, the repair and legalization moved
21 cells of the top; they are now locked. With every net open to repair, the
placement estimates had the top's repair buffer 49 nets of untouched logic,
and its setup fell to -0.349 ns; only the ECO's nets are now repaired. With
the frozen flow's full hold margin, the top's hold stage buffered an SRAM
pin that the frozen layout held at 0.0999 ns against 0.100 ns, and the
buffer, its neighbours locked, stood far away and broke the slew limit (1.63
ns against 1.0 ns); the ECO now repairs ends under half of that margin.
Synthesis renumbers its gates, so a new gate could take the name of a
removed one and be taken for a start cell; the target netlist's new names
now have a prefix of their own.

The ECO'd netlists are proved equal to the patched RTL by eqcheck at both
levels (``make equivalence-eco``, certificates accepted). As a bad input, the
partition's ECO netlist was checked against the frozen RTL on the working
build: eqcheck found no proof (``Verdict: INCONCLUSIVE (exit 2)``), which the
flow counts as a failure, so the check does not pass on the wrong RTL; it did
not go on to name a difference.
