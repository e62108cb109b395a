Marinduque-LLR integration
==========================

Marinduque-LLR is delivered to the chip as one hard block, ``marinduque_llr``.
It contains the hardened partition ``llr_port`` four times (``u_port_0`` to
``u_port_3``), six two-port SRAMs in a hub column between ports 1 and 2, and
four single-port SRAMs in each partition. It has one supply, VDD and VSS,
which also feeds the SRAM arrays. The function of every pin is given in the
interface document, and the floorplan is derived in the plan (section
Floorplan). Each figure below names the run that made it.

The chip receives revision 02 of the block (ID 0x4C52_02nn), whose sources
are the frozen ones with the patches in ``eco/``, as two layouts from
synthesis with the same floorplan settings: at 150 MHz (``make r150-layout``,
folder ``build/r150``) and the 165 MHz grade (``make grade-layout``, folder
``build/g165``). The floorplan figures below give both layouts beside
release 1.2, whose pin order, pin sides and partition placement they keep.
Release 1.2's layout is that of release 1.1, first built by its release run
from commit 9e27f65 (partition ``final.odb`` MD5 ``f27a6655``, top
``d0797dd2``), and stays rebuildable, with its views, by ``make
views-frozen``. The figures of the two layouts are from their layout flow and
floorplan checks at commit efbb6f7 (``make eco-pnr-check``, ``make
grade-pnr-check``), and their pin coordinates stand in their views (``make
views``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - revision 02, 150 MHz
     - revision 02, 165 MHz grade
   * - outline
     - 3,838.56 x 1,704.78 um (6.544 mm2, 2.25:1)
     - 3,838.56 x 1,693.44 um (6.500 mm2, 2.27:1)
     - 3,838.56 x 1,701.00 um (6.529 mm2, 2.26:1)
   * - partitions
     - 762.24 x 1,561.14 um
     - 762.24 x 1,549.80 um
     - 762.24 x 1,557.36 um
   * - utilization of the partition, over its core
     - 63.6 %
     - 69.0 %
     - 68.1 %
   * - utilization of the top, over its core less the partitions
     - 62.6 %
     - 63.2 %
     - 63.6 %

In all three the core stands 3.78 um inside the outline at the south and
north edges and 0.48 um at the east and west, and the partitions are placed
R0 at x = 0.48, 767.52, 2,308.80 and 3,075.84 um and y = 15.12 um. The hub
column is 779.04 um wide, between ``u_port_1`` and ``u_port_2``, with lanes
of 38.00 and 38.21 um west and east of its SRAM stack. The channels between
ports 0 and 1 and between ports 2 and 3 are 4.8 um wide, and the band of top
logic is 124.74 um tall along the north edge of the core. The partition
routes on Metal2 to Metal5 and the top on Metal2 to TopMetal1. The block has
539 signal pins (402 south, 137 west), with VDD and VSS on TopMetal2.

Instantiation
-------------

The chip instantiates the module ``marinduque_llr`` by name. The module has
no parameters, since the block is hardened with ``NUM_CLASSES`` at 9. At the
chip level it is a black box, linked to the block's LEF abstract and
Liberty model, or to the netlists of both levels for flat timing. The
netlists have no supply ports, so VDD and VSS are joined through the grid
alone. The ports, grouped as the pins are placed, are listed below. The
interface document (section Top-level ports) gives each port's function.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
     - clock
   * - clocks
     - ``core_clk``, ``axil_clk``, ``scan_clk`` (in)
     - 3
     -
   * - resets
     - ``core_rst_n``, ``axil_rst_n``, ``rx_rst_n_0`` to ``rx_rst_n_3`` (in)
     - 6
     - asynchronous
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[9:0]`` (in), ``scan_out[9:0]`` (out)
     - 22
     - scan_clk
   * - hub ingress
     - ``hub_in_valid``, ``hub_in_data[127:0]``, ``hub_in_port[1:0]``, ``hub_in_class[3:0]``, ``hub_in_last`` (in), ``hub_in_ready``, ``hub_in_port_ready[3:0]`` (out)
     - 141
     - core_clk
   * - upstream
     - ``up_out_valid``, ``up_out_data[63:0]``, ``up_out_port[1:0]``, ``up_out_last`` (out), ``up_out_ready`` (in)
     - 69
     - core_clk
   * - lane N, 0 to 3
     - ``rx_clk_N``, ``rx_data_N[9:0]`` (in), ``tx_clk_N``, ``tx_data_N[35:0]`` (out)
     - 48 each
     - rx_clk_N, tx_clk_N
   * - AXI4-Lite
     - ``s_axil_*``, five channels
     - 106
     - axil_clk
   * - supply
     - ``VDD``, ``VSS`` (inout)
     - 2
     -

The block does not read ``s_axil_awaddr[1:0]`` or ``s_axil_araddr[1:0]``,
which the final constraint check of release 1.1 lists as unconstrained. The
frozen release 1.2 does not read ``hub_in_last`` either, and frames hub cells
by counting beats. ``s_axil_bresp`` and ``s_axil_rresp`` always read OKAY.

Views
-----

``make views`` builds the hand-off views from the routed databases of the
150 MHz design in ``build/r150/`` and writes them to ``build/r150/views/LEVEL/``
(``make views-frozen`` does the same for release 1.2's databases in
``build/``, into ``build/views/``). It never starts a layout, and it stops if
a routed database is missing. After the views it runs ``make views-check``,
which reads every view back in the tool that takes it and writes
``views_check.rpt`` beside them. The paths below are those of the frozen
build; the 150 MHz design's lie under ``build/r150/`` in the same places.

.. list-table::
   :header-rows: 1

   * - view
     - block (``build/views/marinduque_llr/``)
     - partition (``build/views/llr_port/``)
   * - GDS
     - ``marinduque_llr.gds``, the routed top with the partition's GDS merged in
     - ``llr_port.gds``
   * - LEF abstract
     - ``marinduque_llr.lef``
     - ``llr_port.lef``, the abstract that the top was built with
   * - Liberty, functional mode
     - ``marinduque_llr_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``llr_port_slow.lib``, ``_typ.lib``, ``_fast.lib``, those that the top was built with
   * - Liberty, scan shift mode
     - ``marinduque_llr_shift_slow.lib``, ``_shift_typ.lib``, ``_shift_fast.lib``
     - ``llr_port_shift_slow.lib``, ``_shift_typ.lib``, ``_shift_fast.lib``, from which the block's shift models are written
   * - netlist
     - ``marinduque_llr.v``, with the four partitions as ``llr_port`` instances
     - ``llr_port.v``
   * - SPEF
     - ``marinduque_llr_slow.spef``, ``_typ.spef``, ``_fast.spef``, the top's nets up to the partitions' pins
     - ``llr_port_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - constraints
     - ``marinduque_llr.MODE.CORNER.sdc``, for example ``marinduque_llr.func.slow.sdc`` and ``marinduque_llr.shift.fast.sdc``
     - ``llr_port.MODE.CORNER.sdc``
   * - pin table
     - ``marinduque_llr_pins.csv``
     -

The GDS is the routed level's own, and the check requires a second stream
from its DEF to give the same bytes. The netlist is the routed one, checked
against the netlist that the layout database holds. A flat netlist of the
block takes both levels' netlists.

The chip needs the block's views alone. The partition's views in
``build/views/llr_port/`` serve the block's own build and checks: its LEF and
functional Liberty are those that the top was laid out and signed off with,
and its shift models are used only to write the block's shift models. Flat
timing of the chip, if wanted, reads the netlists and SPEF of both levels.

The corners combine these libraries of the kit:

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``

LEF abstract
   The outline, the signal pins with their antenna areas, and obstructions
   over the whole outline on every layer from Metal1 to TopMetal1. The
   block's supply pins are its whole TopMetal2 straps, where the chip's grid
   joins it, and TopMetal2 carries no obstruction, since it holds nothing but
   those straps. The check compares the abstract, as both the layout tool and
   KLayout read it, with the routed DEF.

Liberty
   One timing model for each mode and corner, written in a session of its
   own from the routed top with the extracted wires of that corner and the
   stand-alone constraints of that mode and corner, less the port driving
   cell. Its arcs count from the clock pins, with the block's insertion
   inside them. In the functional models each of ``core_clk``, ``axil_clk``
   and ``rx_clk_N`` carries its earliest and latest clock-tree path,
   ``rx_data_N`` is checked against ``rx_clk_N``, and ``tx_data_N`` and
   ``tx_clk_N`` are launched from core_clk. The check times each model in a
   harness against the routed layout under the same constraints, with the
   same partition views, and allows 0.010 ns at any port. Both sides give no
   credit for common clock paths, and the credit that the model gives up is
   stated beside the result. The partition's models are read back in the
   same way against the routed partition.

Scan shift arcs
   The shift models (``marinduque_llr_shift_CORNER.lib``) time the block
   with ``scan_clk`` as its only clock, which the clock muxes put on every
   clock root, and with ``scan_mode`` and ``scan_en`` held at 1 as the
   shift constraints set them. A Liberty model cannot hold a constant, so
   those two pins carry no arcs, and the chip must set both to 1 by case
   analysis in its shift scenario. ``scan_clk`` carries its clock-tree
   paths. ``scan_in[9:0]`` and every other input that the shift constraints
   time (the hub and upstream inputs, the AXI4-Lite inputs and
   ``rx_data_N``) have setup and hold arcs against ``scan_clk``.
   ``scan_out[9:0]`` and every other output that they time (the hub and
   upstream outputs, the AXI4-Lite outputs and ``tx_data_N``) are launched
   from ``scan_clk``, and ``tx_clk_N`` is ``scan_clk`` through the block.
   The arcs run through the chains' lockup latches and the clock muxes as
   they are in the routed top. ``core_clk``, ``axil_clk`` and ``rx_clk_N``
   are idle in shift mode and carry no arcs.

   The partitions enter these models through their own shift models, in
   which the receive lanes and both chains are clocked from ``core_clk``, as
   in shift mode. The top's own sign-off cannot do the same: it takes one
   Liberty view a corner for a hardened block, so it reads the partition's
   functional view in both modes. Shift paths that cross a partition's
   boundary are therefore timed, in the project, by the flat timing alone
   (``make flat-timing``, part of ``make signoff``), which reads the
   netlists and SPEF of both levels.

   The chip selects the files by mode and corner: the functional models
   (``marinduque_llr_CORNER.lib``) with ``marinduque_llr.func.CORNER.sdc``
   in its functional scenarios, and the shift models with
   ``marinduque_llr.shift.CORNER.sdc`` in its shift scenarios, each at the
   corner that the file names (slow, typ or fast, with the libraries of the
   table above).

SPEF
   One extraction for each corner of each routed level, with the kit's
   rules whose capacitance is scaled by the corner's factor (1.12 at the
   slow corner, 1 at the typical, 0.88 at the fast), as sign-off scales its
   own extraction; resistance is the same in all three, and the check
   reports how far the files differ. The partition's files are those that
   its Liberty views were written with.

Constraints
   The project's own constraints call ``at_mean_arrival`` from the sign-off
   tool's SDC library, so they cannot be read without it. The stand-alone
   files are the same constraints read in the static timer on the routed
   netlist with propagated clocks and that corner's SPEF, one session a
   mode and corner as sign-off times them, and written with plain values.
   The check requires each file to give the same slack at every port as the
   project's constraints at its corner, within 0.005 ns, and to read no
   other file, call none of the sign-off tool's procedures and name no
   library of one corner. Release 1.1 had one file a mode, written in the
   layout tool with all three corners loaded, and its top functional file
   missed by 0.0004 ns at the slow corner. The cause and the fix are in the
   run record Stand-alone constraints and shift models.

Pin table
   One row for each signal pin and for each supply pin end on TopMetal2,
   with direction, edge, layer, centre and position along the edge. The
   order runs from the west on the south edge and from the north on the west
   edge. The check compares it with the lane and hub pin orders and requires
   every lane pin to lie under the matching pin of its partition. It passes
   on the DEF of release 1.1.

Budget reference
~~~~~~~~~~~~~~~~

The lane budgets count from the lane clock at the pin. The hub, AXI4-Lite
and scan budgets count from the mean arrival of their clock at the block's
own registers (``at_mean_arrival`` in the project's constraints). In the
stand-alone files each such budget is written with ``-clock`` and
``-reference_pin`` on the clock pin of the register whose arrival lies
nearest that mean at the file's corner. The header of each file gives the
mean arrival and the reference register's arrival, midway between early
and late, on the extracted wires of that corner. The core_clk and axil_clk
values stand in ``marinduque_llr.func.CORNER.sdc`` and the scan_clk values
in ``marinduque_llr.shift.CORNER.sdc``. The reference register can differ
between corners.

The Liberty model counts the same budgets from the clock pins instead, with
the insertion inside its arcs. Either way the chip's clock tree must treat
``core_clk`` and ``axil_clk`` as sinks that carry the block's insertion, so
that the chip's own registers on the hub, upstream and AXI4-Lite buses are
clocked with the block's registers.

Pins
----

Every signal pin lies on the south or the west edge. The south edge carries
the lanes and the hub buses on Metal4, from the west in this order (centres
of release 1.1, y = 0.36 um):

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - count
     - x (um)
     - pitch (um)
   * - lane 0
     - ``rx_data_0[9:5]``, ``rx_clk_0``, ``rx_data_0[4:0]``, ``tx_data_0[35:18]``, ``tx_clk_0``, ``tx_data_0[17:0]``
     - 48
     - 336.48 to 426.72
     - 1.92
   * - lane 1
     - as lane 0
     - 48
     - 1,103.52 to 1,193.76
     - 1.92
   * - hub ingress
     - ``hub_in_valid``, ``hub_in_ready``, ``hub_in_port_ready[3:0]``, ``hub_in_port[1:0]``, ``hub_in_class[3:0]``, ``hub_in_last``, ``hub_in_data[127:0]``
     - 141
     - 1,568.16 to 2,038.56
     - 3.36
   * - upstream
     - ``up_out_valid``, ``up_out_ready``, ``up_out_port[1:0]``, ``up_out_last``, ``up_out_data[63:0]``
     - 69
     - 2,041.92 to 2,270.40
     - 3.36
   * - lane 2
     - as lane 0
     - 48
     - 2,644.80 to 2,735.04
     - 1.92
   * - lane 3
     - as lane 0
     - 48
     - 3,411.84 to 3,502.08
     - 1.92

Buses run from the highest bit down, west to east. Each lane pin sits
exactly under the matching pin of its partition, so the four lanes have the
same order and timing, and the partition's lane pins follow the same order
from x = 336.00 um in its own frame. The adaptation block on the PHY side
should present its lane pins in this order, and the stream hub its bus pins
in the hub order, so that the wires run straight. Each lane pin has one
buffer in a row under its partition: ``sg13g2_buf_2`` behind the receive
pins and ``sg13g2_dlygate4sd3_1`` in front of the transmit pins, the same on
data and clock.

The west edge carries the other 137 pins along the band, from the north,
alternately on Metal3 and Metal5 at a pitch of 0.84 um (release 1.1: from
y = 1,695.96 um for ``core_clk`` down to 1,581.72 um):

.. list-table::
   :header-rows: 1

   * - group
     - pins, in order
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
     - write address, write data, write response, read address and read data channels, each valid, ready, then the buses
     - 106

The order of every pin is fixed by the floorplan settings, and the
positions follow from the outline. Signal pins are 0.20 by 0.72 um. The supply pins are described
under Power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - direction
     - period (ns)
     - requirement on the chip
   * - ``core_clk``
     - in
     - 6.666 (150 MHz)
     - duty cycle 50 ± 5 %, with the falling edge timed at 45 %
   * - ``axil_clk``
     - in
     - 13.333 (75 MHz)
     - from the same source as core_clk, each rising edge aligned at the pins with every second rising edge of core_clk
   * - ``rx_clk_0`` to ``rx_clk_3``
     - in
     - 6.664 at the fastest (150 MHz + 300 ppm)
     - asynchronous to every other clock, never faster than 150 MHz + 300 ppm
   * - ``scan_clk``
     - in
     - 40 (25 MHz)
     - used only while ``scan_mode`` is 1, may stop in functional mode
   * - ``tx_clk_0`` to ``tx_clk_3``
     - out
     - as core_clk, scan_clk in shift mode
     - core_clk inverted inside each partition, forwarded to the PHY beside its lane's data

The constraints create core_clk and axil_clk at their pins with no offset and
time the paths between them as synchronous. axil_clk is written at
13.332 ns, exactly two core periods, because the timer otherwise lets the
edges drift apart and pairs two of them 1 ps apart. Inside the block the
axil_clk tree is matched to core_clk, so any skew that the chip leaves
between the two pins falls on the crossing paths by its full amount. A
core_clk edge late against axil_clk takes from the hold margin of the paths
into core_clk, and an axil_clk edge late takes from the paths into axil_clk.
Their margins in ns come from the flat timing of the release run (pins
aligned). The release run of 1.2 rebuilt both levels in a clean clone of
commit 58e35b9 and ran both sign-offs, the project's own checks and
``make views`` there, with the same figures as release 1.1. Its flat timing
and clock figures read sign-off's extraction of each level:

.. list-table::
   :header-rows: 1

   * - paths
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - axil_clk to core_clk (52 setup, 51 hold endpoints)
     - 1.545
     - 4.551
     - 0.477
     - 0.171
   * - core_clk to axil_clk (50 setup, 49 hold endpoints)
     - 3.651
     - 5.101
     - 0.657
     - 0.196

The clock figures below are arrivals after the source edge at the block's
pins, from the flat netlists of both levels on sign-off's extraction in the
release run. The typical corner is not measured.

.. list-table::
   :header-rows: 1

   * - figure
     - slow (ns)
     - fast (ns)
     - limit (ns)
   * - core_clk insertion, latest arrival at a register
     - 3.366
     - 1.490
     - 5.1
   * - core_clk skew over the block (20,218 sinks)
     - 0.491
     - 0.210
     - 0.8
   * - core_clk skew inside each partition
     - 0.214
     - 0.096
     - 0.6
   * - core_clk arrival at the partitions' clock pins
     - 1.571 to 1.714
     - 0.719 to 0.834
     -
   * - rx_clk_N insertion from the partition's pin
     - 0.860 to 0.865
     - 0.348 to 0.350
     - 0.9
   * - axil_clk mean arrival less core_clk mean arrival
     - 0.028
     - 0.011
     -

The receive clocks must keep to their limit. Above 153.75 MHz back-to-back
receive cells outrun the receive FIFO at any depth (the design review,
finding 8).

Interface timing
----------------

The budgets are those of the functional and shift constraints, and match the
locked limits of the block. An input delay gives the time that the outside
takes before a pin, and an output delay the time that it needs after one.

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
   * - scan, hub, upstream, AXI4-Lite and lane data ports, ``rx_clk_N``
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

Receive data must be valid from 1.4 ns before to 1.0 ns after the rising edge
of ``rx_clk_N`` at the pins. Transmit data is valid from 1.8 ns before to
1.4 ns after the rising edge of ``tx_clk_N`` at the pins. The capture and
launch flops of both sit at the lane pins. In functional mode the scan ports
carry nothing out of the block, and their 1.0 ns budget only keeps every
port constrained.

Every input is taken to be driven by ``sg13g2_buf_4`` and every output to
drive 10 fF. A chip that drives an input more weakly, or loads an output more
heavily, must time that pin again with its own driver and load. Setup
uncertainty is 0.2 ns on core_clk and the lane clocks, 0.4 ns on axil_clk and
1.2 ns on scan_clk, hold uncertainty 0.05 ns on every clock, and the derates
are 5 % early and late on cells and wires.

The reset bound ignores clock latency, which a Liberty model cannot do. The
model shows the reset pins with the insertion inside their arcs, so they are
listed in the model check but not held to its tolerance. At the chip the
reset pins are asynchronous inputs.

Resets
------

Every reset is active low, asserted asynchronously and released inside the
block through ``llr_reset_sync``. Each reset must be held low for at least
four cycles of its own clock, with that clock and core_clk running, because
some synchronizers take the assertion through two clock edges before they
clear flops that feed another domain.

.. list-table::
   :header-rows: 1

   * - reset
     - own clock
     - clears
     - at the pins while asserted
   * - ``core_rst_n``
     - core_clk
     - the core logic and every register, with every receive FIFO held in reset
     - ``hub_in_ready``, ``hub_in_port_ready`` and ``up_out_valid`` are 0, the AXI4-Lite ready outputs from the second axil_clk edge, the transmit lanes carry idle words
   * - ``axil_rst_n``
     - axil_clk
     - the AXI4-Lite slave alone
     - the AXI4-Lite ready outputs are 0
   * - ``rx_rst_n_N``
     - rx_clk_N
     - receive lane N, its FIFO as a unit
     - lane N takes no symbols

No order between the resets is required. An AXI4-Lite access that the slave
has taken is held while the core is in reset and carried out whole after
it. A receive lane leaves reset at most 8 rx_clk cycles after the later of
its own release and the end of the core's reset (``core_rst_n`` released and
three core cycles more), and a cell whose first byte comes earlier may be
lost whole. The interface document (sections Top-level ports and Receive
lane) gives the effects of each reset. The gate-level reset check
(verification document, section Reset check) releases ``core_rst_n`` and
``axil_rst_n`` together and ``rx_rst_n_N`` 3 to 9 receive cycles later,
and no other order has been simulated on the netlists.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - rails
     - straps (width, pitch, offset in um)
     - supply pins
   * - ``llr_port``
     - Metal1, 0.44 um
     - TopMetal1 (2.2, 75.6, 13.6), Metal5 over its SRAMs (2.0, 15.12, 5.0)
     - its TopMetal1 straps
   * - ``marinduque_llr``
     - Metal1, 0.44 um
     - TopMetal1 (2.2, 75.6, 13.6), TopMetal2 (9.0, 75.6, 17.38), TopMetal2 along the south edge (2.2 wide at y = 4.88, 9.08 and 13.28), Metal5 over the hub SRAMs (2.0, 15.12, 5.0); offsets from the core's corner (0.48, 3.78)
     - its TopMetal2 straps

The TopMetal2 straps run east to west across the whole block. The regular
straps meet the partitions' TopMetal1 pins from above. They are built 2.2 um
wide and widened to 9 um in the final stage, which the routed layout takes as
it stands because no signal uses TopMetal2. The straps along the south edge
lie below the partitions and keep their 2.2 um. The ground strap at
y = 4.88 um, over the lane row's ground rail, and the power strap at
y = 9.08 um each join the top's TopMetal1 stubs of their net there. The stubs
feed the Metal1 rails of the lane row, because the TopMetal1 straps stop at
the partitions and a 4.8 um channel holds no strap. The grid ends these two
straps at their last via, and the final stage draws them out to the east and
west edges. The ground strap at y = 13.28 um meets only the ten VSS
TopMetal1 straps of the hub column and runs across the hub column alone. In
release 1.1 there are 48 TopMetal2 straps, in block coordinates, listed below.
The lowest regular strap (VSS at y = 21.16 um) keeps its
2.2 um as well, since at 9 um it came within the wide-metal spacing of the
south strap at 13.28 um (rule TM2.bR of the kit's DRC).

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - centres (y, um)
     - width (um)
     - extent (x, um)
   * - VSS, south edge
     - 2
     - 4.88 (0 to 3,838.56) and 13.28 (1,600.58 to 2,283.18)
     - 2.2
     - as given
   * - VDD, south edge
     - 1
     - 9.08
     - 2.2
     - 0 to 3,838.56
   * - VSS
     - 23
     - 21.16, then every 75.6 up to 1,684.36
     - 9.0 (2.2 at 21.16)
     - 0 to 3,838.56
   * - VDD
     - 22
     - 58.96, then every 75.6 up to 1,646.56
     - 9.0
     - 0 to 3,838.56

The chip's grid joins the block on these straps alone. It must feed every
strap that reaches its west and east ends there, the two along the south
edge at y = 4.88 and 9.08 um included, for example by continuing its own
TopMetal2 straps into the regular straps at the same pitch and offset and
into the south straps at their centres. In the DEF the supply pins are 2.0
by 2.2 um pieces at those ends. The TopMetal1 straps run through the core
margin to the south and north edges, and the DEF writes their ends there as
pin pieces too. In the LEF abstract the whole TopMetal2 strap is the pin.

The static IR-drop limit is 3 % of the supply per rail for the block as a
whole. The drops of the two levels add, so each level takes 1.5 %, the
partition counted from its TopMetal1 pins and the top from the ends of its
TopMetal2 straps. The chip's own drop up to the strap ends lies outside this
budget. The regular straps are 9 um wide because they carry the top's whole
current from the west and east edges to the middle of the die. The worst
static drop of each level comes from its sign-off in the release run, at a
supply of 1.2 V:

.. list-table::
   :header-rows: 1

   * - rail
     - top, mV (%)
     - partition, mV (%)
     - sum (%)
   * - VDD
     - 9.112 (0.759)
     - 1.036 (0.086)
     - 0.846
   * - VSS
     - 9.532 (0.794)
     - 1.047 (0.087)
     - 0.882

Layout state
------------

Keep-outs and halos
   Every shape of the GDS and of the LEF abstract lies within the outline,
   which the views' read-back checks (release 1.1). The core stands 3.78 um
   inside the outline at the south and north edges and 0.48 um at the east
   and west, and the margin holds no rows, so that the rails' via stacks
   and the wells of the edge rows stay inside; only the pins, the grid's
   straps and the routing reach the outline. The lowest row (the lane row)
   runs across the core from y = 3.78 to 7.56 um. The partitions stand two
   rows higher, at y = 15.12 um, and between them and the lane row only the
   hub column holds rows. The pins sit on the outline. Inside, the hub SRAMs keep a
   2.0 um placement halo and the partitions' SRAMs 4.0 um, fill keeps 2.5 um
   from the two-port SRAMs, and the channels between ports 0 and 1 and
   between ports 2 and 3 hold no cells. Over the block the chip may route on
   TopMetal2 alone, between the straps.

Antennas
   Before the detailed route each level puts a diode of its own on every
   gate behind one of its input pins, and the top does the same behind each
   partition output pin, so a chip wire into an input pin sees a diode.
   Antenna repair follows on the global route. The layout's final antenna
   check finds no net or pin violation at either level in release 1.1.

Fill
   Both levels carry filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``)
   and no decap cells. Neither level draws metal fill, and the router's
   checker holds no density rule, so density over the block is left to the
   chip's fill and its checks.

.. list-table::
   :header-rows: 1

   * - figure (release 1.1)
     - ``llr_port``
     - ``marinduque_llr``
   * - router violations after fill
     - 0
     - 0
   * - antenna violations, nets and pins
     - 0, 0
     - 0, 0
   * - diodes at the edge
     - 195
     - 885
   * - filler cells
     - 39,840
     - 44,440
   * - worst setup and hold at the end of the flow, slow corner, functional mode, the flow's slow-corner extraction
     - +0.461, +0.380 ns
     - +0.215, +0.231 ns
   * - unconstrained endpoints
     - 2
     - 16

The flat timing of the release run reads the netlists of both levels with
sign-off's extraction, clocks propagated:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - failing endpoints
   * - functional
     - slow
     - +0.228
     - +0.234
     - 0
   * - functional
     - fast
     - +0.751
     - +0.091
     - 0
   * - shift
     - slow
     - +2.687
     - +0.234
     - 0
   * - shift
     - fast
     - +4.708
     - +0.045
     - 0

The worst setup and hold slack of each level in every mode and corner come
from its sign-off in the release run. Each is the smallest slack over every
path group, the asynchronous one included, on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - slow, setup and hold (ns)
     - typ, setup and hold (ns)
     - fast, setup and hold (ns)
   * - ``llr_port``
     - functional
     - +0.477, +0.363
     - +0.689, +0.240
     - +0.801, +0.141
   * - ``llr_port``
     - shift
     - +5.508, +0.363
     - +5.699, +0.232
     - +5.807, +0.140
   * - ``marinduque_llr``
     - functional
     - +0.221, +0.234
     - +0.538, +0.176
     - +0.709, +0.091
   * - ``marinduque_llr``
     - shift
     - +3.905, +0.234
     - +4.781, +0.176
     - +5.239, +0.091

Both levels pass sign-off in the release run (SIGNOFF PASS, 29 checks in
the partition and 30 at the top), and ``signoff run --release`` passes on
both. No pin exceeds a slew, capacitance or fanout limit in either mode at
any corner; the top's least slew slack is 0.07 ns, at an SRAM address pin
(0.53 ns against 0.595 ns, slow corner).

Abstracts and single models
---------------------------

Several figures rest on a view rather than on the whole layout.

* The top sees each partition through its LEF abstract and its Liberty
  views, in the layout flow, in sign-off and in the block's own Liberty
  model, which is written from the top with those views. The top's figures
  at the end of the flow above do as well.
* The top's shift-mode timing in the layout flow and in sign-off sees the
  partitions through their functional views, since both take one view a
  corner. The block's shift models are written with the partition's shift
  models instead. Only the flat timing crosses the boundary in shift mode
  with both netlists.
* The flat timing and the clock figures read the netlists of both levels
  and rest on no abstract.
* Every corner uses one extraction model, so no figure accounts for a
  worst-case or best-case wire corner.
* The kit gives both SRAMs (``RM_IHPSG13_1P_256x32_c2_bm_bist`` and
  ``RM_IHPSG13_2P_256x32_c2_bm_bist``) in slow, typical and fast, so no
  figure rests on a typical-only SRAM model. Their fast corner is at -55 °C,
  while that of the standard cells is at -40 °C.
* The flat timing and the clock figures cover the slow and fast corners
  alone.

Test mode
---------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - resets
     - constraints and models
   * - functional
     - 0
     - 0
     - core_clk, axil_clk, rx_clk_N, and tx_clk_N from core_clk
     - from their pins, through the reset synchronizers
     - ``marinduque_llr.func.CORNER.sdc``, ``marinduque_llr_CORNER.lib``
   * - scan shift
     - 1
     - 1
     - scan_clk at every clock root, tx_clk_N from scan_clk
     - held inactive
     - ``marinduque_llr.shift.CORNER.sdc``, ``marinduque_llr_shift_CORNER.lib``

``scan_mode`` is static. The chip must change it only while every clock is
stopped, and must assert every reset after a scan session, because the shift
leaves scan data in every flop. The reset pins must be held high during a
shift, since ``scan_mode`` forces only the synchronizers' outputs and a low
pin clears the synchronizer flops, which lie on chain 0. In shift mode
``rx_clk_N`` is idle and the clock gates are enabled by ``scan_en``.
``scan_out`` is undefined in functional mode. Capture cycles (``scan_mode``
1 with ``scan_en`` 0) have no constraints and are not timed.

The block has ten chains, stitched by the layout flow on the placed netlist.
Each level shares its flops evenly between its two chains, ordered by
location, and the top wires each partition's chains straight to its pins.

.. list-table::
   :header-rows: 1

   * - chains
     - through
     - pins
     - flops per chain (release 1.1)
   * - 0 and 1
     - the top's own flops
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - 2,296
   * - 2 + 2N and 3 + 2N
     - the flops of ``u_port_N``
     - ``scan_in[3+2N:2+2N]``, ``scan_out[3+2N:2+2N]``
     - 2,062

Where a chain passes from one clock tree to another it goes through a lockup
latch (``scan_lockup_N``, ``sg13g2_dllrq_1``), two in each level in
release 1.1. The first stage of a synchronizer is always followed in its
chain by the flop that it feeds. The flow lists the members of every chain
in ``build/LEVEL/chains.txt``. Because the order follows placement, test
patterns must be made from the final netlist of the run that is integrated.
No pattern generation exists for the block.

The 165 MHz grade
-----------------

A chip whose PHY runs at a 10 % higher word rate receives the 165 MHz grade
of revision 02 (``make grade-layout``, folder ``build/g165``), and a chip at
150 MHz receives the 150 MHz layout (``build/r150``). Both have the
same function, registers, ID, ports and pin order, and the same interface
windows at the pins in nanoseconds. The grade is a layout of its own, so its
outline, SRAM places within the hub column and partition views differ from
the 150 MHz design's, and its views are built by ``make views`` into
``build/g165/views/LEVEL/`` beside those of the 150 MHz design, with the same
names. The grade's constraints are ``constraints/LEVEL_165.MODE.sdc``, and
the stand-alone constraints among the views are written from them. The
derivation of its budgets is in the document Marinduque-LLR at 165 MHz.

.. list-table::
   :header-rows: 1

   * - item
     - 150 MHz (release 1.3)
     - 165 MHz grade
   * - ``core_clk``
     - 6.666 ns
     - 6.060 ns, duty cycle 50 ± 5 %, falling edge timed at 45 %
   * - ``axil_clk``
     - 13.333 ns
     - 12.120 ns, aligned with every second core_clk edge
   * - ``rx_clk_N``
     - never faster than 150 MHz + 300 ppm
     - never faster than 165 MHz + 300 ppm (6.058 ns)
   * - receive window at the pins
     - 1.4 ns before to 1.0 ns after rising rx_clk
     - the same
   * - transmit window at the pins
     - 1.8 ns before to 1.4 ns after rising tx_clk
     - the same; tx_clk leaves its lane cell about 0.38 ns (slow corner) and 0.17 ns (fast corner) later than the data's, by design
   * - hub buses, AXI4-Lite
     - 2.7 ns, 6.7 ns of input and output delay
     - the same
   * - outline
     - 3,838.56 x 1,704.78 um (6.544 mm2)
     - 3,838.56 x 1,701.00 um (6.529 mm2)
   * - partition outline
     - 762.24 x 1,561.14 um
     - 762.24 x 1,557.36 um

The locked top-level testbench keeps its receive clocks at 6.664 ns, so when
it runs the grade's core period its lanes are 9.1 % slower than the core
clock. The grade's ±300 ppm and unrelated-frequency cases are run by the CDC
testbench at the grade's rates (``make cdc-165``: rx_clk at 165 MHz ±300 ppm
and at 167.98 MHz, with the injected delays scaled to 6.060 ns).

Power by group
--------------

The chip's power plan takes the block's power at the typical corner
(``typ_1p20V_25C``, functional mode) in five groups, for each level and for
the block as a whole. The figures below come from the sign-off's power runs
of the whole runs of revision 02 with the mended video places at commit
6dde577 (``make power-groups``): the workload ``test=workload`` at 150 MHz
(``llr_port_eco``, ``marinduque_llr_eco``, core_clk at 6.666 ns) and the same
workload at ``+period_ns=6.060`` for the 165 MHz grade (``llr_port_165``,
``marinduque_llr_165``, core_clk at 6.060 ns and axil_clk at 12.12 ns, the
receive clocks at 6.664 ns as the testbench keeps them). Each figure is the
average over the workload in mW. The block's column is the top's own figure
and four times the partition's.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - ``llr_port_eco``
     - ``marinduque_llr_eco``, own
     - block at 150 MHz
     - ``llr_port_165``
     - ``marinduque_llr_165``, own
     - block at 165 MHz
   * - clock network
     - 8.590
     - 12.232
     - 46.593
     - 8.839
     - 13.586
     - 48.940
   * - registers
     - 23.326
     - 30.630
     - 123.933
     - 25.565
     - 33.650
     - 135.909
   * - SRAMs
     - 4.761
     - 15.126
     - 34.171
     - 5.244
     - 16.549
     - 37.526
   * - other logic
     - 3.598
     - 11.041
     - 25.433
     - 3.924
     - 11.966
     - 27.661
   * - leakage
     - 0.008
     - 0.007
     - 0.039
     - 0.008
     - 0.008
     - 0.039
   * - total
     - 40.283
     - 69.036
     - 230.170
     - 43.579
     - 75.759
     - 250.075

The groups add up to the sign-off's own total of each configuration, and
the block's columns to the sign-off's figure of the top (230.170 and
250.075 mW), within the rounding of the table. Registers take a little over
half of the block's power at both rates. The grade draws 8.6 % more over the
same workload, with a core clock 10 % faster and the receive clocks at the
same 6.664 ns.

Each instance's power is the sign-off's own figure for it: the internal
power of the cell, the switching power of the nets that its outputs drive,
and its leakage. The first four groups hold dynamic power alone (internal
and switching), and the leakage of every instance, SRAMs included, stands
in the leakage row.

Clock network
   Every standard cell with a clock on any output in the functional mode,
   with the mode's constraints that sign-off wrote for the layout (clocks
   propagated, ``scan_mode`` and ``scan_en`` at 0): the tree's buffers and
   inverters, the grade's delay cells on clock paths, the clock muxes and
   the partition's two clock gates. These are 964 cells in
   ``llr_port_eco``, 915 in ``marinduque_llr_eco``, 888 in
   ``llr_port_165`` and 964 in ``marinduque_llr_165``. The switching power
   of every clock net, down to the clock pins of the registers and SRAMs,
   counts here through the cell that drives it.

Registers
   Flip-flops and latches, the timer's register list, the scan lockup
   latches included. Their internal power is counted whole, so the power
   drawn at the clock pin on every edge stands here, while the charge of
   the clock pin's capacitance stands with the clock network. No register
   drives a clock in either design.

SRAMs
   The ``RM_IHPSG13_*`` macros, four in each partition and six in the hub
   column, with the switching power of their read data nets.

Other logic
   Every other cell, the lane buffers included. The delay cells in front
   of ``tx_clk_N`` at the top carry the forwarded clock, but the timer
   passes no clock through the partition's model, so they count here
   (0.036 mW for the four at 150 MHz, 0.049 mW at 165 MHz).

Partitions in the top
   The four ``llr_port`` instances carry no power in the top's run. Each
   counts with the figure of the partition's own run, as the sign-off's
   figure of the top does (69.036 + 4 x 40.283 = 230.168 mW), so the top's
   own column holds its own cells alone and nothing is counted twice. The
   top's cell that drives a partition pin counts the pin's capacitance as
   the partition's model gives it.

A net driven straight from a block pin has no driving cell in that level,
so its switching power is in no figure, the net from ``core_clk`` to the
first buffer included. The activity comes from a simulation without cell
delays, so glitch power is left out. Every pin of the four runs is
annotated from the workload (141,735, 102,772, 138,905 and 104,969 pins).

``make power-groups`` prints the groups from the sign-off folders of both
designs in ``build/signoff``, or in the folders that ``POWER_SIGNOFF``
names. ``scripts/power_groups.tcl`` finds the groups on the layout in
OpenROAD, and ``scripts/power_groups.py`` adds up the sign-off's table of
instances. It stops with an error when a file is missing, a line cannot be
read, an instance of the layout is missing from the table, or the groups
miss the sign-off's total by more than 0.0005 mW, and it lists the pins
that the workload did not annotate.
