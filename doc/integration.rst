Marinduque-LLR integration
==========================

Marinduque-LLR is placed in the chip as one hard macro, ``marinduque_llr``,
which contains four instances of the hardened partition ``llr_port`` and six
two-port SRAMs. The four lanes leave on the south edge, each under its own
partition, with the hub buses between lanes 1 and 2. Every other pin enters
from the west. The plan (section Floorplan) gives an outline of 3,830 by
1,740 um (6.66 mm2). The layout flow sizes the die from the netlist at
each run and writes the size it chose to ``build/marinduque_llr/size.txt``.
The last recorded outline at nine classes is 3,911.04 by 1,787.94 um
(6.993 mm2), with the band above the partitions capped by the 7 mm2 limit
(Placement trials on the first netlists, section Nine classes within 7 mm2).

Views
-----

The layout flow of this build ends at placement. It has no clock tree,
routing, fill or extraction stage yet, so the views that a chip top needs
from a finished macro are not built. The table gives each view, the make
target that builds it and the file it writes. Paths are relative to the
repository root, and ``build/`` holds generated files only.

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - file
     - state
   * - RTL of the block
     - none (sources)
     - the files listed under ``files`` in ``design.json``, in that order
     - complete
   * - synthesized netlist
     - ``synth-top``, ``synth-port``
     - ``build/marinduque_llr/synth.v`` (``llr_port`` as a black box), ``build/llr_port/synth.v``
     - built, no scan chains
   * - placed netlist with scan chains
     - ``pnr-marinduque_llr``, ``pnr-llr_port``
     - ``build/LEVEL/placed.v``
     - built, before clock tree and routing
   * - placed DEF (pin positions, grid)
     - ``pnr-marinduque_llr``, ``pnr-llr_port``
     - ``build/LEVEL/placed.def``
     - built
   * - constraints
     - none (sources)
     - ``constraints/marinduque_llr.func.sdc``, ``constraints/marinduque_llr.shift.sdc``
     - complete
   * - LEF abstract of the partition
     - ``pnr-abstract``
     - ``build/llr_port/abstract.lef``
     - built from the placed partition, used by the top's own flow
   * - Liberty of the partition, slow, typical and fast
     - ``pnr-abstract``
     - ``build/llr_port/abstract_slow.lib``, ``abstract_typ.lib``, ``abstract_fast.lib``
     - built from placement with estimated wires and ideal clocks, used by the top's own flow
   * - LEF abstract of the block
     - none
     -
     - not built
   * - Liberty of the block per corner
     - none
     -
     - not built
   * - GDS of the block and of the partition
     - none
     - sign-off expects ``build/LEVEL/final.gds``
     - not built (no routing)
   * - routed DEF
     - none
     - sign-off expects ``build/LEVEL/final.def``
     - not built
   * - SPEF
     - none
     -
     - not built
   * - pin order
     - ``pnr-marinduque_llr``
     - the ``PINS`` section of ``build/marinduque_llr/placed.def``
     - built, partly fixed (see Pins)

``make pnr-marinduque_llr`` builds the partition, its abstract and then the
top, each stage in its own session. ``make pnr-check`` runs the floorplan
check on both placed levels. The abstract views of the partition are made for
the top's placement and timing and are not meant for the chip. The sign-off
configuration of each level already names ``final.def`` and ``final.gds``,
but no make target writes them.

Both constraint files source the SDC helpers installed with the sign-off tool
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which sets the reference of a port budget to the mean
clock arrival at the block's registers. A chip flow that reads these files
must provide that procedure, or replace each ``at_mean_arrival CLOCK`` by
``-clock CLOCK`` and account for the block's clock insertion itself.

Pins
----

The south edge carries the lanes and the hub buses, from the west in this
order:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - count
     - layer
     - order
   * - lane 0
     - ``rx_data_0[9:5]``, ``rx_clk_0``, ``rx_data_0[4:0]``, ``tx_data_0[35:18]``, ``tx_clk_0``, ``tx_data_0[17:0]``
     - 48
     - Metal4
     - fixed, in the order listed, each pin under the matching pin of ``u_port_0``
   * - lane 1
     - as lane 0, for ``u_port_1``
     - 48
     - Metal4
     - fixed
   * - hub ingress
     - ``hub_in_*``
     - 141
     - Metal4
     - west part of the hub column, bit order chosen by the pin placer
   * - upstream
     - ``up_out_*``
     - 69
     - Metal4
     - east of the hub ingress pins, bit order chosen by the pin placer
   * - lane 2
     - as lane 0, for ``u_port_2``
     - 48
     - Metal4
     - fixed
   * - lane 3
     - as lane 0, for ``u_port_3``
     - 48
     - Metal4
     - fixed

The partition's lane pins sit at the middle of its south edge at a pitch of
1.92 um, and the top's lane pins are placed exactly below them, so the four
lanes have the same order and timing.

The west edge carries the remaining 137 pins, on Metal3 and Metal5, along the
band above the partitions:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - count
   * - clocks
     - ``core_clk``, ``axil_clk``, ``scan_clk``
     - 3
   * - resets
     - ``core_rst_n``, ``axil_rst_n``, ``rx_rst_n_0`` to ``rx_rst_n_3``
     - 6
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - 22
   * - AXI4-Lite
     - ``s_axil_*``
     - 106

The pin placer chooses the position of each west pin within the band, and the
bit order within the hub buses, at every run. The groups and edges are checked
by the floorplan check, but the order inside them is not fixed, so the chip
top must take the positions from the placed DEF of the run it integrates. The
supply pins are listed under Power.

Clocks
------

The chip top supplies four clock inputs and receives the four forwarded
transmit clocks.

.. list-table::
   :header-rows: 1

   * - clock
     - direction
     - period (ns)
     - relation
     - requirement on the chip top
   * - ``core_clk``
     - in
     - 6.666 (150 MHz)
     - reference
     - duty cycle 50 ± 5 %, with the falling edge timed at 45 %
   * - ``axil_clk``
     - in
     - 13.333 (75 MHz)
     - synchronous 1:2 with core_clk
     - from the same source as core_clk, each rising edge aligned at the pins with every second rising edge of core_clk
   * - ``rx_clk_0`` to ``rx_clk_3``
     - in
     - 6.664 at the fastest (150 MHz + 300 ppm)
     - asynchronous to every other clock
     - recovered by the PHY of each lane, never faster than 150 MHz + 300 ppm
   * - ``scan_clk``
     - in
     - 40 (25 MHz)
     - used only while ``scan_mode`` is 1
     - may stop in functional mode
   * - ``tx_clk_0`` to ``tx_clk_3``
     - out
     - as core_clk (scan_clk in shift mode)
     - core_clk inverted inside each partition
     - forwarded to the PHY beside the lane's data

The two synchronous clocks are created at their pins with no offset, and the
paths between them are timed as synchronous. The constraints write axil_clk
at 13.332 ns, exactly two core periods, because the timer otherwise lets the
edges drift apart and pairs two of them 1 ps apart. The plan matches the
axil_clk tree inside the block to the core_clk tree, so any skew that the chip top
leaves between the two pins falls on the crossing paths, which carry the
0.4 ns setup uncertainty of axil_clk.

The lane data is timed against the clocks at the pins. The hub, AXI4-Lite and
scan budgets are counted from the mean arrival of the clock at the block's own
registers, so the chip's clock tree must treat ``core_clk`` and ``axil_clk``
as sinks that carry the block's insertion delay. The plan (section Clocks)
puts that insertion at about 3.5 ns, with 5.1 ns allowed. The real figure
will come with the clock tree, which is not built yet.

Above 153.75 MHz back-to-back receive cells outrun the receive FIFO at any
depth (design review, finding 8), so the receive clocks must keep to their
limit. The CDC testbench runs them at +300 ppm, -300 ppm and 133 MHz.

Interface timing
----------------

The budgets below are those of the functional and shift constraints, and
match the locked limits of the block. Input delays give the time that the
outside takes before a pin, output delays the time that it needs after one.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - mode
     - input (min, max ns)
     - output (min, max ns)
     - counted from
   * - ``rx_data_N``
     - ``rx_clk_N``
     - functional
     - 1.0, 5.264
     -
     - the clock at the pin
   * - ``tx_data_N``
     - ``tx_clk_N``
     - functional
     -
     - -1.4, 1.8
     - the clock at the pin
   * - ``hub_in_*``, ``up_out_*``
     - ``core_clk``
     - functional
     - 0.0, 2.7
     - 0.0, 2.7
     - mean register arrival
   * - ``s_axil_*``
     - ``axil_clk``
     - functional
     - 0.0, 6.7
     - 0.0, 6.7
     - mean register arrival
   * - ``scan_in*``, ``scan_out*``
     - ``core_clk``
     - functional
     - 0.0, 1.0
     - 0.0, 1.0
     - mean register arrival
   * - every signal port
     - ``scan_clk``
     - shift
     - 0.0, 10.0
     - 0.0, 10.0
     - mean register arrival
   * - ``core_rst_n``, ``axil_rst_n``, ``rx_rst_n_N``
     - none
     - both
     - at most 6.0 ns of wire inside the block, no hold check
     -
     -

Receive window
   Receive data is valid from 1.4 ns before to 1.0 ns after the rising edge of
   ``rx_clk_N`` at the pins. The capture flops sit at the lane pins.

Transmit window
   Transmit data is valid from 1.8 ns before to 1.4 ns after the rising edge
   of ``tx_clk_N`` at the pins. Because ``tx_clk_N`` is core_clk inverted, its
   rising edge comes with the falling edge of core_clk, at 45 % of the period
   in the worst case. A word launched on a rising core edge therefore has
   about 1.0 ns, after the 0.2 ns of uncertainty, to reach its pin, and the
   lane flops sit at the lane pins.

Hub buses
   The hub abuts the block and gets 2.7 ns of each core period on either side.

AXI4-Lite
   The fabric may cross the die and gets 6.7 ns of the 13.333 ns axil period
   on either side.

Scan ports
   In functional mode ``scan_en`` is 0 and the scan ports carry nothing out of
   the block, but they keep a 1.0 ns budget so that every port is
   constrained. In shift mode every port has a quarter of the 40 ns shift
   period on either side.

Every input is taken to be driven by ``sg13g2_buf_4`` and every output to
drive 10 fF, in both modes. A chip top that drives an input more weakly, or
loads an output more heavily, must time that pin again with its own driver and
load. Setup uncertainty is 0.2 ns on core_clk, the receive and the transmit
clocks, 0.4 ns on axil_clk and 1.2 ns on scan_clk. Hold uncertainty is
0.05 ns on every clock, and the derates are 5 % early and late on cells and
wires.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - resets
     - constraints
   * - functional
     - 0
     - 0
     - core_clk, axil_clk, rx_clk_N, and tx_clk_N from core_clk
     - from their pins, through the reset synchronizers
     - ``marinduque_llr.func.sdc``
   * - scan shift
     - 1
     - 1
     - scan_clk at every clock root, tx_clk_N from scan_clk
     - held inactive
     - ``marinduque_llr.shift.sdc``

``scan_mode`` is static. In each mode ``llr_clock_mux`` cells at the clock
roots select the functional clock or scan_clk, and the same signal releases
the reset synchronizers' outputs, so the receive lane flops see a change of
clock and reset together when it moves. The chip top must change
``scan_mode`` only while every clock is stopped, and must assert every reset
after a scan session, since the shift leaves scan data in every flop. In shift
mode the receive lanes run on scan_clk and ``rx_clk_N`` is idle, and the clock
gates are enabled by ``scan_en``. ``scan_out`` is undefined in functional
mode. The reset pins must be held high during a shift: scan_mode forces only
the synchronizers' outputs, and a low pin clears the synchronizer flops, which
lie on chain 0.

Capture cycles (``scan_mode`` 1 with ``scan_en`` 0) have no constraint file
of their own. They are not timed in this build.

Resets
------

Every reset is active low, asserted asynchronously and released inside the
block through ``llr_reset_sync``. The chip top may therefore release a reset
at any time, but it must keep the clocks running while a reset is asserted.
Some synchronizers take the assertion through two clock edges as well, for
flops that feed a domain that keeps running. The interface gives no minimum
pulse width. The testbench holds ``axil_rst_n`` for five axil_clk cycles and
``rx_rst_n_N`` for six receive cycles, and the CDC testbench holds
``rx_rst_n_N`` for 2 to 12 receive cycles.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - effect at the pins while asserted
     - after release
   * - ``core_rst_n``
     - the core logic and every register (queues, trackers, counters, video maps, budgets, and the pointers of the ingress and upstream buffers), with every receive FIFO held in reset
     - ``hub_in_ready``, ``hub_in_port_ready`` and ``up_out_valid`` are 0, the AXI4-Lite ready outputs are 0, and the transmit lanes carry idle words
     - Cells held in the block are lost. For 512 core cycles every received acknowledgment and NACK is ignored and no restart sync is sent. Each class then starts with a restart sync cell. An AXI4-Lite access that the slave had already taken is carried out whole after the release.
   * - ``axil_rst_n``
     - the AXI4-Lite slave alone
     - the AXI4-Lite ready outputs are 0
     - An access in flight ends with no response and reaches the core whole or not at all. The core registers keep their values.
   * - ``rx_rst_n_N``
     - receive lane N: its FIFO as a unit, from either side
     - lane N takes no symbols
     - A cell cut by the reset is discarded, and the lane drops bytes until the next start of cell.

A receive lane leaves reset a few receive cycles after the later of its own
reset and the core's reset ends, and a cell that starts earlier may be lost
whole. The interface document (section Receive lane) gives the bound, which
the PHY side of the chip must respect after every reset.

Power
-----

The block has one supply, VDD and VSS, which also feeds the SRAM arrays.

.. list-table::
   :header-rows: 1

   * - level
     - rails
     - straps (width, pitch, offset in um)
     - supply pins
   * - ``llr_port``
     - Metal1
     - TopMetal1 (2.2, 75.6, 13.6), Metal5 over its SRAMs (2.0, 15.12, 5.0)
     - its TopMetal1 straps
   * - ``marinduque_llr``
     - Metal1
     - TopMetal1 (2.2, 75.6, 13.6), TopMetal2 (9.0, 75.6, 13.6), Metal5 over the hub SRAMs (2.0, 15.12, 5.0)
     - TopMetal2, at the west and east ends of each strap

The TopMetal2 straps of the block run east to west across the whole die and
meet the partitions' TopMetal1 pins from above. The chip grid joins the block
on these TopMetal2 straps, so its own TopMetal2 straps must continue them at
the same pitch and offset. The block routes signals up to TopMetal1 only.

The static IR-drop limit is 3 % of the supply per rail for the block as a
whole. Because the drops of the two levels add, each level takes 1.5 %, the
partition from its TopMetal1 pins and the top from its TopMetal2 pins. The
chip grid's own drop up to those pins is outside this budget. The top's
TopMetal2 straps are 9 um wide because they carry the whole current from
the die's west and east edges to its middle; at 2.2 um the top dropped
2.3 % there. The grid is built with 2.2 um straps, which the final stage
widens, since no signal uses TopMetal2.

Scan chains
-----------

The block has ten chains, stitched by the layout flow on the placed netlist.
The RTL ties the top's chain outputs low, and the flow replaces every flop by
its scan twin, orders the chains by location and connects ``scan_en`` to every
scan enable.

.. list-table::
   :header-rows: 1

   * - chains
     - through
     - pins
   * - 0 and 1
     - the top's own flops
     - ``scan_in[1:0]``, ``scan_out[1:0]``
   * - 2 + 2N and 3 + 2N
     - the flops of ``u_port_N`` (its own chains 0 and 1)
     - ``scan_in[3+2N:2+2N]``, ``scan_out[3+2N:2+2N]``

The top wires each partition's two chains straight to its pins. The flops of
each level are shared out evenly between its two chains. Where a chain passes
from one clock tree to another, it goes through a lockup latch
(``scan_lockup_N``, ``sg13g2_dllrq_1``). The first stage of a synchronizer
is always followed in its chain by the flop it feeds, so that it drives no
other scan input. The flow lists the members of every chain in
``build/LEVEL/chains.txt``. Chains are ordered by location, so their contents
change with every placement, and test patterns must be made from the final
netlist. No pattern generation or shift simulation exists in this build yet.
