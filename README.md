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
their constraints. The picture is the 150 MHz layout of run r150-2, drawn by
`make r150-block-picture`.

| core clock | design | sign-off configurations | built by |
|---|---|---|---|
| 150 MHz | revision 02, 150 MHz constraints (`build/r150`) | `llr_port_eco`, `marinduque_llr_eco` (the names of the ECO that this layout replaces) | `make r150-layout` |
| 165 MHz | the grade, for a PHY with a 10 % higher word rate (`build/g165`) | `llr_port_165`, `marinduque_llr_165` | `make grade-layout` |

## Targets and results

The figures are from commit 106efd8 (sources, testbench and flow), in the working build of this
revision, not from a release run: the whole sign-off of the two 150 MHz
configurations (`signoff run --record`, partition first) and the layout
flow's own final timing, and the whole run of the grade's partition. The
grade's top had no whole run on its new layout. Verdict lines are in `runs/signoff_excerpts.rst`, and the runs that
decided the layouts in `runs/revision02_ports.rst`.

| target | specification | 150 MHz (`build/r150`) | 165 MHz grade (`build/g165`) |
|---|---|---|---|
| sign-off, partition / top | SIGNOFF PASS | FAIL (mutants 25 of 30) / FAIL (die goal, and the partition's level) | FAIL (mutants 25 of 30, setup open) / not run |
| worst setup slack, partition / top | met, every mode and corner | +0.229 / +0.460 ns | -0.040 / -0.030 ns (top: flow's final timing) |
| worst hold slack, partition / top | met | +0.103 / +0.074 ns | +0.102 / +0.227 ns (top: flow's final timing) |
| flat timing of both levels, setup / hold | met | +0.307 / +0.063 ns (own checks) | not run |
| router DRC, antenna, kit DRC, LVS | clean | clean at both levels | partition clean; top router clean, the rest not run |
| receive / transmit window slack | -1.4/+1.0 and -1.8/+1.4 ns at the pins | >= +0.741 / +0.552 ns, spreads <= 0.288 / 0.184 ns (own checks) | not run |
| core_clk insertion, skew block / partition | at most 5.1, 0.8, 0.6 ns | 3.604 / 0.628 / 0.388 ns (own checks) | not run |
| rx_clk insertion | at most 0.9 ns | 0.735 ns (own checks) | not run |
| static IR drop, both levels added, VDD / VSS | at most 3 % | 0.835 / 0.909 % (own checks) | not run |
| utilization, partition / top | 62 % | 66.0 / 62.4 % (own checks) | 63.2 / 59.3 % placed (flow) |
| die | within 7 mm2, about 2.2:1; outline goal 6.590 mm2 (limits) | 6.602 mm2, 3,838.56 x 1,719.90 um, missed | not run |
| power, workload at the typical corner | reported | 227.3 mW | partition 43.8 mW, top not run |
| retransmit latency | at most 20 core cycles | 14 (15 in `nack_phases`) | same sources |
| coverage, lines / branches | 90 % | 99.6 / 99.2 % (top), 99.6 / 98.9 % (partition) | partition 99.6 / 98.9 %, top in CI |
| mutants caught, top / partition | 26 of 30 and 14 of 20 | 27+19 / 25+15 (partition misses) | top in CI / 25+15 (misses) |

## Closed and open

Closed: the seven faults at the ports in the sources of both designs (a
TIMEOUT written below a running count, a release before the pick that let a
younger entry pass the oldest queued resend, a class leaving restart with one
cell, video classes shut out by full pools, UP_DROPS counting cells that
failed the CRC, AXI4-Lite readies falling between axil_clk edges, hub cells
misframed after a core reset between two beats), each with a case of the
testbench that fails before the mend and passes after it (verification
notes, Cases at the block's ports); coverage in CI for all three sources'
sign-offs.

Open:

- The 150 MHz partition's mutant check catches 25 of 30 (bar 26), so the
  top's level check fails with it; the die of the 150 MHz layout, sized at
  65 % from the mended synthesis, is 6.602 mm2 against the locked 6.590 mm2.
  Both are rows of `signoff/pending`.
- The grade's layouts of the mends miss setup by 0.038 ns (partition) and
  0.030 ns (top) on SRAM reads whose clock delay cells stand at their slew
  bound (the grade's partition's whole run: -0.040 ns, and mutants 25 of 30
  as at 150 MHz), and the grade is not signed off (release 1.4's grade is the
  last that was).
- `make signoff` was not run whole, nor the frozen configurations, `make
  views`, `make power-groups` or the grade's own checks on the new layouts;
  the power by group in the integration notes is release 1.4's.
- A class that enters restart while another class asks for cells still
  leaves restart with one cell, and its second cell can start up to about 31
  cycles after its first (port pipeline, Cell intake); no case runs it.
- The integration notes' floorplan figures are release 1.2's; the new
  layouts' outlines and pin coordinates are in their views, not rebuilt here.
- CI: `.ci/run` in a clean clone of commit 106efd8 with an empty `HOME`
  passed in 27 min 11 s, beside a sign-off run of the top.
- Review finding 43 (release after a large budget write) is unchanged, and
  the grade's top shift model row of `signoff/pending` was not rechecked.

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
