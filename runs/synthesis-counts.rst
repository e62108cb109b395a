Synthesis counts and the number of classes
==========================================

Both levels were synthesized at full size as soon as the RTL of the partition
compiled (``make synth``), at the slow corner with the technology LEF and with
registers kept by name. ``llr_port`` contains its four single-port SRAMs as
macros, and ``marinduque_llr`` holds the partition as a black box, so the top's
figures are its own logic and its six two-port SRAMs. Slack is the synthesis
estimate of the layout (wires, clock tree and port buffers), not a timing of
placed cells. Cell counts and areas come from ``build/LEVEL/synth_summary.txt``.
Logic cells leave out buffers, delay cells and ties. In ``runs/runs.csv`` a
commit followed by + had uncommitted edits of other files in the tree, and
the rows of ``sweep-02`` are those of eight classes.

First counts
------------

Run ``synth-01``: commit 4ea0f0e, with an uncommitted edit of
``llr_slot_table.sv`` in the tree, ``NUM_CLASSES`` = 8.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells
     - flops
     - cell area (um2)
     - SRAM area (um2)
     - estimated slack (ns)
   * - ``llr_port``
     - 27,237
     - 26,039
     - 3,935
     - 407,596
     - 197,954
     - -0.08
   * - ``marinduque_llr``
     - 19,280
     - 18,337
     - 4,437
     - 349,309
     - 577,600
     - +0.14

The partition's latest path runs from the lane flops ``u_formatter.tx_data`` to
the ``tx_data`` pins, inside the 1.0 ns that the transmit window leaves before
the rising ``tx_clk`` edge. The timing of the netlist with ideal clocks and
fan-out wires is dominated by the unbuffered reset nets (``core_rst_n`` reaches
3,412 pins), which layout buffers, and was not used.

Choice of ``NUM_CLASSES``
-------------------------

The number of classes is the sizing parameter of the block (3 to 9). It is set
to the value whose total of four partitions and the top comes nearest 131,000
cells, provided that the outline at 62 % utilization stays within 7 mm2.

The outline of a level is estimated from its synthesized area. Every flop
becomes a scan flop of 63.5 um2 (the mean flop is 49.0 um2 here), the clock tree
and repair add 17.5 %, and the SRAMs are added before dividing by 0.62:

   outline = ((cell area + flops x (63.5 - mean flop area)) x 1.175 + SRAM area) / 0.62

The die is then four partition outlines and the top's outline, since the top's
utilization is measured over the die less the partitions.

Run ``sweep-02`` (``make synth-sweep``) synthesized both levels for every value
from the sources of one synthesis at commit 3f618e2, with only the package's
value replaced:

.. list-table::
   :header-rows: 1

   * - classes
     - port cells
     - port flops
     - top cells
     - top flops
     - total cells
     - total logic cells
     - port outline (mm2)
     - top outline (mm2)
     - die (mm2)
   * - 3
     - 17,642
     - 3,305
     - 17,926
     - 4,209
     - 88,494
     - 84,148
     - 0.964
     - 1.669
     - 5.524
   * - 4
     - 19,296
     - 3,433
     - 18,228
     - 4,261
     - 95,412
     - 91,021
     - 1.007
     - 1.679
     - 5.705
   * - 5
     - 21,038
     - 3,579
     - 18,642
     - 4,313
     - 102,794
     - 97,645
     - 1.054
     - 1.690
     - 5.907
   * - 6
     - 22,662
     - 3,707
     - 18,828
     - 4,365
     - 109,476
     - 104,238
     - 1.097
     - 1.700
     - 6.086
   * - 7
     - 24,254
     - 3,835
     - 19,207
     - 4,417
     - 116,223
     - 110,991
     - 1.138
     - 1.711
     - 6.264
   * - 8
     - 25,744
     - 3,963
     - 19,480
     - 4,469
     - 122,456
     - 116,885
     - 1.177
     - 1.721
     - 6.429
   * - 9
     - 27,720
     - 4,109
     - 19,759
     - 4,521
     - 130,639
     - 124,301
     - 1.227
     - 1.732
     - 6.639

Nine classes come nearest 131,000 cells (361 short) and need about 6.64 mm2,
within both the 7 mm2 bound and the planned die of 6.664 mm2. A partition then
needs 1.227 mm2 instead of the planned 1.199 mm2 (740 by 1,620 um), and the flop
budgets are exceeded (4,109 against 3,800 in the partition, 4,521 against 4,500
in the top). The estimated slack of the partition is -0.08 ns at every value,
always on the transmit pins, and the top meets its clock by 0.07 to 0.43 ns.

An earlier sweep on the tree before the replay slots became chunk rings gave
131,224 cells at eight classes, so the choice follows the RTL and is repeated
at RTL freeze. Run ``sweep-04`` repeated the two nearest values at commit
904d1ca (with an uncommitted edit of ``llr_rx_framer.sv``):

.. list-table::
   :header-rows: 1

   * - classes
     - port cells
     - port flops
     - top cells
     - top flops
     - total cells
     - total logic cells
     - die (mm2)
   * - 8
     - 26,052
     - 3,967
     - 19,344
     - 4,484
     - 123,552
     - 117,770
     - 6.450
   * - 9
     - 27,997
     - 4,113
     - 19,758
     - 4,536
     - 131,746
     - 125,263
     - 6.663

Nine classes stay nearest (746 over), and the outline of 6.663 mm2 fits both
7 mm2 and the planned die. The port's room was derived again for nine classes
(40 live cells), and ``NUM_CLASSES`` is 9 from commit 67a6b49 on.

Run ``synth-05`` synthesized both levels at that commit with nine classes:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - logic cells
     - flops
     - cell area (um2)
     - SRAM area (um2)
     - estimated slack (ns)
   * - ``llr_port``
     - 27,997
     - 26,600
     - 4,113
     - 422,165
     - 197,954
     - -0.08
   * - ``marinduque_llr``
     - 19,758
     - 18,863
     - 4,536
     - 357,482
     - 577,600
     - +0.13

The total is 131,746 cells (125,263 logic cells). The partition's latest path
is still on the transmit pins.

Run ``synth-06`` at commit 4fd50a1, after the top gained one released-reset
flop for each of five regions, left the partition as it was and gave the top
19,773 cells (18,829 logic cells) and 4,541 flops, with an estimated slack of
+0.29 ns. The total is then 131,761 cells.

Equivalence
-----------

Each synthesized netlist was proved equal to its RTL (``make equivalence``) with ``scan_en`` held at 0, the SRAMs and the partition
compared at their pins, and glitches on clocks and resets not checked, since
several clocks are listed. Both passed on ``synth-01``, again at commit
8ecabec, on ``synth-05`` and on ``synth-06``. The placed netlists of ``synth-05``, with their
scan chains stitched, passed as well, with ``scan_out`` taken off both sides
(``make equivalence-placed``). The top
first ended with no answer: the upstream arbiter reads a three-entry array with
a two-bit index, which the RTL leaves undefined at index 3. With undefined
values of the RTL allowed to take any value, as the reference's findings call
for, the proof passed in 2 s. The check was seen to fail on a netlist in which
one NAND2 had been replaced by an AND2 (a difference at ``cell_want[1]``).

Placement trial
---------------

Runs ``synth-03`` (commit 63f8a57, with uncommitted edits of
``llr_cell_intake.sv`` and ``llr_port.sv``) and ``synth-05`` were placed with
the layout flow into a scratch folder, and the constraints were judged by the
early sign-off run on the placed DEF of each level, with the partition's
abstract views at the top:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - cells
     - placed WNS (ns)
     - placed TNS (ns)
     - utilization
     - early sign-off
   * - ``place-03``
     - ``llr_port``
     - 26,020
     - -0.012
     - -0.024
     - 57.5 %
     - PARTIAL: lock, sdc, constrained, exceptions pass
   * - ``place-03``
     - ``marinduque_llr``
     - 19,480
     - +0.477
     - 0
     - 59.1 %
     - PARTIAL: lock, sdc, constrained, exceptions pass
   * - ``place-05``
     - ``llr_port``
     - 27,997
     - +0.242
     - 0
     - 57.3 %
     - PARTIAL: lock, sdc, constrained, exceptions pass
   * - ``place-05``
     - ``marinduque_llr``
     - 19,758
     - -0.456
     - -0.823
     - 53.5 %
     - PARTIAL: lock, sdc, constrained, exceptions pass

Slack at placement is by ideal clocks in the functional mode at the slow corner.
The early run was repeated on the placed DEFs that the layout flow wrote into
``build/`` from the same netlists, on the resized floorplans of nine classes,
with the same result on both levels: lock, sdc, constrained and exceptions
pass.
The top's worst paths in ``place-05`` are recovery checks of the core reset,
which reaches the hub ingress through some twenty buffers.

The partition's view times ``core_rst_n`` against ``rx_clk_N`` as well, since the
core reset also clears the lane side inside the partition. At the top that path
ran between core_clk and rx_clk_N, which have no common period, so the top's
functional constraints now bound it as the partition does.

The crossings check was run on the same placed DEFs. Its netlist reader refused
both at first, because each scan lockup latch and its output net share a name
(``scan_lockup_0``). With those nets renamed in a scratch copy it passed on both
levels with the ``[[crossing]]`` entries of the two configurations: the FIFO's
Gray pointers through ``llr_sync``, the FIFO entries as data qualified by them,
the two lane reset synchronizers of the partition, and at the top the core and
AXI4-Lite resets, with the lane resets and the synchronized core reset into the
partitions listed on their reasons alone. The renaming of the nets belongs in
the layout flow, so the check is not yet clean on the layout as written.

Logic checks on the placed layouts
----------------------------------

The structure, equivalence and RTL checks of sign-off were run on the layouts
placed from commit 904d1ca, and with the crossings check again on ``place-05``
(with the lockup nets renamed as above). The netlist
of each level equals its synthesized netlist and its RTL with ``scan_en`` at 0,
and the scan outputs were not compared. In the partition, 23 of 12,670 compare
points (bits of the transmit CRC register, ``u_formatter.crc``) rest on 20,000
random cycles instead of a proof. The structure check first failed on the two
lockup latches of each level, and at the top also on the address bits 1 and 0
of both AXI4-Lite channels and on ``hub_in_last``, which nothing reads, and on
the response outputs, which are constant. Each is now listed with its reason,
after which both levels pass. On ``place-05`` all four pass at the top, and
the partition's crossings check fails: its scan chain now leaves the first stage
of the lane reset synchronizer (``u_rx.u_lane_reset.stage1``) for a lockup
latch, and a first stage must feed only its second stage. That is a fault of the
chain order, to be mended in the layout flow.

Open
----

- The axil_clk period is written as 13.332 ns, exactly two core periods and
  within the 13.333 ns limit. At 13.333 ns the timer paired a core edge with an
  axil edge 1 ps later and reported -0.84 ns on a flop-to-flop path.
- Hold, the fast corner, the shift mode's slack and the crossings check were not
  run. They need the clock tree and routing.
- The partition's receive lane in shift mode is seen at the top only through its
  abstract, which has no lane clock mux, so ``rx_clk_N`` is given the shift
  input budget there.
