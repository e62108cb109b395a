Marinduque-LLR at 165 MHz
=========================

The 165 MHz grade is revision 02 of Marinduque-LLR laid out for a PHY whose
word rate is 10 % higher. Its function, registers, ports, pin order and
floorplan rules are those of revision 02, and it is held to every target of
the specification. Only the clock periods change, with the budgets that follow
from them. It is a second design beside the 150 MHz one, built from its own
synthesis and layout of both levels, while release 1.3 (revision 02 as an ECO
on the 150 MHz layouts) stays the 150 MHz hand-off.

.. list-table::
   :header-rows: 1

   * - item
     - 150 MHz
     - 165 MHz grade
   * - sign-off configurations
     - ``llr_port_eco``, ``marinduque_llr_eco``
     - ``llr_port_165``, ``marinduque_llr_165``
   * - RTL
     - revision 02 (the frozen sources with ``eco/rtl.patch``)
     - the same, ID 0x4C52_02nn
   * - testbench
     - ``tb/`` with ``eco/tests.patch``
     - the same
   * - layout
     - ECO on release 1.2's routed databases
     - synthesis and layout of both levels at 165 MHz
   * - constraints
     - ``constraints/LEVEL.MODE.sdc``
     - ``constraints/LEVEL_165.MODE.sdc``
   * - design files
     - ``build/eco/src/design.json``, ``build/eco/src/designs/llr_port.json``
     - ``build/g165/src/design.json``, ``build/g165/src/designs/llr_port.json``
   * - build folder
     - ``build/eco``
     - ``build/g165``

The grade is built by ``make grade-layout``. Its synthesis and layout run the
stage scripts and make include of the 150 MHz flow unchanged, in a tree of
their own (``build/g165/tree``) in which the grade's settings
(``flow/llr_port_165.tcl``, ``flow/marinduque_llr_165.tcl``) and constraints
stand under the levels' names. A grade script ``flow/NAME_165.tcl`` takes the
place of ``flow/NAME.tcl`` there and reads the frozen script first, from
``flow/base``. The 150 MHz constraints, scripts and settings are not changed
by the grade, so releases 1.2 and 1.3 rebuild with their database MD5s.

The grade's design files (``make grade-design``, written by
``scripts/grade_design.py``) are revision 02's with the grade's constraint
files and the grade's clock periods as targets. A clock's period in a design
file is the one that the testbench applies, and the testbench keeps revision
02's clocks (core_clk 6.666 ns, receive clocks 6.664 ns), so the grade's
functional runs are those of revision 02. Only the power run takes the
workload at the grade's core period, with ``+period_ns=6.060``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - setup uncertainty (ns)
     - notes
   * - ``core_clk``
     - 6.060
     - 0.182
     - 165 MHz, duty 50 +/- 5 %, falling edge at 2.727 ns
   * - ``axil_clk``
     - 12.120
     - 0.364
     - 82.5 MHz, synchronous 1:2 with core_clk, aligned at the pins
   * - ``rx_clk_N``
     - 6.058
     - 0.182
     - 165 MHz + 300 ppm, asynchronous
   * - ``tx_clk_N``
     - core_clk inverted
     - 0.182
     - forwarded with the lane
   * - ``scan_clk``
     - 40.0
     - 1.2
     - shift mode only

Hold uncertainty is 50 ps everywhere. Every crossing between rx_clk and
core_clk, the lockup latches and the asynchronous reset inputs are bounded by a
maximum delay of 5.4 ns, about 90 % of one rx_clk period, with no hold check.

Budgets
-------

The block's pin budgets are those of the specification. Receive data is valid
from 1.4 ns before to 1.0 ns after rising rx_clk, so its input delay against
the rx_clk pin is 1.0 to 6.058 - 1.4 = 4.658 ns. Transmit data must be valid
from 1.8 ns before to 1.4 ns after rising tx_clk, an output delay of -1.4 to
1.8 ns against the tx_clk pin. The hub buses keep 2.7 ns of input and output
delay and AXI4-Lite 6.7 ns, which leaves 6.060 - 2.7 - 0.182 = 3.178 ns for a
hub path inside the block and 12.120 - 6.7 - 0.364 = 5.056 ns for an AXI path
(6.23 ns at 150 MHz). Scan ports keep 10 ns in shift mode.

The partition's budgets are derived from the top's, against the mean clock
arrival at the partition's registers.

.. list-table::
   :header-rows: 1

   * - partition ports
     - 150 MHz (ns)
     - 165 MHz (ns)
     - derivation
   * - cell bus, configuration inputs
     - 4.5
     - 4.0
     - the top's register, its band wire and the partition's input pin take
       about two thirds of the period; the partition keeps 1.88 ns for the
       fan-out of ``cell_valid`` into the intake registers
   * - ``core_rst_n``
     - 4.5
     - 3.5
     - one release register of the top a partition; its tree inside reaches
       every register of the partition and needs about 1.9 ns with the
       recovery time
   * - cell want, upstream bytes, configuration read data, events
     - 4.5
     - 4.1
     - registered outputs; the top's wire to its first register takes the rest
   * - ``rx_data`` against ``rx_clk``
     - 1.0 to 5.264
     - 1.0 to 4.658
     - the block's window, since the top's lane buffers delay data and clock
       alike
   * - ``tx_data`` against ``tx_clk``
     - -1.4 to 1.8
     - -1.78 to 1.63
     - the block's window moved by the top's lane cells, which delay tx_clk
       more than the data (Transmit window below): by the least amount
       (0.17 ns, fast) for setup and the most (0.38 ns, slow) for hold

Where the time goes
-------------------

SRAM reads. At the slow corner with the 5 % derate the two-port SRAM's clock
to data out is about 5.57 to 5.62 ns (0.12 to 0.28 ns of clock slew) and the
single-port SRAM's about 5.45 ns. The read registers are scan flops
(``sg13g2_sdfrbpq_1``, 0.32 ns of setup at the slow corner), so with the SRAM
clocked with its registers a two-port read misses 6.060 - 0.182 by about
0.02 ns before any skew. Each SRAM clock is therefore taken ahead of its read
registers by the clock tree stage (``flow/clock_tree_165.tcl``): after the
tree stands, the read registers' clock pins move, leaf by leaf, behind a
buffer of their own, which puts the SRAM clock ahead of the mean arrival at
its read registers by 0.10 to 0.25 ns in the partition and 0.10 to 0.30 ns in
the top. A read register is a register whose data input an SRAM output
drives, directly or through the buffers and inverters of repair. Each buffer
is the cell of ``sg13g2_buf_4``, ``sg13g2_buf_2``, ``sg13g2_buf_1`` and
``sg13g2_dlygate4sd1_1`` (in the top also ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1``) that takes its registers furthest behind within the
bound and keeps their clock pins' slew within 0.20 ns at the slow corner
(sign-off holds clock pins to 0.150 ns at the typical corner, and the slow
corner's slews run about 1.75 times as long). After routing, a last ECO
stage gives reads that miss by less than 0.03 ns slower cells within the
same bounds (``flow/sram_read_eco.tcl``). The upper bound keeps the SRAM pins
inside the skew targets (0.6 ns in a partition, 0.8 ns block-wide). The read registers'
own paths start that much later, and the repair after the tree sees them. The
address and write data start at registers beside the SRAM pins and meet setup
times of -0.60 to -0.86 ns, and their hold, which the early clock shortens,
is repaired at the slow and the fast corner like every other hold path. The
amounts taken, with the read slack, stand in each level's
``reports/cts_sram_clocks.rpt``. Moving the SRAM clock pins up the tree
instead served only where a net there had room for a load, which the
partition's tree did not always have, and a buffered tap from an upper net
came out 0.06 ns late once its 520 um wire was estimated. The partition's
read strips are five rows deep, one more than at 150 MHz, because repair
buffers bank reads inside them.

Reset recovery. The removal repair of the fast corner can put a hold buffer
of one drive on the trunk of ``core_rst_n``, in front of a large inverter,
where it costs about 0.3 ns of every recovery path behind it at the slow
corner. In the partition the same last ECO stage gives each hold buffer on a
recovery path that misses the weakest of ``sg13g2_buf_1`` to
``sg13g2_buf_8`` that brings those paths to 0.02 ns, which keeps as much of
its delay for removal as it can. Removal at the fast corner is judged by
sign-off.

Transmit window. tx_clk rises on the falling core_clk edge, which the
constraints place at 45 % of the period, 2.727 ns after the launching edge. The
data must therefore reach the pins within 2.727 - 1.8 - 0.182 = 0.745 ns of the
forwarded clock's arrival (1.000 ns at 150 MHz), while hold has about 1.9 ns in
hand. The top's lane cells, one between each lane pin and its partition pin,
are ``sg13g2_dlygate4sd1_1`` on the data and ``sg13g2_dlygate4sd3_1`` on
tx_clk, the same in every lane, so the forwarded clock is delayed against the
data by about 0.38 ns at the slow corner and 0.17 ns at the fast one (the kit's
tables at 0.1 ns of input slew and 23 fF). With the falling edge at 55 % of the
period, which the duty cycle allows, hold has 0.606 ns less than the
constraints show, and the hold slack of the lane windows is read with that
amount taken off.

Receive lanes. The capture is on the same rx_clk edge as the window, so the
period does not enter the capture check, and the 0.9 ns insertion limit stays.

Retransmit latency. The grade adds no register, so a retransmission takes the
same number of core cycles as at 150 MHz, at most 20. The CDC testbench at
the grade's rates fails any lane-free resend that starts later than 20 core
cycles after the receive edge of its NACK (``make cdc-165``, largest 15.47
cycles), and the sign-off's bench goal ``bench_max_retransmit_cycles`` holds
the bound at the design file's 150 MHz rates. The sign-off's power is taken
from the workload run at the grade's core period (``+period_ns=6.060``).

Outline
-------

The outline is derived from the grade's own synthesis by the floorplan
scripts of the 150 MHz design. The partition keeps its 762.24 um width (the
bank column and the logic strip), and its height follows from its cell area,
with the growth of the first routed layout, at a sizing utilization of 66.3 %.
The top is four partitions, two 4.8 um channels and the 779.04 um hub column
wide, and the partitions, the two south rows and the 124.74 um band tall.
The top's own share of the die, the hub column beside the partitions and the
band above them, shrinks as the partitions get shorter, and with the
partitions sized at 63 % the top's cells took only 60.9 % of it; a band one
row lower held 62 % but overflowed its global route by 177 tracks (the
grade's trial record). Sized at 65 %, the partitions with the port mends
stood 1,587.6 um tall and the die was 6.645 mm2, over the grade's goal, so
they are sized at 66.3 %, which puts the die back at 6.529 mm2. The 150 MHz
layout of revision 02 takes the same sizing from its own synthesis.

.. list-table::
   :header-rows: 1

   * - quantity
     - partition
     - top
   * - cells in synthesis
     - 31,273
     - 19,922
   * - cell area in synthesis (flops at their plain size)
     - 458,667 um2
     - 361,004 um2
   * - SRAM area
     - 0.198 mm2 (4 x 0.0495)
     - 0.578 mm2 (6 x 0.0963)
   * - outline
     - 762.24 x 1,557.36 um
     - 3,838.56 x 1,701.00 um (6.529 mm2, 2.26:1), the core 3.78 um inside it at the south and north edges and 0.48 um at the east and west

The die is 0.47 mm2 inside the specified 7 mm2, and the grade's top
configuration holds it to 6.53 mm2 as a goal of its own. The partition's
utilization is higher than the 62 % that the specification asks of each
level, which the floorplan check takes as its lower bound.
