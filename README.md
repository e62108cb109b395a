# Marinduque-LLR

Marinduque-LLR is the four-port link-layer retransmission engine of an
HDBaseT extender, built in IHP SG13G2. It sends 32-byte cells from the stream
hub on four PHY lanes as numbered ten-word cells with a CRC-32, holds each
cell until the far end acknowledges it, and resends a lost or timed-out cell
within its class's latency budget. The port partition `llr_port` is hardened
once and placed four times in the top `marinduque_llr` (22 SRAMs in all).

![Revision 02 at 150 MHz from its merged GDS, Metal2 red and Metal3 blue](runs/marinduque_llr_r150_block.png)

The chip receives revision 02 (ID 0x4C52_02nn) with its port mends as two
layouts from synthesis, which share the floorplan settings and differ in
their constraints. The picture is the 150 MHz layout of run r150-7, drawn by
`make r150-block-picture`.

| core clock | design | sign-off configurations | built by |
|---|---|---|---|
| 150 MHz | revision 02, 150 MHz constraints (`build/r150`) | `llr_port_eco`, `marinduque_llr_eco` (the names of the ECO that this layout replaces) | `make r150-layout` |
| 165 MHz | the grade, for a PHY with a 10 % higher word rate (`build/g165`) | `llr_port_165`, `marinduque_llr_165` | `make grade-layout` |

## Targets and results

The figures are from the working build of commit 6dde577 (partitions of
runs r150-6 and g165-16, tops of runs r150-7 and g165-17), not from a release
run: the whole sign-off of all four configurations with `signoff run
--record`, one at a time and each partition before its top, and the
project's own checks. The partitions' runs came before the case
`restart_first_counted`, which runs in the tops' design file only. Verdict
lines are in `runs/signoff_excerpts.rst`, and the runs that decided the
layouts in `runs/revision02_ports.rst`.

| target | specification | 150 MHz (`build/r150`) | 165 MHz grade (`build/g165`) |
|---|---|---|---|
| sign-off, partition / top | SIGNOFF PASS | PASS (28 passed) / PASS (30 passed) | PASS (28 passed) / PASS (30 passed) |
| worst setup slack, partition / top | met, every mode and corner | +0.167 / +0.589 ns | +0.077 / +0.051 ns |
| worst hold slack, partition / top | met | +0.101 / +0.090 ns | +0.102 / +0.103 ns |
| flat timing of both levels, setup / hold | met | +0.434 / +0.089 ns (own checks) | +0.051 / +0.065 ns (own checks) |
| router DRC, antenna, kit DRC, LVS | clean | clean at both levels | clean at both levels |
| receive / transmit window slack | -1.4/+1.0 and -1.8/+1.4 ns at the pins | >= +0.813 / +0.658 ns, spreads <= 0.101 / 0.127 ns (own checks) | >= +0.872 / +0.468 ns, spreads <= 0.052 / 0.173 ns (own checks) |
| core_clk insertion, skew block / partition | at most 5.1, 0.8, 0.6 ns | 3.728 / 0.787 / 0.416 ns (own checks) | 3.880 / 0.728 / 0.449 ns (own checks) |
| rx_clk insertion | at most 0.9 ns | 0.828 ns (own checks) | 0.676 ns (own checks) |
| static IR drop, both levels added, VDD / VSS | at most 3 % | 0.872 / 0.906 % (own checks) | 0.999 / 0.965 % (own checks) |
| utilization, partition / top | 62 % | 69.0 / 63.2 % (own checks) | 68.1 / 63.6 % (own checks) |
| die | within 7 mm2, about 2.2:1; outline goal 6.590 mm2 (limits), 6.53 mm2 for the grade | 6.500 mm2, 3,838.56 x 1,693.44 um, 2.27:1 | 6.529 mm2, 3,838.56 x 1,701.00 um, 2.26:1 |
| power, workload at the typical corner | reported | 230.2 mW (partition 40.3 mW) | 250.1 mW (partition 43.6 mW) |
| retransmit latency | at most 20 core cycles | 14 (15 in `nack_phases`) | same sources |
| coverage, lines / branches | 90 % | 99.7 / 99.4 % (top), 99.8 / 99.2 % (partition) | 99.7 / 99.4 % (top), 99.8 / 99.2 % (partition) |
| mutants caught, top / partition | 26 of 30 and 14 of 20 (partition 26 and 14) | 27+19 / 26+16 | 27+19 / 27+16 |

## Closed and open

Closed: the seven faults at the ports in the sources of both designs (a
TIMEOUT written below a running count, a release before the pick that let a
younger entry pass the oldest queued resend, a class leaving restart with one
cell, video classes shut out by full pools, UP_DROPS counting cells that
failed the CRC, AXI4-Lite readies falling between axil_clk edges, hub cells
misframed after a core reset between two beats), and the three faults of the
cell intake that the first two mends left (a running class held to one cell
while classes in restart held theirs, a restarting class's first cell held
behind another class's fills, a class leaving restart with one cell while
another class asked), and the video classes shut out of the port by the
cells that classes in restart hold. The port now tells the top which
requests are fills (`cell_want_fill`), and the classes that are not video
count every cell they hold against their 9 places, in restart or not, with a
running class keeping 3 (port pipeline, Cell intake and the replay buffer).
Each fault has a case of the testbench that fails before its mend and passes
after it (verification notes, Cases at the block's ports). Both designs were
laid out again from synthesis with the partitions sized at 67.5 %, which
keeps both dies at their outlines, and with the tops' SRAM clocks on the
leaves that the clock reaches first, which keeps the block-wide skew within
0.8 ns, and signed off at both levels.

Open:

- Thin: the grade's setup +0.051 ns (top, also flat) and +0.077 ns
  (partition), the 150 MHz block-wide skew 0.787 of 0.8 ns, and the grade's
  die 6.5294 against its goal of 6.53 mm2. The partitions stand at 69.0 %
  (150 MHz) and 68.1 % (grade) against the specification's 62 %, which the
  outline goals leave no room to lower with the mended cells.
- A running class that is not video keeps 3 places beside the cells of
  classes in restart. That keeps its rate in every case of the testbench,
  but the port pipeline's worst case asks for 4 (Cell intake and the replay
  buffer).
- Video places while a filling class holds cells: cells that a class in
  restart took to fill its pool are held until its echo and can still take
  places that the limits keep for the video classes, down to one place in
  the worst case (port pipeline, Known limits). No case runs it.
- `make signoff` was not run whole in one build and no release was made; the
  frozen configurations (release 1.2's unchanged layouts) were not signed off
  again.
- Weaknesses of the testbench (verification notes, Cases at the block's
  ports, and Revision 02 mutant survivors): `restart_video_places` holds the
  places at one timing point, `restart_first_counted` checks only the count
  that holds a first cell back, and `crc_expiry`'s own check of the far
  end's cuts fails in the simulator at 5 of seeds 1 to 8 on these sources,
  which stops its run before `restart_hold_busy` (the sign-off bench passes
  at seed 1).
- CI: `.ci/run` in a clean clone of commit fa765be with an empty `HOME`
  passed alone in 889 s (14 min 49 s) and rebuilt the four layouts of
  revision 02 with the working build's MD5s (150 MHz `70198668` and
  `0be2498a`, grade `ffab9b11` and `504f388a`).
- Mutant 95 of the tops' control draw (the resend queue's liveness test in
  one port's NACK path) survives. It is equivalent within the far-end rule by
  reasoning, not by proof (verification notes, Revision 02 mutant
  survivors).
- Review finding 43 (release after a large budget write) is unchanged.

The [release history](doc/history.rst) gives every release, its release run
and what was open at each; [the sign-off record](runs/signoff_record.rst)
gives the run behind each recorded figure.

## Building and testing

`.ci/run` installs the Python test runner, `patch` and ImageMagick where
missing and calls `make ci`, the test command. Once the patched sources and
the grade's design files stand, it runs six chains side by side: the frozen
release 1.2 from synthesis through detailed routing and its checks, the
layouts and checks of revision 02 at 150 MHz and of the grade, and the
sources' sign-off (bench, coverage, mutants) of the frozen design, of
revision 02 and of the grade.

`make signoff` rebuilds release 1.2's levels and both layouts of revision 02
from a clean checkout, runs the whole sign-off of the six configurations one
at a time and the project's own checks, and fails at the end if any step
failed. `make views` builds and reads back the hand-off views, `make
power-groups` splits the sign-off's power into groups, and `make model` runs
the Murphi models (outside CI, needs Debian's `rumur`).

The functional ECO of revision 02 on release 1.2's routed layouts (`make
eco-layout`, its scripts in `flow/` and `tools/`, the patches in `eco/`)
stays in the tree but runs from no target of CI or `make signoff`; it builds
at commit 75cde92 (release 1.4.1), before the port mends.

The project needs the installed `signoff` command, which is its sign-off: a
configuration is signed off only where it prints SIGNOFF PASS. It also needs
the synthesis, layout, simulation and equivalence tools, OpenROAD, Yosys,
Verilator, OpenSTA, KLayout with its Python module, ImageMagick and the IHP
SG13G2 PDK in `$PDK_ROOT`. [Tools](tools/README.rst) names each tool, its
version and the step it runs.
