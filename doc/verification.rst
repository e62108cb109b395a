Marinduque-LLR verification
===========================

Marinduque-LLR is verified against the interface document and the plan. The
main check is a self-checking testbench of the whole block, in which a model
of the far end sits on each lane and follows the plan's far-end rule, a hub
driver offers cells, an upstream monitor takes them back and an AXI4-Lite
master reaches every register. Its runs are the sign-off's bench, and the
findings of the design review are covered by named runs. A second testbench
replaces the synchronizers by models that inject delay, to test the clock
crossings. Unit testbenches check the receive side, the transmit side, the
partition at its pins and the top's own units alone. The link protocol is
model-checked in Murphi, and a Python reference model of one port states the
protocol and its timing in executable form.

Top-level testbench
-------------------

The testbench instantiates ``marinduque_llr`` with the kit's SRAM and cell
models and drives every clock and reset from its own pins. Each lane's far
end captures the transmit words on the rising edge of ``tx_clk_N``, keeps
the expected sequence and the buffer of every class as the far-end rule
says, and sends receive cells with acknowledgments, NACKs and upstream
payloads on its own ``rx_clk_N``. It can lose, corrupt or cut cells, corrupt
a chosen acknowledgment or NACK, send stale acknowledgments (at random or
of a chosen class), delay its replies and stop acknowledging for a time.

Every run makes these checks throughout, and any error line fails the run:

* Every transmit word has even parity, no unknown bits, correct framing and
  a correct CRC, idle words are zero, and the lanes are idle while the core
  is in reset.
* Every new cell takes the class's next sequence number inside the window
  at ``base``, and its payload is the hub cell's.
* Every resend repeats a sent cell's payload, is never started after its
  cell was acknowledged or past its budget, and a resend that was NACKed
  22 cycles earlier goes ahead of sync cells and new cells. In a class with
  a budget this holds while the cell is at least a tick and two cycles
  short of the budget at the start.
* After a core reset each class sends a restart sync cell before any data,
  soon after the quiet time once it has a cell waiting on an idle lane, and
  sends no data before the echo.
* The far end delivers every hub cell exactly once and in order per port
  and class, gives cells up only through ``oldest`` and only when a budget
  allows it, and ``oldest`` never stays behind an expired cell for longer
  than the release time.
* Each start follows the video map in use, and every frame of 64 slots runs
  on one whole map, old or new.
* A resend answering a NACK on a free lane starts within 20 core cycles.
* Every upstream payload leaves on ``up_out`` exactly once, in order per
  lane, as four beats held until taken.
* The handshake outputs follow the interface while a reset is asserted, and
  every AXI4-Lite response is OKAY and held until taken.
* ``hub_in_port_ready`` of a port falls only when its share is full.
* At the end of a run, every counter agrees with the testbench's own count.

A watchdog fails a run that has not finished after 60,000 core cycles.

Runs
~~~~

Each run is one plusargs entry of the design file's bench (``+test=NAME``).
The design review cites the runs by these names.

.. list-table::
   :header-rows: 1
   :widths: 14 50 22 14

   * - run
     - traffic and cases
     - specification
     - review findings
   * - ``workload``
     - Every class of every port at full load, video on three lanes with different maps and the far end at the longest round trip (110 cycles). 0.4 % of transmit cells are lost and 0.4 % of receive cells fail their CRC. The lane rate is checked.
     - plan, Link protocol and Scheduling
     - 18
   * - ``nack_phases``
     - 50 NACKs on each idle lane, receive clocks at 6.664, 6.668 and 7.519 ns, maps of all, alternate, no and half video slots with no video cell ready. Every NACK must give a latency sample, and NACKs must end in each eighth of the core period and in each cycle of the idle lane's ten-cycle step. Then on each lane the first cell of every class but the video class is lost while video cells hold the lane, class 1 first so that class 0's request waits behind it, and the resends must follow the video cells in request order. Last, a NACK 29 sequences above ``base`` on lane 0, whose slot lies in the ninth chunk of its class's ring.
     - plan, Scheduling (retransmit latency)
     - 1, 2
   * - ``dominant_class``
     - Every lane carries one class at 90 % at the longest round trip, with a sparse video class on a map with 58 video slots. Lane rate and video slots are checked, and each lane must send at least 5 video cells.
     - plan, Scheduling and Far-end rule
     - 3, 4
   * - ``crc_expiry``
     - Lanes 0 to 2 have 4 % of receive cells failing their CRC, 4 % cut short, 2 % of transmit cells lost, stale acknowledgments and corrupted NACK-bearing cells, and a lost cell whose NACKs all fail must expire. On lane 3 the first NACK is corrupted, the timeout resend delivers the cell, and an acknowledgment arrives between the repeated NACK and its resend.
     - plan, Acknowledgments, Expiry and Timeout, and interface, Receive lane and Where requests meet
     - 5, 15
   * - ``lost_last``
     - The last cell of a burst is lost on lane 1 and must be resent 600 to 640 cycles after ``base`` last moved. On lane 2 a lost last acknowledgment must be recovered within twice TIMEOUT, and a single lost cell with a budget must be resent, not given up. Lane 0 runs a TIMEOUT of 90 cycles against acknowledgments and starts, and once the lanes are quiet the last of three class 3 cells is lost twice and must be resent 90 to 130 cycles after ``base`` last moved.
     - plan, Timeout and Far-end rule
     - 21
   * - ``stalled_port``
     - Lane 0 stops acknowledging for 6,000 cycles while lanes 1 to 3 run at full rate, and the hub takes upstream beats 8 % of the time. Only ``hub_in_port_ready[0]`` may fall, and the upstream buffer must refuse cells.
     - interface, Hub ingress, Upstream and Registers
     - 7
   * - ``resets``
     - ``axil_rst_n`` alone meets a write in flight, and a read follows in the first cycle after it. Each ``rx_rst_n_N`` is asserted alone in mid-cell, with a cell starting in the first cycle after it. ``core_rst_n`` is asserted in mid-cell with a hub cell and an access waiting. Traffic with exact counter checks follows.
     - plan, Resets and modes and Timeout
     - 6, 16, 19, 22
   * - ``registers``
     - Reset values and access types of every register, strobes, writes to read-only and unmapped addresses, a write and a read of one register in one cycle, clears, COMMAND and reads swept across a counted event, COMMAND bits per port, then video map rewrites in mid-traffic on lanes 2 and 3 (a low word alone, a commit, and a commit withdrawn by a low-word write).
     - interface, Registers and Where requests meet
     - 12, 17, 23
   * - ``outage``
     - An 800-cycle outage on each lane in turn, with a class budget of 10 ticks and a TIMEOUT of 200 cycles. On every lane a sync cell must move the far end a whole window. Other budgeted classes lose 1.5 % of their cells.
     - plan, Sender state, Expiry and Timeout
     - 20
   * - ``busy_class``
     - On every port one class at 40 times the weight of each of the others, at the longest round trip, with the lane rate checked.
     - plan, Far-end rule
     - 24
   * - ``stale_ack``
     - Twelve times on lane 0, a class 3 resend is held behind video cells while two class 1 cells wait, and one receive cell with a stale ack_a of class 3 ends 6 to 17 cycles before the resend's expected start. The resend must start in the slot after the last video cell each time.
     - plan, Acknowledgments and Scheduling, and port pipeline, Scheduler
     -

Revision 02 runs
~~~~~~~~~~~~~~~~

Revision 02 (held stamps and budget writes at any time) is an ECO, so its
testbench changes stand in the ECO's test patch and run on the ECO's copy of
the sources; the frozen testbench above is unchanged. The patch changes the
general checks to follow each class's budget history (the value, the cycle
of the write's data handshake and that of its response), gives the far end a
switch that withholds a class's acknowledgments and NACKs, expects ID
0x4C52_02nn in ``registers``, the unit testbench of the top and the CDC
testbench, and adds one run, because sign-off's design check allows at most
12:

.. list-table::
   :header-rows: 1
   :widths: 14 56 16 14

   * - run
     - traffic and cases
     - specification
     - review findings
   * - ``budget_writes``
     - Six cases in turn. Raise: lane 0 class 2 holds four cells at a budget of 0 for 272 ticks while the far end withholds their acknowledgments and the timeout resends the oldest, then the budget is raised to 40 while three younger cells are 20 ticks old; the held cells must never be resent after the write and must be counted in EXPIRED within 160 cycles of it, and the young ones between 16 x 40 - 15 and 16 x 40 + 160 cycles after their first start. Queued raise: on lane 1 a timeout resend of a held cell waits in the resend queue behind video cells and the budget is raised just before the lane comes free; it must not be resent. Queued resends: on lane 0 classes 1 to 3 each lose one cell, and class 4, at a budget of 0, loses one whose NACK comes over 254 ticks later, so that its stamp is held. The four NACKed resends wait in the queue behind video cells, with no NACK repeated, while the budgets are written (class 1 from 60 to 120 ticks, class 2 from 80 to 60, class 3 from 0 to 80, class 4 with 0 again). They must start in the four slots after the last video cell in the order of their NACKs, each lost cell once, and nothing may expire. Lowering: lane 1 class 1 from 100 to 20 ticks with held and young cells, lane 3 class 2 from 60 to 8 ticks in traffic with losses. Zero: lane 2 class 3 from 20 to 0 with held cells, lane 3 class 2 from 8 to 0 in traffic; expiry stops and held cells are resent past the old budget. Last, the ID.
     - interface, Block registers (BUDGET, ID); port pipeline, Held stamps and Known limits
     - 42 to 52

The patch adds the run to the partition's design file as well, which
sign-off's partition configuration reads. Before, that file kept the eleven
frozen runs, so the partition's checks of the ECO ran no revision 02 case.
The partition's check puts each mutant in ``u_port_0`` alone, so there only
the cases on lane 0 (the raise and the queued resends) can catch one.

On the frozen RTL the run fails; its first error is
``ERROR: tb/llr_tb_pkg.sv:245: cycle 5175: lane 0 class 2: resend of seq 1
at age 4406, budget 640 cycles`` (the raise case; the queued raise fails the
same way at cycle 5661, age 4470, and the ID case reads 0x4C520109). On the
patched RTL all 12 runs pass in the simulator (``tb/run.sh`` in the ECO's
copy), and sign-off's bench check of ``signoff/marinduque_llr_eco.toml``
passed 21 of 21 items in Verilator. The release run's figures are in
the ECO's run record. While they were written, the cases also ran as separate
runs with seeds 2 to 7 (2 to 9 for the queued raise), all passing; the merged
run uses the bench's default seed.

Weaknesses of these cases: EXPIRED is read over the bus, so a release is
timed to within one read (16 to 36 cycles) and an expiry one tick early may
go unseen; the cycle at which a new budget starts to apply is bounded by the
write's handshake and response only; in the raise case only the oldest held
cell is a resend candidate; a raise to 253 with cells aged 253 to 255 ticks
is not run; in the queued resends every write leaves the queued cells
within their budgets, and a write that puts a queued young cell past its
budget is not run. Of sign-off's draws only the partition's puts a mutant on
the lines of the held stamps (95, see Revision 02 mutant survivors). Three
more mutants of those lines were made by hand: slot stamps never
held (caught by the raise), queue entries never held (caught only by the
queued raise, which was written for it) and the budget clamp at 255 (caught
by ``registers``). The reference model's tests of budget writes are in the
same patch (``make eco-model-test``), and the pipeline model checks budget
writes in any cycle (``make model``).

Cases at the block's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Twelve cases check rules at the ports that revision 02 first broke. Each
runs after an existing test of the same run, named by ``+then=``, and starts
from a settled block, all but the two reset cases after a core reset of their
own. The first failing line is from the simulator at seed 1. For the first
seven it is from revision 02 before the mends (the sign-off bench stops at the
first error of a run, so there ``hub_reset_midcell`` is reached only with the
error limit raised, since ``axil_ready_reset`` fails first), and on the
sources of commit d124b61 all twelve runs pass. The last five cases check
which classes of a port ask for cells (port pipeline, Cell intake and the
replay buffer). For four of them the first failing lines are from the
sources of commit 5c32985 with this testbench (the Verilator lines are in
the run record, Revision 02 mended at the block's ports). For
``restart_video_places`` it is from those of commit ad8c75f, where its run
fails at seeds 1 to 8, and the run passes at seeds 1 to 8 on the sources of
commit 15b737c. With the intake of commit 15b737c the bench of both
sign-off configurations passes every run at seed 1 (the whole runs of the
run record), and in the simulator every run passes at seed 1 but
``crc_expiry``, which stops on its own check of the far end's cuts
(``lane 1: no receive cell was cut in place of its last byte``, before
``restart_hold_busy`` starts) and passes with the case at seeds 2, 3 and 8.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - case
     - run
     - rule and traffic
     - first failing line before the mends
   * - ``restart_fill``
     - ``busy_class``
     - 12 cells of one class per lane during the quiet time; after the first data cell each lane starts a cell every 10 cycles (plan, Scheduling)
     - ``cycle 15054: restart_fill: lane 0 class 0: cell 1 started 20 cycles after cell 0``
   * - ``up_drop_crc``
     - ``stalled_port``
     - ``up_out_ready`` at 0, 16 good payload cells, 5 with a wrong CRC, 3 good; UP_DROPS 3, UP_CELLS 19, CRC_ERRORS 5 (interface, Upstream)
     - ``cycle 12808: up_drop_crc: UP_DROPS[2] is 8``
   * - ``timeout_lowered``
     - ``lost_last``
     - the first restart sync lost at TIMEOUT 65,535, TIMEOUT written to 332 about 1,000 cycles later; a restart sync within 352 cycles of the write (plan, Timeout)
     - ``cycle 27191: timeout_lowered: lane 1 class 6: no restart sync in the 392 cycles after TIMEOUT was written to 332``
   * - ``release_at_pick``
     - ``stale_ack``
     - an acknowledgment moves ``base`` in the cycles around the pick, at eight offsets, five with a younger resend of another class queued behind; the older resend takes the free video slot, at most a cycle late, ahead of the younger one and of new cells (plan, Scheduling)
     - ``cycle 12830: release_at_pick: lane 0 class 3: the queued resend of seq 8 started at cycle 12820, 10 cycles after the free slot``
   * - ``video_pool_full``
     - ``dominant_class``
     - every slot a video slot, six classes never acknowledged at TIMEOUT 50 so that timeout resends fill the lane, 18 more cells to fill the pools; a waiting video cell takes the next video slot (plan, Scheduling)
     - ``cycle 18827: lane 0: resend of class 0 started at cycle 18818 in a video slot while a cell of video class 8 had been in the block 46 cycles``
   * - ``axil_ready_reset``
     - ``resets``
     - ``core_rst_n`` asserted half a core cycle after an axil_clk edge, with the slave idle and with a write just taken; the readies change only at rising edges of axil_clk, and the access completes after the reset (interface, Top-level ports and Registers)
     - ``cycle 14625: AXI4-Lite readies changed to awready 0 wready 0 arready 0 ..., 3.333 ns after the last core_clk edge and not at a rising edge of axil_clk``
   * - ``hub_reset_midcell``
     - ``resets``
     - a core reset between the two beats of a hub cell, the lone second beat offered after it, then 2 cells for every port and class, each to arrive whole on its own lane and class (interface, Hub ingress)
     - ``hub_reset_midcell: 29 lanes and classes in all did not get their 2 cells``, after payload mismatches
   * - ``restart_while_asking``
     - ``busy_class``
     - lane 0, class 1 out of restart with an empty pool and asking, then 12 cells of class 8, still in restart; after the echo the lane starts a cell every 10 cycles (plan, Scheduling)
     - ``cycle 16271: restart_while_asking: lane 0 class 8: cell 1 started 20 cycles after cell 0 with 0 other cells between, while class 1 asked for cells``
   * - ``restart_hold_busy``
     - ``crc_expiry``
     - lane 2, class 8 video, class 1 out of restart, receive cells 200 to 300 symbols apart so that echoes come late, one cell of each other class, then 16 of class 1; while a class-1 cell waits the lane starts a cell every 10 cycles (plan, Scheduling)
     - ``cycle 9203: restart_hold_busy: lane 2 class 1: cells started on the lane at cycles 8993 and 9013, 20 cycles apart, with a cell of the class waiting in every cycle from 8994 to 9003``
   * - ``restart_hold_video``
     - ``resets``
     - lane 0 after a core reset, class 0 video, the same slow far end, 3 cells of each class but class 1 and 6 of class 1 in the quiet time; class 1 runs after class 0 while the others wait for their echoes, and while a class-1 cell waits the lane starts a cell every 10 cycles (plan, Scheduling)
     - ``cycle 17332: restart_hold_video: lane 0 class 1: cells started on the lane at cycles 17242 and 17262, 20 cycles apart``
   * - ``restart_first_cell``
     - ``lost_last``
     - lane 3 after a core reset, 4 cells of class 0 and then 1 of class 8 after the quiet time; each restart sync cell starts in the first cycle in which its cell waits, or in the lane's next free cycle (plan, Scheduling and Timeout)
     - ``cycle 27700: restart_first_cell: lane 3 class 8: the restart sync cell started at cycle 27690, 58 cycles after its first cell's second hub beat, with the lane free from cycle 27673``
   * - ``restart_video_places``
     - ``outage``
     - lane 2 after a core reset, class 0 video, every slot a video slot, TIMEOUT 60, the far end answering every 81 to 100 symbols; classes 0 to 2 out of restart, one cell of each class from 3 up held in restart, 12 cells each of classes 1 and 2, and 100 cycles after the last of them 4 of class 0; while a class-0 cell waits every video slot carries a class-0 cell (plan, Scheduling)
     - ``cycle 11793: lane 2: resend of class 1 started at cycle 11784 in a video slot while a cell of video class 0 had been in the block 45 cycles with its window open``

The far end can withhold one class's acknowledgments while it still NACKs
its gaps, and the hub driver can offer a cut cell's second beat after a core
reset; the scoreboard fails a non-video cell in a video slot while a video
cell waits, and a monitor fails any change of the AXI4-Lite readies away from
a rising edge of axil_clk. Weaknesses: the ready monitor also fails a change
at a core_clk edge that is a falling edge of axil_clk, which the interface's
output rule forbids but a reader may not expect; ``video_pool_full`` takes a
video cell to be ready within about 40 cycles of entering the block;
``restart_fill`` found no gap on lane 3 at some seeds before the mends;
``hub_reset_midcell`` does not check whether the lone beat counts in
HUB_DROPS (it counts nowhere). The four intake cases each follow one class
and report only its first gap. ``restart_hold_busy`` and
``restart_hold_video`` rely on the far end echoing the lowest class first and
on its slow cells, and ``restart_hold_video`` fails the sources of commit
5c32985 only because one class in restart takes a second cell during the
quiet time (two of six traffic shapes tried failed there).
``restart_first_cell`` accepts a late restart sync while another cell holds
the lane, so it would miss a new cell picked ahead of the sync.
``restart_while_asking`` counts the echo as opening the class at once,
while the plan's rule for a window reopened by an acknowledgment would open
it 40 cycles after the echo's receive cell. ``restart_video_places`` holds the places
at one timing point: on the sources of commit ad8c75f it fails at seeds 1
to 8 with its class-0 cells given 40 to 200 cycles after the last cell of
classes 1 and 2, and passes with them given at once, because the port then
takes them before the other pools fill. It runs one lane, one video class
and a map of video slots only. It fails when classes 1 and 2 have fewer than
8 cells waiting at the first class-0 cell (seen to fail with that cell given
1,500 cycles later), but a shape that holds the places with fewer cells
would pass it. No case runs the places while a filling class holds cells
(port pipeline, Known limits). ``crc_expiry`` asks that each of lanes 0 to 2 sees a
receive cell cut in place of its last byte, which the far end draws at
random. In the simulator at seeds 1 to 8 it fails that check at seeds 4
and 6 on the sources of commit 5c32985 and at seeds 1, 4, 5, 6 and 7 on
those of f12dd93 and of 15b737c, so the case after it does not run there.

Revision 02 mutant survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check of the ECO configurations draws from the patched
RTL. The release run is that of commit b864ecf. The runs of the current test
patch (with the queued resends and the run in the partition's design file)
took ``--only lock,design,bench,mutants`` with ``-j 4``, and their bench
checks passed 16 of 16 items for the partition and 21 of 21 for the top in
Verilator.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - ``llr_port_eco``
     - release run
     - 26 of 30, PASS
     - 15 of 20
   * - ``llr_port_eco``
     - current test patch
     - 26 of 30 (86.7 %), PASS
     - 16 of 20 (80 %), one more proved equivalent and redrawn
   * - ``marinduque_llr_eco``
     - release run
     - 27 of 30, PASS
     - 18 of 20
   * - ``marinduque_llr_eco``
     - current test patch
     - 27 of 30 (90 %), PASS, three more set aside and redrawn
     - 18 of 20 (90 %)
   * - ``llr_port_eco``
     - port mends, whole run at commit 106efd8
     - 25 of 30 (83.3 %), FAIL (``signoff/pending``)
     - 15 of 20 (75 %)
   * - ``marinduque_llr_eco``
     - port mends, whole run at commit 106efd8
     - 27 of 30 (90 %), PASS, three more set aside and redrawn
     - 19 of 20 (95 %)
   * - ``llr_port_eco``
     - with ``sync_at_stale_ack``, whole run at commit 85f2771
     - 26 of 30 (86.7 %), PASS
     - 15 of 20 (75 %), one more proved equivalent and redrawn
   * - ``marinduque_llr_eco``
     - with ``sync_at_stale_ack``, whole run at commit 85f2771
     - 27 of 30 (90 %), PASS
     - 19 of 20 (95 %)
   * - ``llr_port_eco``
     - with ``cell_want_fill``, whole run at commit efbb6f7
     - 26 of 30 (86.7 %), PASS
     - 16 of 20 (80 %), one more proved equivalent and redrawn
   * - ``marinduque_llr_eco``
     - with ``cell_want_fill``, whole run at commit efbb6f7
     - 27 of 30 (90 %), PASS, three more set aside and redrawn
     - 19 of 20 (95 %)
   * - ``llr_port_eco``
     - mended places, whole run on the partition of commit 9aae16a
     - 26 of 30 (86.7 %), PASS
     - 16 of 20 (80 %)
   * - ``marinduque_llr_eco``
     - mended places, whole run on the top of commit 9aae16a
     - 26 of 30 (86.7 %), PASS, three more set aside and redrawn
     - 19 of 20 (95 %)
   * - ``marinduque_llr_eco``
     - with ``restart_first_counted`` (commit 6e52310), whole run on the top of commit 9aae16a
     - 27 of 30 (90 %), PASS, three more set aside and redrawn
     - 19 of 20 (95 %)
   * - ``marinduque_llr_eco``
     - the same, whole run on the top of commit d8b7d31
     - 27 of 30 (90 %), PASS, three more set aside and redrawn
     - 19 of 20 (95 %)

With the port mends the partition's draw keeps survivors 10, 21 and 26 and
adds 2 (bit 1 of class 8's pool count stuck at 0 in the intake's allowed
logic). By reasoning, not by proof, mutant 2 differs from the design only at
pool counts of 6 and 7, which the pool limit never lets a class reach.
Mutant 5 (the tracker's release flag of an acknowledgment stuck at 1) is
caught by ``sync_at_stale_ack``, which runs after ``stale_ack``. Class 3 of
lane 0 loses a cell at a budget of 2 ticks and a TIMEOUT of 300, so that
its expiry queues a sync cell behind a video stream while two class 1 cells
wait. A receive cell with a stale ack_a of class 3 (base - 1) then ends 8 to
14 cycles before the sync cell's expected start, once for each offset. The
sync cell must start in the slot after the last video cell, ahead of the
class 1 cells. With the mutant copied into the tracker, the simulator's run
fails at seeds 1 to 3 (``sync_at_stale_ack: lane 0 class 3: the queued sync
cell started at cycle 18882, 10 cycles after the free slot that followed the
last video cell``), and the sources pass at seeds 1 to 5. Sign-off's mutant
check of the partition with this case (``--only lock,design,bench,mutants``,
``-j 4``, on the test patch that adds it) lists mutant 5 as caught by it,
26 of 30 and 15 of 20 in control logic. The top's
survivors are 0, 25 and 27 of the first draw and 95 of the control draw.

In the release run the partition's survivors were 2, 10, 21 and 26 of the
first draw and 90, 95, 99, 102 and 105 of the control draw. Mutant 95 lies on
a line of the change. It inverts the resend queue's hold condition
(``8'(tick_next - entry[index].stamp) >= 8'd254``), so every entry younger
than 254 ticks takes an age of 253 after its first cycle in the queue, and
a resend of a class with a budget that waits more than two cycles is
dropped. No run on lane 0 made such a resend wait and checked that it went
out. The queued resends now catch it. In sign-off's run of the current test
patch ``budget_writes`` fails on it with ``lane 0 class 2: queued resend
never started, 479 cycles after the budget writes (slot due at cycle
20650)``. A copy with the change in every port fails the run in the simulator
with ``ERROR: tb/llr_tb_pkg.sv:245: cycle 21030: lane 0 class 1: queued
resend never started, 475 cycles after the budget writes (slot due at cycle
20690)``, and the patched RTL passes it with seeds 1 to 5.

The other survivors are mutants of the frozen draw. The draw takes each
mutant from its expression's own text, and their changes are those of the
frozen draw (Mutant survivors): 2, 10, 21, 26 and 90 under the same numbers,
and 99, 102 and 105 as the frozen draw's 98, 101 and 104. The ECO changes
none of their lines, so the frozen answers stand, and their figures and
kills were taken again on the patched RTL. Figures marked as measured come
from a copy of the ECO's testbench with monitors in every port, run in the
simulator over the 12 runs of the current test patch and not committed. A
kill was shown as for the frozen draw, in the ECO's copy of the sources.

.. list-table:: Partition (``llr_port_eco``)
   :header-rows: 1
   :widths: 6 8 22 34 30

   * - mutant
     - frozen draw
     - change
     - test, or why none can catch it
     - evidence on revision 02
   * - 2
     - 2
     - ``llr_cell_intake`` pool count bit 1 of class 8 stuck at 0 in the allocation limit
     - Equivalent, by induction, as in the frozen draw. A pool never holds more than five cells, and the mutant differs only at six.
     - a largest pool of 4 measured
   * - 10
     - 10
     - ``up_commit`` without reset
     - Partition pins testbench (``make unit-port``). The top resets its own register of ``up_commit`` at the same instant, so its bench cannot see it.
     - seeds 1, 2 and 3 of ``tests/unit/port/run.sh`` fail on the mutated copy with ``upstream outputs not cleared at once by core_rst_n``, and pass on the patched RTL
   * - 21
     - 21
     - ``llr_cell_intake`` ``hold_second`` without reset
     - Equivalent. It is read only with ``hold_written``, and every load of the holding register writes both.
     -
   * - 26
     - 26
     - ``llr_slot_table`` liveness of a lookup in L1 stuck at 1
     - The transmit unit testbench on revision 02's sources (``make eco-unit``): ``nack_before_first_send`` and ``nack_then_expiry_then_reuse`` fail on it. The prefetch of a released cell's first row does reach an output. A NACK whose lookup comes in the cycle in which its cell expires, or the next, finds the chunk still on the ring and the cell no longer live. The chunk is released before the hold (model checking, Pipeline model, finding P3), so on the mutant the prefetch reads a free chunk and leaves the resend buffer valid with its slot, and a later resend of the cell that takes the slot can carry the expired cell's first row with a good CRC. The top-level bench has no case that reaches this, so sign-off's mutant check still lists 26.
     - With mutant 26 copied into ``llr_slot_table`` of the ECO's sources, the transmit unit testbench fails ``nack_before_first_send`` (``ERROR cycle 1091: resend of class 0 seq 3 queued with stamp 0, its slot 3 holds 65``, ``ERROR cycle 1243: class 0 seq 3 resent for a nack that came before its first send``) and ``nack_then_expiry_then_reuse`` (``ERROR cycle 5193: resend buffer valid for slot 3 of a free chunk``); all 13 runs pass on the sources. A case added to ``lost_last`` on lane 0 (22 episodes of a NACK that meets its cell's expiry, then a timeout resend of a cell of another class in the released slot) failed on the mutant in the simulator at seeds 1 to 8 (``lane 0 class 3 seq 19: resend payload differs from the first send``) and passed on the sources, but sign-off's mutant run of the same test patch still passed the mutant, for a reason not found, and the case took the bench's runs to 39.4 of their 40 s. It was not committed. Earlier, 11 lookups that hit a sequence one or two below ``oldest`` were measured in ``lost_last``, ``nack_phases``, ``outage`` and ``budget_writes``.
   * - 90
     - 90
     - ``llr_rx_framer`` ``cell_good`` without reset (control)
     - Equivalent. It is read only with ``cell_end``, which is reset, and both load at every edge out of reset.
     -
   * - 99
     - 98
     - ``llr_slot_table`` free-chunk candidate 31 read as 29 (control)
     - None within the interface, as in the frozen draw. The candidate is 31 only with chunks 0 to 30 in use, and the pacing of cell starts and the want vectors leave two chunks free at every allocation.
     - at least 2 chunks free in the cycle before and the cycle of every chunk allocation measured (9,225 allocations), 2 in ``stalled_port``
   * - 102
     - 101
     - ``up_last`` stuck at 0 (control)
     - Partition pins testbench. The top's upstream buffer counts beats and does not read ``up_last``.
     - seeds 1, 2 and 3 fail on the mutated copy with ``up_last is 0 on beat 3``, and pass on the patched RTL
   * - 105
     - 104
     - ``llr_slot_table`` candidate offered in the cycles after an allocation (control)
     - None. The mutant differs only for two chunk allocations within three cycles, and the top starts at most one cell for a port in 10 cycles.
     - at least 10 cycles between chunk allocations measured, in every port

Mutants 10 and 102 remain survivors of the partition's sign-off, which runs
only the top-level bench. CI runs the pins testbench on the frozen RTL only,
so on the patched RTL it was run by hand for this table. The top's
survivors in the run of the current test patch are 0, 25 and 27 of the
first draw and 108 and 109 of the control draw, with the numbers and
changes of the frozen top's table (Mutant survivors). Their answers were not
checked again on the patched RTL.

In the whole runs with ``cell_want_fill`` (commit efbb6f7) the partition's
survivors are 2, 10, 21 and 28 of the first draw and 90, 99, 102 and 105 of
the control draw. Mutant 28 is the liveness of a lookup in L1 stuck at 1,
numbered 26 in the earlier draws (the draw now numbers another change of the
same line 26, which is caught), so the answers above stand under the new
number. The top's survivors are 0, 25 and 27 of the first draw, and 95 of
the control draw: the resend queue's test that a sequence is still live
(``seq - oldest < length``) stuck at 1 in the logic of ``nack_allowed`` of
``u_port_1`` alone, so the queue takes a NACK result whatever its sequence's
liveness at that edge. By reasoning, not by proof, it is equivalent within
the far-end rule. The tracker hands the queue a NACK only for a sequence
between the class's current ``oldest`` and ``next`` that is young by its
budget (stage n of ``llr_tracker``), so the queue's term differs only if
``oldest`` passes the sequence at that very edge. An expiry of that cell is
ruled out by the same budget test, and an acknowledgment covering it would
have to come in the header that NACKs it, which the far-end rule never
sends. Even then the entry check, which the mutant leaves intact, drops the
entry at the next edge. With the change copied into ``nack_allowed`` alone,
the transmit unit testbench passes all 13 tests.

A stronger change, the same term stuck at 1 for every caller of the
function (the entries in the queue and the timeout results too), was tried
by hand. It is not equivalent: a resend queued before an acknowledgment that
covers its sequence stays in the queue and is started. On a copy of the
patched sources with it, the transmit unit testbench fails ``ack_cancel``
(``ERROR cycle 4058: a resend of an acknowledged cell was started``) and
``ack_race`` (``ERROR cycle 6460: seq 0 resent at cycle 698 after its
acknowledgment at 696``), and the other 11 tests pass, as do all 13 on the
sources. The whole runs had no top-level case of that kind.
``ack_after_nack``, added after them and run after ``stale_ack``, makes it
on lane 0 in four episodes: the first of two class 3 cells is lost, the
resend that its NACK starts takes 300 to 345 cycles on the lane so that the
far end repeats the NACK and a second resend is queued, and video cells hold
the lane until 150 cycles after the acknowledgment that covers the sequence.
No resend of that sequence may start later, and the case fails if no
episode reached that order. In the simulator the sources pass at seeds 1 to
3 (4 of 4 episodes each), and the copy with the stronger change fails at
seeds 1 to 3 (``cycle 23181: lane 0 class 3: data seq 1 below its oldest 3``
from the scoreboard, then ``ack_after_nack: lane 0 class 3: resend of seq 1
started at cycle 23172, after the acknowledgment received at cycle 22907
covered it`` at seed 1). The sign-off bench of both tops passes every run
with it (21 of 21), and in CI's runs of commit 6c26b35 the tops' mutant
check still lists 95, as the reasoning above expects. The case covers a
NACK's resend only, not a timeout's, on one lane and class without a budget,
relies on the far end's repeat of a NACK after 256 cycles, and does not flag
a resend within 40 cycles of the acknowledgment.

In the whole runs with the mended places (partitions of commit 9aae16a) the
partition's survivors are 2, 10, 21 and 27 of the first draw and 90, 99,
102 and 105 of the control draw at 150 MHz, and the grade's draw keeps 2,
10 and 27 of the first. Mutant 27 is the liveness of a lookup in L1 stuck at
1, numbered 28 in the runs with ``cell_want_fill``, so the answers above
stand. The top's first whole run kept 0, 25, 27 and 95, and a new one, 6:
bit 0 of one of the nine adders of the intake's first-cell count
(``first_held``) inverted in ``u_port_1``, so that the count reads one more
or one less by the parity of the partial sum. At a true count of 8 it can
read 9 and hold a restarting class's first cell at the top.
``restart_first_counted``, run after ``restart_video_places`` in the tops'
design file, makes that count on lane 1 after a core reset. The receive
lane is silent, so no echo comes, and six classes in restart repeat their
restart syncs at a TIMEOUT of 40, which holds the lane. A running class gets
two cells, which wait in the port, and the last class in restart then gets
one. Once TIMEOUT is raised, that class's restart sync must start as soon as
its cell waits and ahead of the running class's new cells (plan,
Scheduling). A guard fails the case if the running class's cells start or
an echo comes before TIMEOUT is raised (seen to fail at a TIMEOUT of 600 in
place of 40). Two episodes put every class on both parities of the running
sum. In the simulator, nine copies with bit 0 of the partial sum inverted
after class K (K = 0 to 8) each fail at seeds 1 to 3 (K = 1: ``a new cell of
class 1 started at cycle 14309, ahead of the restart sync cell of class 8 at
cycle 14332``), and the sources pass at seeds 1 to 12. Sign-off's whole runs of both tops with the case list mutant 6 as caught and keep 0, 25, 27 and 95 (27 of 30, and 19 of 20 in control logic), on the 150 MHz top of commit 9aae16a and on the tops of commits d8b7d31 and 6dde577. The case
checks only the direction that holds a first cell back. Reading 8 at a true
9 lets one more cell in, which still leaves the video classes a whole pool
and shows at no pin. The case also rests on the two cells being in the port
after a wait of 100 cycles, which the pins cannot show, and
``check_restart_sync`` alone catches the copies by only 3 idle cycles, so
the order check carries it.

Figures
~~~~~~~

Two figures are printed by the runs and turned by sign-off into figures of
the block, each held by a goal in the locked limits.

.. list-table::
   :header-rows: 1

   * - printed line
     - sign-off figure
     - definition
     - goal
   * - ``FIGURE lane_cycles_per_cell``
     - ``bench_lane_cycles_per_cell``, taken from the workload run
     - the largest interval, in core cycles, between two cell starts on a lane while that lane's port had a cell waiting throughout
     - at most 10
   * - ``FIGURE retransmit_cycles``
     - ``bench_max_retransmit_cycles``, the largest over the runs
     - core cycles from the rx_clk edge that samples the last byte of a NACK-bearing cell at the receive pins to the core_clk edge that puts the resent header on the transmit pins, with the lane free, rounded up
     - at most 20

A cell is waiting as the plan defines it (section Scheduling). A run that
sets out to measure a figure fails if it measured nothing.

Results
~~~~~~~

``signoff run signoff/marinduque_llr.toml --only lock,design,bench`` at
commit 9a62257 passed lock (2 of 2 items), design (14 of 14) and bench (19 of
19) in 67 s. Sign-off builds the testbench with Verilator for this check. It
noted that no run toggles scan_clk. At that commit ``dominant_class``,
``crc_expiry`` and ``outage`` drove fewer lanes than the table above
describes (commit 606f537 extended them to every lane), so these results are
of the earlier runs, and the current ones were not run for this document.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cells delivered
     - resends
     - ``lane_cycles_per_cell``
     - ``retransmit_cycles``
   * - ``workload``
     - pass
     - 5,525
     - 27
     - 10
     - 14
   * - ``nack_phases``
     - pass
     - 400
     - 200
     -
     - 15
   * - ``dominant_class``
     - pass
     - 4,786
     - 4
     - 10
     - 14
   * - ``crc_expiry``
     - pass
     - 322
     - 16
     -
     - 14
   * - ``lost_last``
     - pass
     - 327
     - 32
     -
     - 14
   * - ``stalled_port``
     - pass
     - 3,055
     - 103
     - 10
     - 14
   * - ``resets``
     - pass
     - 4,278
     - 44
     -
     - 14
   * - ``registers``
     - pass
     - 2,682
     - 0
     - 10
     -
   * - ``outage``
     - pass
     - 2,608
     - 21
     - 10
     - 14
   * - ``busy_class``
     - pass
     - 4,572
     - 10
     - 10
     - 15

The block's figures from that run are ``bench_lane_cycles_per_cell`` 10 and
``bench_max_retransmit_cycles`` 15, both within their goals. ``make
signoff-sources`` runs the same check in CI. ``tb/run.sh`` runs the same
runs in the simulator, three at a time, and is not part of CI. The
partition's sign-off configuration takes the same runs with ``u_port_0`` as
its design. Only its mutant check was run for this document (see Mutant
survivors).

At commit 1c2e421, with the eleven runs of the table above,
``signoff run signoff/marinduque_llr.toml --only lock,design,bench,mutants``
passed lock (2 of 2), design (14 of 14) and bench (20 of 20) in Verilator,
with ``bench_lane_cycles_per_cell`` 10 and ``bench_max_retransmit_cycles`` 15.
The same eleven runs at that commit passed in the simulator, with the
commands of ``tb/run.sh`` but not through it.

CDC testbench
-------------

The clock-domain-crossing testbench compiles the whole RTL with models in
place of ``llr_sync`` and ``llr_reset_sync``. The models delay every
transition of every input bit by its own random time, from 10 to 90 % of
the core period, before the first flop, so that the bits of a pointer step
can reach the destination over two edges. The asynchronous-assert reset
synchronizer passes an assertion at once and delays its release, and the
synchronous-assert form delays both edges. The testbench has its own lean far
end, offers hub traffic at changing rates to every port and class for
150,000 core cycles, and checks that every hub cell and every upstream
payload crosses exactly once and in order, that the retransmit latency on a
free lane stays within 20 cycles, that counters agree, and that each lane has
a synchronizer in each direction between its receive clock and core_clk.
The testbench's own document (Clock-domain-crossing testbench) gives the
injection, checks and limits in full.

.. list-table::
   :header-rows: 1

   * - run
     - receive clocks
     - injection
     - special case
   * - ``plus_300ppm``
     - 6.664 ns
     - on
     -
   * - ``minus_300ppm``
     - 6.668 ns
     - on
     -
   * - ``rx_133mhz``
     - 7.519 ns
     - on
     -
   * - ``inject_off``
     - 6.664 ns
     - off
     -
   * - ``lane_reset``
     - 6.664 ns
     - on
     - ``rx_rst_n_N`` asserted in mid-cell for 2 to 12 receive cycles, every 150 to 400 cells

The last recorded results are those of ``tests/cdc/run.sh`` on the RTL of
commit 0e68100, nine classes, seeds 1 to 5 (Clock-domain-crossing testbench,
section Results). Latency is the largest retransmit latency over the
lane-free samples, in core cycles.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - hub cells delivered
     - upstream cells
     - latency
   * - ``plus_300ppm``
     - pass
     - 28,190
     - 13,254
     - 14.89
   * - ``minus_300ppm``
     - pass
     - 28,064
     - 13,156
     - 14.89
   * - ``rx_133mhz``
     - pass
     - 25,998
     - 11,656
     - 14.96
   * - ``inject_off``
     - pass
     - 24,790
     - 13,107
     - 14.01
   * - ``lane_reset``
     - pass
     - 27,236
     - 13,126
     - 14.90

A sweep of seeds 100 to 111 over the four injecting runs on the same build
passed all 48 runs, with a largest latency of 15.01 cycles. The testbench was
seen to fail on two faults made in a throwaway copy of the receive FIFO on
the same RTL (pointers in binary, and a write-pointer synchronizer replaced
by a wire). ``make cdc`` runs the testbench in CI.

The 165 MHz grade (core_clk 6.060 ns, axil_clk 12.120 ns) runs the ECO's
patched copy of the testbench on the revision 02 sources (``make cdc-165``),
with every injected delay scaled to the 6.060 ns period. Back-to-back cells
write 40 FIFO entries in 41 rx cycles and the read side takes one entry per
core cycle, so the receive FIFO keeps up only while rx_clk stays at or below
41/40 of the core clock, 169.14 MHz. The 16 entries hold the pointer round
trip of about seven entries below that rate. The testbench's own document
(Clock-domain-crossing testbench, section 165 MHz grade) gives the
derivation, the reset cases and the faults that the runs were seen to fail
on.

.. list-table::
   :header-rows: 1

   * - run
     - receive clocks
     - special case
     - result
     - hub cells delivered
     - upstream cells
     - latency
   * - ``plus_300ppm_165``
     - 6.058183 ns
     -
     - pass
     - 29,040
     - 13,180
     - 14.90
   * - ``minus_300ppm_165``
     - 6.062424 ns
     -
     - pass
     - 24,571
     - 13,060
     - 14.87
   * - ``rx_168mhz_165``
     - 5.953 ns (167.98 MHz)
     -
     - pass
     - 26,774
     - 13,452
     - 15.47
   * - ``lane_reset_165``
     - 6.058183 ns
     - ``rx_rst_n_N`` as in ``lane_reset``
     - pass
     - 24,521
     - 13,120
     - 14.90
   * - ``core_reset_165``
     - 6.058183 ns
     - three ``core_rst_n`` pulses in mid-traffic, a hub cell, an AXI4-Lite write and a receive cell in the first cycle after each
     - pass
     - 25,856 of 26,022
     - 13,195
     - 14.90
   * - ``axil_reset_165``
     - 6.058183 ns
     - six ``axil_rst_n`` pulses during background AXI4-Lite traffic, an AXI4-Lite write in the first cycle after each
     - pass
     - 25,378
     - 13,076
     - 14.89

These are the results of ``make cdc-165`` on the sources of commit 506bfc6
with the grade's testbench, seeds 1 to 6. The 166 hub cells missing in
``core_reset_165`` were inside the block at a core reset, which the plan
allows. A receive clock at 169.35 MHz, just above the limit, failed with
cells lost to a full FIFO, and one at 168.92 MHz passed. A FIFO cut to 4
entries failed every run of the grade, a lane side released 12 core cycles
late failed both the core and the lane reset run, and an AXI4-Lite reset
that no longer reached the slave after power-up failed ``axil_reset_165``.
The 150 MHz runs of ``make cdc`` are unchanged and gave the same logs as
before on the frozen RTL.

Unit testbenches
----------------

.. list-table::
   :header-rows: 1

   * - testbench
     - tests
     - what it checks
     - make target
   * - receive lane
     - ``llr_rx`` and ``llr_port_regs``, seeds 1 to 3
     - Capture, FIFO and framer under mixed traffic (bad CRC, cuts by an idle or a start, stray bytes), a FIFO held full across whole cells, lane and core resets alone in mid-cell, upstream beat spacing and the cell-end latency. The port registers against a reference model, with random strobes, read timing and a slot wrap meeting a pending map commit.
     - ``unit-rx``
   * - transmit side
     - ``restart_b2b``, ``nack``, ``ack_cancel``, ``expiry``, ``crc_nack``, ``reset_restart``, ``stale_echo``, ``ack_race``, ``timeout_meets_ack_and_start``, ``nack_before_first_send``, ``nack_then_expiry_then_reuse``, ``prefetch_at_buffered_pick``, ``timeout_waits_across_ack``
     - The partition with a far end and a hub side that sees ``cell_want`` late. Every cell on the lane carries its first payload. Restart after reset, NACK and expiry, a stale restart echo after a second reset, a timeout resend racing the acknowledgment of ``base``, and directed cases on exact cycles of the pipeline with checks inside the port on queued stamps and the resend buffer.
     - ``unit-tx``
   * - top
     - ``share_full``, ``queue_order``, ``distribution``, ``upstream``, ``counters_clear``, ``axil_same_cycle``, ``command_phase_0``, ``command_phase_1``, ``axil_reset``, ``axil_random``, ``counters_wrap``, ``reset_outputs``, ``stress``, ``video_first``
     - The top's units around partition models: share and drops, queue order, the pick and its ten-cycle spacing, upstream commit, discard and drop, counters meeting clears, AXI4-Lite channel timing and strobes against a register model, COMMAND at both axil phases, ``axil_rst_n`` in mid-access, outputs in reset, video classes first.
     - ``unit-top``
   * - partition pins
     - ``llr_port_pins_tb``, seeds 1 to 3
     - The partition at its own pins with receive traffic only: cells cut by an idle or a start and cells with a bad CRC, upstream beats, ``up_last``, ``up_commit`` and ``up_discard`` against the cells sent, core resets at random and right after an output pulse, which must clear the upstream outputs at once, and outputs and ``cell_want`` at 0 in reset.
     - ``unit-port``
   * - lint
     - one script each for the receive side, the transmit side and the top
     - Verilator lint with every warning on, and waivers with their reasons.
     - none

Each unit testbench runs in the simulator through the ``SIM_RUN`` command that
the tools' make include sets. ``make unit`` runs all four. The partition pins
testbench passed seeds 1 to 3 in the simulator at commit fc3fa58, run
directly and not through ``make unit``.

On revision 02's sources (``make eco-unit``) the partition has a second want
vector, ``cell_want_fill``. The top's testbench adds ``fill_last``: classes
of ``cell_want_fill`` get a turn only when no class of ``cell_want`` has a
cell queued, whatever their indices and video settings, a class on neither
vector gets none, and a class of ``cell_want`` whose cell arrives while fill
cells are queued starts at most one cell later. With the top's pick changed
by hand to merge the two vectors, ``fill_last`` failed and the other 14
passed. The change was not kept. The transmit testbench's hub side serves
``cell_want_fill`` only when no class of ``cell_want`` can be fed, and the
partition pins testbench checks ``cell_want_fill`` at 0 in reset. All four
testbenches pass at seed 1 on the sources of commit f12dd93.

Models
------

Protocol model
~~~~~~~~~~~~~~

The Murphi model of the link protocol has one class, 3-bit sequence
numbers, a window of 4 and 3 replay slots, lossy lanes in both directions of
depth 1 or 2, NACKs, expiry through ``oldest``, sync and restart cells, core
reset and the quiet time. Ghost identities with a lap bit show a cell taken
for one a lap away. Its invariants are that each live cell holds one slot, a
resend is queued only for a live cell, a slot being read is never free, and
the far end's expected sequence lies from ``base`` to ``next``. Its liveness
property is that every outstanding cell settles. No cell may be released as
acknowledged before it was delivered.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - expected result
   * - ``protocol_forward``
     - reverse lane of depth 1
     - no error
   * - ``protocol_reverse``
     - forward lane of depth 1
     - no error
   * - ``protocol_no_handshake``
     - no restart handshake
     - fails with a cell released as acknowledged but not delivered
   * - ``protocol_no_quiet``
     - no quiet time after reset
     - fails with a cell released as acknowledged but not delivered
   * - ``protocol_no_reack``
     - far end without the re-acknowledgment of duplicates and idle syncs
     - fails the liveness property

A run whose expected error does not appear fails, so each of the three
protocol changes is seen to break the model. ``make -C model/murphi protocol``
runs them. A model of the port's transmit pipeline is planned beside it and
is not committed yet, so ``make model``, which also asks for it, fails on a
clean checkout. The Murphi runs are not part of CI.

Reference model
~~~~~~~~~~~~~~~

The Python model steps one port's sender and its far end once per core
cycle, with the port pipeline's fixed delays where they set the timing seen
on the lane. Its 14 tests cover the full rate, NACK and timeout recovery,
expiry through ``oldest``, a sync cell past an expired last cell, restart
after a sender reset and the loss without the handshake, the pick order, the
map commit at slot 0, a reply with a bad CRC, the lost final
acknowledgment with and without the far end's re-acknowledgment, and a
window of 32 unacknowledged cells. ``make model-test`` runs them in CI, and
``python3 -m pytest -q tests/model`` at commit a3e9643 gave 14 passed. The
model is not compared with the RTL, since the testbench carries its own far
end and checks.

Equivalence
-----------

Each synthesized netlist is proved equal to its RTL (``make equivalence``), and
each placed netlist, with its scan chains stitched, to its RTL as well
(``make equivalence-placed``). Both hold ``scan_en`` at 0, compare the SRAMs and
the partition at their pins, and do not check glitches on clocks and resets.
The placed check takes ``scan_out`` off both sides. Both run in CI. The run
record (Synthesis counts and the number of classes, section Equivalence)
gives passes of the synthesized netlists on runs ``synth-05`` (commit
67a6b49) and ``synth-06`` (commit 4fd50a1) and of the placed netlists of
``synth-05``, and shows the check failing on a netlist with one gate
changed.

Gate-level simulation
---------------------

Two checks run the layout's netlists in the simulator with the kit's cell and
SRAM models and without cell timing, so every flop starts at x. Each runs on
the partition alone and on the whole block, where the top's netlist is read
together with the partition's. ``make scan-shift``, ``make reset-check`` and
``make gate-bad-input`` run them. The make variables ``GATE_PORT_NETLIST`` and
``GATE_TOP_NETLIST`` name the netlists, by default ``build/LEVEL/final.v``, and
a level without ``final.v`` falls back to its ``placed.v`` with a note in the
output. Results and logs go to ``build/gate/``.

Scan shift
~~~~~~~~~~

The chains are traced in the netlist itself (``tests/gate/chain_trace.py``).
Each ``scan_in`` bit is followed through buffers, inverters and delay cells
to the scan input of a scan flop or the data input of a lockup latch, then on
from that cell's output. A partition is entered at its ``scan_in`` pins and
left at its ``scan_out`` pins. The trace fails when a chain is cut, branches
or ends at the wrong ``scan_out`` bit, and when a flop or latch is on no chain.
It gives each chain's length in flops. A lockup latch adds no cycle, because
it is open while the clock of the flop before it is low.

The testbench holds ``scan_mode`` and ``scan_en`` at 1 and every reset pin
high, runs scan_clk at 25 MHz and holds core_clk, axil_clk and ``rx_clk_N``
low, so a flop shifts only if scan_clk reaches it through the clock muxes.
Every chain of length L receives L + 8 zeros, a single one, L + 15 zeros, 2L
random bits, L alternating bits and L bits in pairs (0011). At each falling
edge of scan_clk, from the L-th cycle on, ``scan_out`` must equal the bit
that went in exactly L cycles earlier, so the power-up x must also be flushed.
The single one must come out after exactly L cycles, or the run fails on the
length.

Reset check
~~~~~~~~~~~

The testbench runs core_clk at 6.666 ns, axil_clk on every second rising core
edge and each ``rx_clk_N`` with its own period, from 6.664 to 6.670 ns, and
its own phase, and
holds scan_clk low. All inputs are idle: every valid and ready is 0 and the
receive lanes carry idle symbols. After four core cycles from power-up, every
reset is asserted between clock edges for 16 core cycles. At the top
``core_rst_n`` and ``axil_rst_n`` are released together and ``rx_rst_n_N`` 3
to 9 receive cycles later. The partition's ``core_rst_n`` is released just
after a rising core edge, as the top releases it. Outputs are sampled at every
falling core edge. From the fifth core cycle of the reset, the outputs that
the interface holds in reset must be 0 and the other control outputs must be
known. From the first falling edge after the release, for 1,000 core cycles,
every control output must be 0 or 1.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs, checked
     - 0 while the core is in reset
     - data outputs, counted only
   * - ``marinduque_llr``
     - ``hub_in_ready``, ``hub_in_port_ready``, ``up_out_valid``, ``up_out_last``, ``up_out_port``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_bresp``, ``s_axil_rvalid``, ``s_axil_rresp``, ``tx_clk_N``, ``tx_data_N[35:0]``
     - ``hub_in_ready``, ``hub_in_port_ready``, ``up_out_valid``, the three AXI4-Lite readies, ``tx_data_N``
     - ``up_out_data``, ``s_axil_rdata``
   * - ``llr_port``
     - ``tx_clk``, ``tx_data[35:0]``, ``cell_want`` (and ``cell_want_fill`` in revision 02), ``up_valid``, ``up_last``, ``up_commit``, ``up_discard``, the eight ``event_*`` pulses
     - ``tx_data``
     - ``up_data``, ``cfg_rdata``

The whole transmit word is checked, since idle words are defined as all zero
and the parity bit covers the data bits. ``scan_out`` is left out because it
is undefined in functional mode.

Results
~~~~~~~

The last runs were made with the checks of commit 8681652 on the final
netlists of both levels, ``build/llr_port/final.v`` of run ``droute-06``
(md5 17a46824) and ``build/marinduque_llr/final.v`` of run ``droute-t1``
(md5 093b5f78), which contain the RTL of commit 78f76a9, with
``make scan-shift reset-check``. Times are the simulation's wall clock.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - chains (flops)
     - result
     - time
   * - scan shift
     - ``llr_port``
     - 2,062 and 2,062
     - pass, 14,457 shift cycles
     - 1 s
   * - scan shift
     - ``marinduque_llr``
     - 2,296 and 2,296, then 2,062 and 2,062 in each partition; 21,088 scan flops
     - pass, 16,095 shift cycles
     - 8 s
   * - reset check
     - ``llr_port``
     - 8 control outputs
     - pass
     - 1 s
   * - reset check
     - ``marinduque_llr``
     - 20 control outputs
     - pass
     - 2 s

Every chain traces complete, and every scan flop is on exactly one chain. A
one-off comparison, outside the check, found the traced order equal, flop for
flop, to the chain lists that the layout flow wrote with these netlists. Each
of the top's chains 0 and 1 and the partition's chain 0 passes two lockup
latches.

The partition routed before that fix (``build/llr_port/final.v`` of 05:47
UTC, md5 3f8300f7, RTL of commit ac368f1), failed its chain 0 in shift alone
and at the top (chains 2, 4, 6 and 8), with the placed top of md5 ef901a6d.
The single one never came out, and about 3,850 of 12,396 bits came out 0
where a 1 went in. ``u_rx.lane_clear_n`` drove the asynchronous resets of
``u_rx.u_lane_reset.stage1`` and ``stage2`` directly. It is itself a scan flop
of chain 0 (position 867), so in shift mode the data passing through it
cleared both synchronizer flops further down the chain (positions 1,117 and
1,118). With both resets tied high in a copy of that netlist, chain 0 shifted
clean. Commit 78f76a9 holds that clear inactive in shift mode, and the runs
above pass with it. The reset check passed on that netlist too.

Shift mode needs every reset pin high. With the reset pins low, the top's
chain 0 fails, because the top's reset synchronizers are cleared by the pins
themselves.

No control output was x or z in any reset run, during the reset from its
fifth cycle or after the release. The partition's ``up_data`` is unknown in
999 of 1,000 cycles after the release, because ``u_rx.u_framer.up_data`` has
no reset and ``up_data`` copies it every cycle. It is qualified by
``up_valid``, which is 0. The top's ``up_out_data`` and ``s_axil_rdata`` are
known throughout.

``make gate-bad-input`` makes defective copies under ``build/gate/bad-input/``
and passes only when each is caught by the bench's own verdict. On the
final netlists above (commit 8681652, run from ``make gate``), every case
was caught:

.. list-table::
   :header-rows: 1

   * - defect
     - caught by
   * - scan input of flop 1,031 of the partition's chain 1 tied low
     - the trace (chain cut, 1,031 flops on no chain) and the shift bench (no single one, 4,104 bits differ)
   * - flop 1,031 of the partition's chain 1 left out of the chain
     - the shift bench (the single one came out after 2,061 cycles, the trace of the intact netlist gives 2,062)
   * - reset of ``u_axil_slave.s_axil_bvalid`` tied inactive in the top
     - the reset check (``s_axil_bvalid`` x in reset and in all 1,000 cycles after it, and the three AXI4-Lite readies x from cycle 3)

The simulation has no delays, so it cannot show hold or race faults. A copy
of the partition with both lockup latches bypassed still shifts clean in it,
so the need for lockup latches is shown by timing analysis, not here.
Capture cycles are not simulated, and the reset check drives no traffic.

Flat and layout checks
----------------------

Sign-off judges each level alone, and the top sees each partition only
through its abstract views. The limits that span both levels, or that sign-off
does not measure, are checked by the project's own scripts in ``scripts/``,
run from make targets. Each judging script exits with 0 when every figure is
within its limit, 1 on a miss, and 2 when an input, a report section or a
line of a result cannot be read, and its make target then fails. Results are
written to ``build/checks/`` (``CHECKS_OUT``).

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - target
     - checks
     - limits
   * - ``flat-timing``
     - Setup and hold WNS and TNS of the whole block, both modes, slow and fast corners, and every path between axil_clk and core_clk in both directions, worst per endpoint (``flat-timing-crossings.txt``)
     - no negative slack
   * - ``lane-windows``
     - Per lane, per instance and per corner: the setup and hold that the receive capture flops ask of ``rx_data_N`` at the top's pins, their clock minus data spread, the time that ``tx_data_N`` is settled before and held after rising ``tx_clk_N`` at its pin, and the spread of the transmit arrivals
     - windows of the interface timing, receive spread 0.3 ns, transmit spread 0.5 ns
   * - ``clock-figures``
     - core_clk insertion from the top's pin to every register and SRAM clock pin, partitions included, rx_clk insertion from each partition's pin, core_clk skew in each partition and block-wide, and the spread of the axil_clk and core_clk sinks together
     - 5.1 ns, 0.9 ns, 0.6 ns, 0.8 ns, 0.8 ns
   * - ``area-figures``
     - Utilization of the partition over its core and of the top over the die less the partition outlines (fill and decap cells left out), and the channels between partitions that stand side by side with no SRAM between them, from the DEFs
     - 62 %, 40 um
   * - ``ir-sum``
     - Static IR drop of the two levels added per rail, from the voltage files of each level's sign-off run (``ir/NET.voltage.csv``, supply from ``ir/NET.log``)
     - 3 % of the supply
   * - ``own-checks``
     - all of the above, each run even when another fails
     -

``make own-checks`` runs on ``build/LEVEL/final.odb`` and ``final.def`` of
both levels and on the sign-off folders ``build/signoff/LEVEL``. Each path
can be given on make's command line (``CHECKS_DB_LEVEL``, ``CHECKS_DEF_LEVEL``,
``CHECKS_IR_LEVEL``). A level with global routes is read with
``CHECKS_PARASITICS_LEVEL=global``, a placed one with ``estimate`` and,
before its clock tree, with ``CHECKS_CLOCKS=ideal``, for example::

    make own-checks CHECKS_DB_marinduque_llr=build/marinduque_llr/placed.odb \
      CHECKS_PARASITICS_marinduque_llr=estimate CHECKS_SPEF_DIR_marinduque_llr= \
      CHECKS_CLOCKS=ideal CHECKS_DEF_marinduque_llr=build/marinduque_llr/placed.def

The three timing targets read the same design. The netlist of each level is
written from its own database, so that its names match the parasitics. By
default the parasitics are the SPEF files that each level's sign-off run
writes (``build/signoff/LEVEL/parasitics``), with maximum RC at the slow corner
and minimum RC at the fast one. They are read only if the netlist that the
run extracted (its ``layout/final.v``) has exactly the instances of the
netlist written from the database, because the run's report names its
inputs as they were at its end. With ``CHECKS_SPEF_DIR_LEVEL`` set empty, the router's own
extraction with the platform's rules is read instead. That rules file holds
only the nominal model, so both corners then get the same wires. The top and
every copy of the partition (``read_spef -path u_port_N``) are read into one
session for each mode and corner, because a session with several corners
mixes their clock latencies. The session stops when a loaded signal net has
no parasitics. The top's constraints see the partitions only at their pins,
so the partition's own bounds on its receive FIFO, its reset synchronizers
and its lockup latches are set again on each copy with that lane's receive
clock. The port budgets of the top's constraints then count from the mean
clock arrival over every register of the flat block, partitions included.

The lane windows are timed with the interface's windows as input and output
delays, so a slack is the margin inside the window after the constraints'
clock uncertainty (0.2 ns setup, 0.05 ns hold). The receive spread is the
spread over the ten bits of the capture clock's arrival less the data's, taken
once on the setup side and once on the hold side. A hierarchical pin has no
arrival of its own, so a partition's clock pin is timed at the first cells
that its net drives inside the partition.

Results
~~~~~~~

The figures below are from the release run of 1.2: a clean clone of commit
58e35b9 (partition ``final.odb`` MD5 ``f27a6655``, top ``d0797dd2``, the
databases of release 1.1 rebuilt byte for byte), with
the parasitics of each level's whole sign-off run
(``make flat-timing lane-windows clock-figures area-figures ir-sum``).

.. list-table::
   :header-rows: 1

   * - check
     - figures
     - verdict
   * - flat timing, setup WNS (func slow, fast; shift slow, fast), TNS 0 everywhere
     - +0.228, +0.751; +2.687, +4.708 ns
     - PASS
   * - flat timing, hold WNS (func slow, fast; shift slow, fast)
     - +0.234, +0.091; +0.234, +0.045 ns
     - PASS
   * - every path between axil_clk and core_clk (52 and 51 endpoints from axil_clk for setup and hold, 50 and 49 back)
     - none failing; worst setup +1.545 ns and hold +0.477 ns at the slow corner and +0.171 ns hold at the fast corner (axil to core); +3.651 ns and +0.657 ns, +0.196 ns hold at the fast corner (core to axil)
     - PASS
   * - lane windows, all four lanes, both corners
     - receive slack at least +0.699 ns, spread at most 0.137 ns; transmit slack at least +0.319 ns, spread at most 0.232 ns
     - PASS
   * - core_clk insertion (slow, fast)
     - 3.366, 1.490 ns
     - PASS
   * - core_clk skew in each partition (slow, fast)
     - 0.214, 0.096 ns
     - PASS
   * - rx_clk insertion from the partition pin (slow, fast)
     - 0.865, 0.350 ns at most
     - PASS
   * - core_clk skew block-wide, and with the axil_clk sinks (slow, fast)
     - 0.491, 0.210 ns; 0.491 and 0.210 ns with the axil_clk sinks
     - PASS
   * - utilization, channels
     - partition 63.6 %, top 62.6 % over the core less the partitions (at least 62 %; 61.6 % over the die less the partitions); channels 4.80 um, hub column 779.04 um
     - PASS
   * - IR drop of both levels added
     - VDD 9.112 mV at the top and 1.036 mV in the partition, 0.846 % of 1.2 V; VSS 9.532 and 1.047 mV, 0.882 % (against 3 %)
     - PASS

On the first outline (runs ``droute-06`` and ``droute-t1``) flat hold missed
by 0.005 ns at a top input in shift mode and block-wide skew read 0.847 ns.
The clock ECO now puts each partition's leaves on the top registers' mean
arrival, which brought the flat, sign-off and flow references of the input
budgets together and the skew to 0.392 ns (run record Outline at 62 %
utilization).

Each target was seen to fail on a bad input, its script exiting with status 2:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - message
   * - ``flat-timing``, ``lane-windows``
     - the partition SPEF of an earlier layout (``droute-05``) with the new netlist
     - 48,391 loaded drivers have no parasitics
   * - ``lane-windows``
     - the partition's sign-off SPEF with the partition rewritten during that run, and a top with no sign-off run
     - the run's netlist and the database's differ in 5,475 instances; the run's netlist is missing
   * - ``clock-figures``
     - ``CHECKS_CLOCKS=ideal``
     - clock figures need functional mode and the clock tree
   * - ``area-figures``
     - the partition's DEF given as the top's, and a missing DEF
     - 0 partitions, not 4; the DEF is missing
   * - ``ir-sum``
     - a voltage file with one value replaced by text, and no top run
     - cannot read the value; no IR result
   * - every judge
     - a missing result file of one corner
     - the file is missing

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - checks
     - state
   * - floorplan check (``make pnr-check``)
     - Each placed level against its floorplan settings: placement, utilization against 62 %, outline within 7 mm2, keep-outs, partitions and SRAMs, lane pins under the partition pins, hub and west pin groups, read registers beside their SRAMs, routing layers, every flop a scan flop on a complete chain with ``scan_en``, no chain ending on a synchronizer's first stage.
     - in CI
   * - scan shift simulation (``make scan-shift``)
     - The chains traced in the routed netlists and a pattern shifted through every chain of both levels (section Scan shift).
     - in CI
   * - four-state reset check (``make reset-check``)
     - No unknown value at the control outputs after each reset, in a four-state simulation of the routed netlists from power-up (section Reset check).
     - in CI
   * - flat timing (``make flat-timing``)
     - Setup and hold of the whole block at both corners and in both modes, with every axil_clk to core_clk path and back, across the top and the partitions (design review, finding 11).
     - run on the final layouts; section Flat and layout checks
   * - lane window script (``make lane-windows``), clock figures, area figures, IR sum
     - The receive and transmit windows at the lane pins of all four lanes, insertion and skew, utilization and channels, the IR drop of both levels added.
     - run on the final layouts; section Flat and layout checks
   * - hand-off views read-back (``make views``)
     - Each view read back by the tool that takes it: GDS and LEF against the routed DEF and within the outline, the netlists, SPEF of every corner, the stand-alone constraints of each mode and corner against the project's constraints (0.005 ns), every Liberty model of both levels and both modes against the routed timing in a harness (0.010 ns), the pin table, and a bad input for each kind of check.
     - run on the final layouts; integration notes, section Views

Open items
----------

What is not met yet stands in ``signoff/pending``, one row each, with its
figure and the run that gave it. Rows of the sign-off command carry its keys
(``LEVEL:CHECK`` or ``LEVEL:CHECK:ITEM``), and the command still runs and
prints those checks. A miss of one of the project's own checks stands under a
key without a colon, named after its make target (``flat_timing``,
``lane_windows``, ``clock_skew``, ``utilization``, ``ir_sum``, ``views``),
which the command leaves to the project. A row is removed in the commit that
makes its check pass, so the file holds exactly what is still open.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - checks
     - command
     - in CI
     - state
   * - lock, design and bench
     - ``signoff run signoff/CONFIG.toml --only lock,design,bench,coverage,mutants`` for ``marinduque_llr``, ``marinduque_llr_eco`` and ``marinduque_llr_165`` (``make signoff-sources``, ``eco-sources-signoff``, ``grade-sources-signoff``)
     - yes
     - see Results
   * - early checks of each routed level (lock, sdc, constrained, exceptions)
     - ``signoff run signoff/LEVEL.toml --early build/LEVEL/placed.def`` (``make early``)
     - yes
     - PARTIAL with all four passing on both levels in run ``place-05`` at commit 67a6b49, and again on the layout flow's own placed DEFs of the nine-class floorplans (Synthesis counts and the number of classes, section Placement trial)
   * - structure, equivalence, RTL and crossings on the placed levels
     - ``signoff run`` with ``--only`` on those checks
     - no
     - In run ``place-05`` (commit 67a6b49, lockup nets renamed in a copy) all four pass at the top. In the partition the crossings check fails, because a scan chain leaves the first stage of the lane reset synchronizer for a lockup latch, and 23 of 12,670 equivalence points rest on random cycles instead of a proof (same record, section Logic checks on the placed layouts). The layout flow has since kept each first stage next to the flop it feeds (commit c35e25e). On the placed layouts of run ``place-09``, structure and crossings pass at both levels (``signoff run`` with ``--only crossings,structure`` on a copy of each configuration pointed at the placed DEF).
   * - mutants
     - part of the sources' runs above
     - yes
     - PASS at commit 1c2e421: 27 of 30 mutants caught over all modules and 17 of 20 in control logic (see Mutant survivors); the partition's ``signoff/llr_port.toml`` passes too, 26 of 30 and 16 of 20
   * - coverage
     - part of the sources' runs above
     - yes
     - PASS on the 150 MHz design's sources (``--only coverage``, 137 s at ``-j 2``): 99.6 % of lines and 99.2 % of branches
   * - every check, whole run of each level
     - ``signoff run signoff/LEVEL.toml`` (``make signoff`` runs both, one at a time)
     - no
     - the partition passes (SIGNOFF PASS, 28 checks, on the layout of run ``droute-06`` at commit 8681652); the top's verdict and its open checks are in the README and ``runs/signoff_excerpts.rst``

The mutant check runs every bench run on the RTL as Yosys reads it. Its first
attempts failed before any mutant was inserted, for two reasons. That reading
of the receive framer left only byte 0 of each upstream beat, and the framer
was rewritten with constant selects (commit f393faf). The testbench's arrays
of queues lost entries in that build, and the testbench now keeps its queues
in associative arrays (commit 98f920d).

Mutant survivors
~~~~~~~~~~~~~~~~

Both levels draw their mutants from their own RTL and run the same bench
runs, the partition's with ``u_port_0`` as its design. The figures below are
from runs of ``--only mutants`` (with ``bench`` in the last three rows), the
partition's on the sources of commit fde476b and the top's (with lock,
design and bench) at commit 1c2e421, whose bench is the same, then the
release run and the runs of the current bench.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - time
   * - ``llr_port``, before
     - commit 127beeb
     - 23 of 30, FAIL
     - 15 of 20
     - 331 s
   * - ``llr_port``
     - commit fde476b
     - 26 of 30 (86.7 %), PASS
     - 16 of 20 (80 %), one more proved equivalent and redrawn
     - 269 s
   * - ``marinduque_llr``
     - commit 1c2e421
     - 27 of 30 (90 %), PASS, three more set aside and redrawn
     - 17 of 20 (85 %)
     - 671 s
   * - ``llr_port``
     - release run
     - 26 of 30 (86.7 %), PASS
     - 16 of 20 (80 %), one more proved equivalent and redrawn
     - 426 s
   * - ``marinduque_llr``
     - release run
     - 27 of 30 (90 %), PASS, three more set aside and redrawn
     - 17 of 20 (85 %)
     - 745 s
   * - ``llr_port``
     - current bench, ``-j 4``
     - 26 of 30 (86.7 %), PASS
     - 16 of 20 (80 %), one more proved equivalent and redrawn
     - 428 s
   * - ``marinduque_llr``
     - bench before the repeat at the queue's last position, ``-j 4``
     - 27 of 30 (90 %), PASS, three more set aside and redrawn
     - 17 of 20 (85 %)
     - 835 s
   * - ``marinduque_llr``
     - current bench, ``-j 4``
     - 27 of 30 (90 %), PASS, three more set aside and redrawn
     - 18 of 20 (90 %)
     - 814 s

Four partition survivors of commit 127beeb were answered with new checks:
the NACK 29 sequences above ``base`` in ``nack_phases`` (a chunk bit of ring
entry 8 inverted in the lookup), class 0 in the held resends of
``nack_phases`` (bit 3 of class 0's budget inverted in the queue's check of
its second entry, which dropped the resend), the lost last cell on lane 0 in
``lost_last`` (a timeout lookup of class 3 granted only beside a NACK), and
the run ``stale_ack`` (class 3 marked released on every ack_a, which let the
waiting class 1 cell go first). The extension of the NACK-priority check to
budgeted classes (commit ea64354) caught none of them.

The release run left the survivors below, numbered as in its
``mutants/mutants.csv``. The draw depends only on the RTL, so the runs of
the current bench drew the same mutants. Each survivor was answered with a
test where an input allowed by the interface and the plan can show it. A
kill was shown by making the change by hand in a copy of the sources, in
the named port alone for a top mutant, and running the test there and on
the unchanged sources with ``tb/run.sh`` or ``tests/unit/port/run.sh`` in
the simulator. The remaining survivors are listed with the reason that no
such input reaches them. The partition's run of the current bench was made
before the last two changes to ``nack_phases`` (the second round of held
resends and the repeat at the queue's last position). In the top's run of
the current bench the bench check passed 20 of 20 items in 72 s, and
``nack_phases`` took 296 us of simulated time, against 248 us in the top's
run before the repeat was added.

Figures marked as measured come from a copy of the testbench with monitors
on the named registers, run in the simulator over the eleven runs of the
current bench and not committed. Traces compared are every transmit word,
upstream beat, change of ``hub_in_port_ready`` and AXI4-Lite read, with its
core cycle.

.. list-table:: Partition (``llr_port``)
   :header-rows: 1
   :widths: 6 24 40 30

   * - mutant
     - change
     - test, or why none can catch it
     - evidence
   * - 2
     - ``llr_cell_intake`` pool count bit 1 of class 8 stuck at 0 in the allocation limit
     - Equivalent, by induction. A class admits a cell only while its pool and the cell in the intake hold at most four, from a flag that an allocation clears, so a pool never holds more than five. The mutant reads a pool of 2 or 3 as 0 or 1, which admits the same cells, and differs only at six.
     - a largest pool of 4 measured
   * - 10
     - ``up_commit`` without reset
     - Partition pins testbench (``make unit-port``, in CI, outside sign-off). It asserts ``core_rst_n`` just after an ``up_commit`` pulse, and the pin must be 0 at once. The top cannot see it, because its own register of ``up_commit`` is reset at the same instant, and the partition's reset is released at the third core edge after ``core_rst_n`` rises, by which time the flop has reloaded 0 from the framer.
     - seeds 1, 2 and 3 fail on the mutated copy with ``upstream outputs not cleared at once by core_rst_n``, and pass on the RTL
   * - 21
     - ``llr_cell_intake`` ``hold_second`` without reset
     - Equivalent. It is read only together with ``hold_written``, which rises only after a load of the holding register, and every load writes ``hold_second``. No load happens in reset.
     -
   * - 26
     - ``llr_slot_table`` liveness of a lookup in L1 stuck at 1
     - None within the far-end rule. The mutant differs only for a NACK of a sequence first sent between the NACK's lookup and its acceptance (port pipeline, Known limits), which a far end that follows the rule never sends. For such a NACK the plan (Acknowledgments) asks for a resend, which the mutant queues and the RTL does not, so a check taken from the plan cannot fail on the mutant. This answer is incomplete: a NACK that meets its cell's expiry, within the rule, lets the mutant leave the resend buffer valid for a free chunk (Revision 02 mutant survivors), which the transmit unit testbench catches and the frozen top-level bench does not reach.
     - no lookup that hit a ring with its sequence not live measured
   * - 90
     - ``llr_rx_framer`` ``cell_good`` without reset (control)
     - Equivalent. It is read only with ``cell_end``, which is reset. Both are loaded at every edge out of reset, so ``cell_end`` is 1 only after an edge that has also loaded ``cell_good``.
     -
   * - 98
     - ``llr_slot_table`` free-chunk candidate 31 read as 29 (control)
     - None within the interface. The candidate is 31 only when chunks 0 to 30 were all in use in the cycle before a chunk allocation. ``cell_want`` asks for two free chunks, by a count that trails the chunks freed and so never exceeds them. The top starts at most one cell for a port in any 10 cycles, on a ``cell_want`` bit seen at most three cycles late (interface, Partition ports). The bit behind a first beat was therefore formed four or more cycles before the allocation and after the previous allocation was counted, and in between chunks can only be freed, so every chunk allocation finds at least two chunks free.
     - at least 2 free chunks at every chunk allocation measured, 2 in ``stalled_port``. A driver of the partition's cell pins at the limit of the interface (a cell every 10 to 14 cycles on a bit seen up to three cycles late, with acknowledgments so rare that the buffer stays full) made 1,326 or 1,327 chunk allocations in a million cycles in each of seeds 1 to 3, none with fewer than 2 chunks free (415 with 2 in seed 1), and checked the payload of every transmit word. The mutated copy passed it, and a copy with candidate 0 read as 2 failed it at the first cells. The driver is not committed.
   * - 101
     - ``up_last`` stuck at 0 (control)
     - Partition pins testbench. The top's upstream buffer counts beats and does not read ``up_last``, and the pins testbench checks it on every fourth beat.
     - seeds 1, 2 and 3 fail on the mutated copy with ``up_last is 0 on beat 3``, and pass on the RTL
   * - 104
     - ``llr_slot_table`` candidate offered in the cycles after an allocation (control)
     - None. The mutant differs only for two chunk allocations within three cycles, and the top starts at most one cell for a port in 10 cycles (interface, Partition ports).
     - at least 10 cycles between chunk allocations measured

.. list-table:: Top (``marinduque_llr``)
   :header-rows: 1
   :widths: 6 24 40 30

   * - mutant
     - change
     - test, or why none can catch it
     - evidence
   * - 0
     - ``llr_rx_capture`` abort kept on a full FIFO stuck at 0, port 1
     - None within the specified clocks. The FIFO fills only while the lane writes faster than the core reads. The reader takes an entry every core cycle, a cell's 40 bytes are followed by at least one idle symbol, which writes nothing, and rx_clk is at most 300 ppm faster than core_clk. On a full FIFO the mutant drops the abort entry of a cell that was cut or lost a byte, and the next start then cuts that cell on the read side.
     - FIFO never full, and at most 5 of 16 entries counted by the write side, measured in every lane, the 6.668 and 7.519 ns lanes of ``nack_phases`` included
   * - 25
     - ``llr_sync`` read-pointer bit 1 inverted, port 2
     - None within the specified clocks. The full flag then differs only when the write side counts 13 or more entries (13, 15, 17 or 19, by the read pointer).
     - as for mutant 0
   * - 27
     - ``scan_mode`` stuck at 0 in ``region_rst_n[2]`` of ``llr_clock_reset``
     - None in the RTL. The net carries the name of the lane reset synchronizer's ``scan_mode`` input, but the change is in the top's reset of region 2 (queue manager and cell distributor). It acts only while ``scan_mode`` is 1 and ``region_reset[2]`` is still 0, from power-up or from an entry into scan mode during a core reset to the first scan_clk edge, and it holds region 2 in reset for that edge. That moves the distributor's ten-cycle frame by one cycle against the rest of the block, and no port of the interface fixes that phase. In a netlist ``region_reset[2]`` is a scan flop, so the mutant would let shifted data clear region 2, which only a netlist with chains can show.
     -
   * - 91
     - ``llr_resend_queue`` duplicate-NACK compare inverted for queue position 7, the last, port 1
     - ``nack_phases``, last part. A NACK repeated while its resend is queued must not queue another (plan, Acknowledgments). Position 7 holds an entry only when all eight positions do, and a ninth request is then refused for room, so the mutant acts only when a pick frees a position in the cycle of the repeat's enqueue. On lane 1 eight classes each lose the first of two cells while video cells hold the lane, so the queue fills in the order of the first NACKs. The far end holds back every repeat until the video stream has run out, then repeats the NACK of the class queued last in one receive cell that ends 10 to 14 cycles before the first resend's expected start, one episode for each offset. The first resend must start in the slot after the last video cell, and every class must be resent exactly once. The second round of held resends catches the same inversion at positions 0 to 6.
     - ``tb/run.sh 1 nack_phases`` fails on a copy with the compare inverted at position 7 of port 1 alone (``lane 1 class 7: 2 resends of one lost cell, whose NACK was repeated while its resend was queued (offset 12)``), and passes on the RTL. Seeds 1 to 4 on the copy fail at offset 12 alone, as did seeds 1 to 8 over offsets 2 to 21, and seeds 1 to 3 pass on the RTL. Sign-off's run of the current bench catches it in ``nack_phases`` with the same line, at cycle 40792.
   * - 108
     - ``llr_resend_prefetch`` pending flag stuck at 0, port 1
     - None from the interface or the plan. A resend then reads its first row from the SRAM in its start cycle, as a new cell does, and sends the same words in the same cycles. The extra read only moves a write of the holding register, which the intake's fixed eight-cycle readiness absorbs. The mutant also drops the prefetch's hold on the chunk of a NACKed cell, which can free the chunk of a released cell a few cycles earlier and so raise ``cell_want`` earlier, a change of timing that the interface leaves free.
     - traces of the eleven runs identical to the RTL's
   * - 109
     - ``llr_replay_buffer`` ``prefetch_issued_q`` without reset, port 1
     - None. It loads the prefetch grant, which is 0 in reset, at every core edge, and the top releases the partition's reset at the third core edge after ``core_rst_n`` rises, so the flag is 0 before any register reads it.
     - traces of the eleven runs identical to the RTL's

Sign-off runs only the top-level bench, so mutants 10 and 101 remain
survivors of its partition check although CI catches them. Mutant 98 rests
on the spacing of cell starts and the lateness of ``cell_want`` that the
partition ports allow, and mutant 26 on the far-end rule. Both are listed
under Not covered.

Not covered
-----------

* Capture cycles are not simulated, and the gate-level simulations carry no
  cell timing, so hold and races are shown by timing analysis alone.
* Far-end rule 6 bounds what the lane and the far end add to an
  acknowledgment. The testbench's far end prints the longest delay it
  measured and does not fail on it.
* The ``outage`` run's check needs every lane pushed a whole window ahead,
  which depends on traffic timing. It failed at ``+seed=2`` and, later, at
  ``+seed=25`` on stimulus; since commit de127bb each lane's outage lasts
  until class 2 has a full window whose last cell has expired, and that
  commit records seeds 1 to 40 passing. Sign-off runs seed 1; the other
  seeds have not been run again since.
* The mutant survivors listed above, among them the slot table's free-chunk
  candidate 31, which no run reaches, and its liveness check of a lookup in
  L1, which the transmit unit testbench catches and the top-level bench does
  not reach.
* The testbench keeps its receive clocks at 6.664 ns, so the 165 MHz
  grade's functional runs are those of revision 02 at 6.666 ns, and the
  grade's design files give those periods. At a core period of 6.06 ns with
  the receive clocks unchanged, 11 of the 12 runs pass at seed 1 and
  ``nack_phases`` fails in the held-resend phase of lane 3 (``lane 3 class
  1: 2 resends of one lost cell NACKed 3 times, 0 of them after the resend
  started``). A copy of the testbench that prints the tracker's and resend
  queue's events of ``u_port_3`` shows that both repeat NACKs were taken
  before the first resend started, 8 cycles after the cell's end at the pins,
  and refused as duplicates. The second resend comes from the class timer,
  which this phase sets to 600 cycles on lane 3. It fired 111 cycles after
  the first resend started, while ``base`` was still unacknowledged, and the
  queue then held no equal entry, so a timeout resend was queued, as the
  plan's Timeout rules require. The receive path takes 5 or 6 cycles to the
  cell's end at both periods. The clock ratio matters because the far end's
  NACK repeats and acknowledgments are paced by receive cells, which last
  10 % more core cycles at 6.06 ns, and this moves the timer's firing into
  the acknowledgment's round trip. With seeds 1 to 5 the run fails at four
  seeds at 6.06 ns and passes at all five at 6.666 ns. The design behaves as
  specified. The run's count of allowed resends leaves out timeout resends,
  and this stays a miss of the testbench until the count is corrected.
* The same sweep of the 12 runs over ``+seed=1`` to ``+seed=5`` at both
  periods found three other failures, which were not analysed: ``registers``
  at 6.06 ns and seed 5 (``lane 3: slot 16 of this frame agrees with neither
  the old nor the new whole video map``), ``crc_expiry`` at 6.666 ns and seed
  4 (``lane 1: no receive cell was cut in place of its last byte``) and
  ``budget_writes`` at 6.666 ns and seed 5 (``lane 1 class 1: the first cell
  was not acknowledged within 3000 cycles``). Sign-off runs seed 1 alone.
