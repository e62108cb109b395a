165 MHz grade: trial netlist and floorplan
==========================================

The grade was synthesized from revision 02's sources with the 165 MHz
constraints and laid out by the 150 MHz flow's stage scripts with the grade's
settings (``make grade-layout``, folder ``build/g165``). These are the runs
that set its floorplan and clock tree, in order. Timing is the flow's own, at
the slow corner with 5 % OCV, 3 % uncertainty and scan flops in place.

Synthesis
---------

Synthesis at 165 MHz gives the same netlist size as at 150 MHz: the partition
has 29,895 cells (29,870 at 150 MHz), 4,124 flops and 444,800 um2 of cells
(flops at their plain size), the top 19,967 cells, 4,592 flops and 360,736
um2. The synthesizer's estimate missed the partition's clock by 0.15 ns at the
transmit pins (``u_formatter.tx_data[0]`` to ``tx_data[0]``) and met the top's
with 0.01 ns. The outline of the 150 MHz rules (partition sized at 63 % with
the 150 MHz growth) is 762.24 x 1,606.5 um for the partition and 3,837.6 x
1,742.6 um (6.72 mm2, 2.19:1) for the die.

Runs
----

Run 1, the 150 MHz settings with the grade's constraints. The placed partition
met timing with +0.136 ns (SRAM reads) and the top missed by 0.013 ns (SRAM
reads). After the tree the top's upstream SRAM read missed by 0.226 ns::

    u_upstream_buffer.u_upstream_ram_0.u_macro/B_CLK   3.097  (clock arrival)
    B_DOUT[23]                                  5.571  8.668
    u_upstream_buffer.read_data[23]/CLK                 2.738  (capture clock)
    library setup time                                 -0.321
    slack (VIOLATED)                                   -0.226

The SRAM clock pin had joined a leaf 0.36 ns later than its read registers'.
Repair at global route then worked on the SRAM reads and on the hub
ingress's credit loop, and the route overflowed by 115 tracks (Metal5 85,
Metal3 25); detailed routing left 651 violations, 1,100 to 1,750 in the ECO
stages after it, and the run was stopped. The partition routed clean with
+0.011 ns. Its transmit pins read +0.135 ns against the block's window at the
partition pins, and its core reset recovery +0.117 ns with a 4.1 ns budget.

Fix: SRAM clocks taken early (``flow/clock_tree_165.tcl``). After the tree
each SRAM clock pin moved to a net of its own tree that put it ahead of its
read registers, at most 0.25 ns (runs 2 to 5; run 6 changed the means).

Run 2, early SRAM clocks at 0.15 ns. The top's SRAMs came 0.150 to 0.169 ns
ahead of their read registers, its tree stage read -0.062 ns (ingress SRAM
reads), the global route overflowed by 13 tracks and the detailed route
ended clean. The slew survey of the routed layout then found 99 pins over
their limit, worst 2.125 ns, on nets from the hub strip to the channel above
the lowest SRAM: ``u_hub_ingress.beat_data[75]`` runs 1,601 um for 240 um
between its pins, round the SRAM, whose Metal1 to Metal4 are blocked and
whose TopMetal1 tracks were full. The repair moved cells up to 229 um, since
no place was free nearer, and the route went to 1,800 to 2,200 violations; the
run was stopped. The partition missed by 0.040 ns at its transmit pins, by
0.038 ns at ``cell_valid`` with a 4.1 ns budget, and by 0.029 ns on a read of
an SRAM taken only 0.09 ns early. The top held its cells at 60.9 % of its
share of the die, below the specified 62 %.

Fixes: the partition's budgets derived from the top's (doc: Marinduque-LLR at
165 MHz, section Budgets): the transmit window at the partition pins moved by
the top's lane cells, which delay tx_clk 0.17 to 0.38 ns more than the data,
4.0 ns for the cell bus inputs and 3.5 ns for ``core_rst_n``; each SRAM clock
on the tap that gives its reads the most slack within 0.25 ns; the
partition's logic strip 10 um wider, so that the partitions and the hub column
stand 19 um lower, and the band one row lower, which takes 0.027 mm2 out of the
top's share.

Run 3, with those fixes. The partition is 771.84 x 1,587.6 um and routed
clean with +0.011 ns (SRAM reads, the SRAMs 0.12 to 0.14 ns early). The die
is 3,876.0 x 1,719.9 um (6.67 mm2, 2.25:1), and the top's tree stage met
timing with +0.003 ns, its SRAMs 0.16 to 0.19 ns early. At global route the
hub ingress's credit loop read -1.531 ns
(``u_hub_ingress.class_q[2]`` to ``u_hub_ingress.credits[2][5]``): the share
credits stand one register behind the hub pins' first registers, outside the
strip's cone, and had settled in the channel above the lowest SRAM, so their
loop through the port ready registers in the strip crossed it twice.

Fix: the hub ingress whole in the strip (``flow/top_regions_165.tcl``, setting
``strip_modules``): its registers join the strip with the logic in front of
their data inputs.

Run 4, the hub ingress in the strip. The tree stage met timing with +0.062
ns and the credit loop left the worst paths, but with the band one row lower
the global route overflowed by 177 tracks (Metal5 108, Metal3 60), the
tightest area in the band over port 2 at 146 % of what detailed routing can
fill; the run was stopped. The band keeps its 150 MHz height, and the top's
62 % comes instead from partitions sized at 65 % (``sizing_utilization``),
which leaves them 762.24 x 1,557.4 um and the die 3,837.6 x 1,693.4 um
(6.50 mm2, 2.27:1), with the top's grown estimate at 62.4 %.

Runs 5 and 6, the SRAM clock's tap. In the denser partition the nets above
the SRAMs' leaves had eight loads each, so no tap with room lay 0.10 to 0.25
ns ahead and every SRAM kept its leaf; the routed partition met timing with
+0.001 ns on a read. A buffered tap from an upper net read 0.24 ns ahead when
chosen, but the buffer's 520 um wire from its net's driver made it 0.06 ns
late after the repair, and the routed read missed by 0.158 ns.

Fix: the read registers are taken behind the SRAM clock instead. Their clock
pins move, leaf by leaf, behind a buffer of their own (``insert_buffer
-load_pins``), each the cell of ``sg13g2_buf_4``, ``sg13g2_buf_2``,
``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1`` that takes its registers
furthest behind within 0.25 ns. The partition's SRAMs then stood 0.18 to
0.20 ns ahead of their read registers, with 15 to 20 buffers an SRAM, and its
tree stage met timing with +0.026 ns.

Run 7, read registers behind delay buffers, both levels. The partition
routed with +0.122 ns, the top's tree stage met timing with +0.038 ns (its
SRAMs 0.17 to 0.19 ns ahead), its global route overflowed by 62 tracks
(the 150 MHz layout's 65) and the detailed route ended clean. The top's
routed layout missed by 0.022 ns, on reads of ``u_ingress_ram_0``::

    u_ingress_buffer.u_ingress_ram_0.u_macro/B_CLK      3.710  (late)
    B_DOUT[10]                                  5.569  9.279
    u_ingress_buffer.read_data[10]/CLK                  3.442  (early)
    clock reconvergence pessimism                       0.249
    slack (VIOLATED)                                   -0.022

At 3.4 to 3.7 ns of insertion the 5 % derates leave about 0.1 ns of the
0.19 ns taken. Fix: an ECO stage on the routed layout (``eco_reads``,
``flow/sram_read_eco.tcl``) that gives the delay buffers of reads within
0.03 ns of missing the next slower cell within the 0.25 ns bound. On a copy
of run 7's top it changed 4 buffers to ``sg13g2_dlygate4sd1_1`` and left the
worst setup at +0.003 ns, routed clean. Sign-off's clock check on run 7's
partition then failed: behind a delay cell a read register's clock pin had
0.156 ns of slew at the typical corner (0.150 ns allowed, 7 pins), 0.274 ns
at the slow one. Fix: each delay buffer's cell keeps its clock pins within
0.20 ns of slew at the slow corner, at the tree stage and in the ECO.

Run 8, with that bound (the layout of the release). The partition routed with
+0.113 ns of setup and +0.325 ns of hold in the flow's timing, its SRAMs
0.16 to 0.20 ns ahead of their read registers. The top's SRAMs came 0.17 to
0.23 ns ahead, its tree stage met timing with +0.037 ns, its global route
overflowed by 4 tracks, the ECO stage found no read within 0.03 ns of
missing, and
the routed top met timing with +0.065 ns of setup and +0.350 ns of hold,
with no router violation.

.. list-table::
   :header-rows: 1

   * - run
     - partition setup (ns)
     - top setup at the tree (ns)
     - top global route overflow
     - top routed setup (ns)
     - router violations
     - outcome
   * - 1
     - +0.011
     - -0.226
     - 115
     - not reached
     - 651, then 1,750
     - stopped
   * - 2
     - -0.040
     - -0.062
     - 13
     - not reached
     - 0, then 2,200 in the slew ECO
     - stopped; top at 60.9 %
   * - 3
     - +0.011
     - +0.003
     - 66
     - not reached
     - 1,300
     - stopped
   * - 4
     - +0.006
     - +0.062
     - 177
     - not reached
     - not reached
     - stopped
   * - 5, 6
     - +0.001, -0.158
     - not reached
     - not reached
     - not reached
     - not reached
     - SRAM taps rejected
   * - 7
     - +0.122
     - +0.038
     - 62
     - -0.022 (+0.003 after the ECO)
     - 0
     - clock slew over the limit
   * - 8
     - +0.113
     - +0.037
     - 4
     - +0.065
     - 0
     - release layout
