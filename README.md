# Marinduque-LLR

Marinduque-LLR is the four-port link-layer retransmission engine of an
HDBaseT extender, built in IHP SG13G2 at a 150 MHz core clock. It takes
32-byte cells from the stream hub, sends each on one of four PHY transmit
lanes as a numbered ten-word cell with a CRC-32, holds every sent cell until
the far end acknowledges it, and resends a cell that the far end reports lost
or that stays unacknowledged past a timeout, within each class's latency
budget. The receive lanes bring back acknowledgments and upstream cells for
the hub. The block has two levels: the port partition `llr_port`, hardened
once and placed four times, and the top `marinduque_llr` with the ingress and
upstream buffers, counters and AXI4-Lite registers (22 SRAMs in all).

![The whole block from its merged GDS (run droute-09), Metal2 red and Metal3 blue: the band of top logic along the north edge, the hub column with its six SRAMs between ports 1 and 2, and in each partition the column of four replay SRAMs at the west edge with the logic around it](runs/marinduque_llr_block.png)

**Release 1.0, not signed off.** Release 1.0 is commit 8ba8d16. Both
levels are routed to GDS at 62 % utilization on a die of 3,837.60 by
1,697.22 um (6.513 mm2). The partition `llr_port` passes its whole sign-off
(SIGNOFF PASS, 28 checks). The top `marinduque_llr` passes 29 checks, with
only the slew limit open (SIGNOFF OPEN): 16 pins exceed 1 ns at the slow
corner, the worst at 1.362 ns, and that item stands in `signoff/pending`.
The project's own checks pass: flat timing, lane windows, clock figures,
areas, summed IR drop, route check, equivalence of the final netlists, scan
shift, the reset check and the floorplan check.

The release run was `make signoff` and then `make views` in a clean clone
of 87361bc (49 and 7 minutes). It passed everything above except the
floorplan check, whose test still held the partitions within 10 um of the
south edge; they now stand at 11.34 um, above the lane row and two gap
rows. Commit 8ba8d16 holds them to the level's setting instead, and that
check passes on the release run's databases. Nothing else differs between
the two commits but documents.

The RTL is frozen at commit 78f76a9 (`runs/rtl_freeze.rst`). The hand-off
views are built by `make views` (`doc/integration.rst`, section Views).

## Targets and results

Figures come from the runs named, recorded in `runs/` (the run table is
`runs/runs.csv`, the sign-off excerpts `runs/signoff_excerpts.rst`, the
outline's history `runs/floorplan_62.rst`). The figures are those of the release run (`make signoff` in a clean clone
of 87361bc, top `final.odb` MD5 `1687d04f`, partition `4b405885`), whose
layouts are run `droute-09`'s with the finish step's TopMetal2 widths of
commit acf3f82.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, `signoff run signoff/LEVEL.toml` | SIGNOFF PASS at every level | partition PASS; top OPEN, every check passing but `electrical` (slew) | release |
| core clock, worst setup slack, every mode and corner | 6.666 ns met | partition +0.298 ns, top +0.049 ns (slow corner, functional); TNS 0 | release |
| worst hold slack, every mode and corner | met | partition +0.035 ns, top +0.048 ns (fast corner) | release |
| slew, capacitance and fanout limits | met | partition met; top 16 pins over the 1 ns slew limit, worst 1.362 ns (open) | release |
| flat timing of both levels, every mode and corner | met | setup +0.074 ns (functional, slow), hold +0.035 ns (fast); every axil_clk to core_clk path passes (setup +1.333 ns, hold +0.139 ns at worst) | `make flat-timing`, release |
| router DRC, antenna, kit DRC, LVS | 0, 0, pass, pass | 0, 0, pass, pass at both levels | release |
| global route overflow | none | partition 0; top 374 gcell tracks, at the hub column's west edge in the band, where about 550 nets cross 594 tracks; detailed routing ends with no violation (open) | droute-09 |
| static IR drop per rail, both levels added | at most 3 % (1.5 % a level) | partition 0.074 % and 0.118 %, top 0.770 % and 0.669 %; summed 0.843 % (VDD) and 0.787 % (VSS) | sign-off, `make ir-sum` |
| core_clk insertion, skew | 5.1 ns; 0.6 ns a partition, 0.8 ns block-wide | 3.546 ns; 0.137 ns; 0.392 ns at the slow corner (0.161 ns fast) | `make clock-figures` |
| rx_clk insertion from the partition pin | at most 0.9 ns | 0.631 ns at most | same |
| lane windows, all four lanes, both corners | receive -1.4/+1.0 ns, transmit -1.8/+1.4 ns, spreads 0.3 and 0.5 ns | receive slack +0.648 ns, spread 0.216 ns; transmit slack +0.170 ns, spread 0.234 ns at worst | `make lane-windows` |
| utilization, channels | 62 %; at most 40 um | partition 63.3 %, top 62.5 % (over the die less the partitions); 4.8 um | `make area-figures` |
| outline, die area goal | about 2.2:1; 6.590 mm2 at 62 % | 3,837.60 x 1,697.22 um, 2.26:1; 6.513 mm2 | sign-off goals |
| cells, four partitions and the top | about 131,000 | 133,385 synthesized (4 x 28,363 + 19,933) | sign-off size figures |
| lane rate, `FIGURE lane_cycles_per_cell` | exactly 10 | 10 | top sign-off, bench |
| retransmit latency | at most 20 core cycles | 14 over the bench runs; 14.98 under delay injection | top sign-off goals; `make cdc` at c8a169a |
| testbench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90 % | every item; 27 of 30 and 17 of 20 (partition 26 and 16); lines 99.6 %, branches 99.2 % | top sign-off |
| power, test=workload, typical corner | reported | 227.9 mW (each partition 39.7 mW) | top sign-off |
| scan chains, shift simulation of the final netlists | every chain | 10 chains shift clean at the top, 2 in the partition | `make scan-shift` |
| four-state reset check | no unknown control output | pass at both levels | `make reset-check` |
| hand-off views read back | every view | GDS, LEF, Liberty (slow, typ, fast), netlists, SPEF, stand-alone SDC and pin table of both levels; 45 read-back checks pass; model against routed timing within 0.0084 ns | `make views` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, the port
pipeline and the review table with four reviews), the reference model and
two Murphi models, the RTL (frozen), the testbenches, constraints of both
levels in both modes, synthesis, equivalence of the synthesized, placed and
final netlists, the layout of both levels to GDS at 62 % utilization with
scan, clock trees, the clock, hold and slew ECOs and fill, the whole
sign-off of the partition, every check of the top but one, the project's
own checks, and the hand-off views with their read-back
(`doc/integration.rst`).

Open:

- Slew at the top: 16 pins exceed the 1 ns limit at the slow corner in
  sign-off (worst 1.362 ns), listed in `signoff/pending`. The routed slew
  survey reads slews 10 to 20 % below sign-off's extraction; surveying at
  75 % crowded the band with repeaters and left 613 router violations, and
  a last look that made weak drivers stronger left more pins over than it
  mended (`runs/floorplan_62.rst`).
- Global routing of the top ends with 374 gcell tracks of overflow at the
  hub column's west edge in the band, which detailed routing closes. The
  band carries the traffic of ports 0 and 1 and the west pins into the hub
  column, and at 62 % the die leaves it no more height.
- Hold margins are thin where sign-off reads the SRAM pins: +0.035 ns in
  the partition and +0.048 ns at the top at the fast corner. The flow keeps
  0.10 ns on its own extraction; 0.15 ns put delay cells on the SRAM inputs
  that broke slews and setup.
- The top's grid shapes reach 0.63 um beyond the outline at the south and
  north edges, which the chip's placement must allow for as a halo.

## Building and testing

The test command is `make ci`; `.ci/run` installs what the tests import and
calls it. It runs the unit testbenches, the reference model's tests, the CDC
testbench, `signoff run signoff/marinduque_llr.toml --only lock,design,bench,mutants`,
synthesis and equivalence of both levels, the layout of both levels to GDS
(`make layout`, the partition's views between them), the route check of both
routed levels against `signoff/pending`, the equivalence of both final
netlists with the RTL, `signoff run --early` on each routed layout, the
floorplan and scan check, and the scan shift and reset simulations of the
final netlists. In a clean clone of commit 2ff6db6 with an empty `HOME`,
`.ci/run` passed in 27 minutes 13 seconds and rebuilt the release run's
databases (`final.odb` MD5 `4b405885` and `1687d04f`).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of each level, one at a time, and then the project's own
checks (route, equivalence, floorplan, gate-level and `make own-checks`);
every step runs, and it fails at the end if any failed. `make views` then
builds the hand-off views from the same databases and reads each back, and
`make block-picture` draws the block from its GDS. `make model` runs the
Murphi models (outside CI, about 25 minutes, needs Debian's `rumur`).

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools, OpenROAD, Yosys
and Verilator (which `signoff` uses), OpenSTA, KLayout and its Python module
(`PYTHON_EXE`), and ImageMagick, and the IHP SG13G2 PDK in `$PDK_ROOT`.
`tools/README.rst` gives the tools, their versions and which one runs each
step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `design.json`, `designs/` | top-level testbench and its runs, the partition's design file |
| `tests/` | unit, CDC, gate-level and reference-model tests |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout and view scripts, one per stage, and each level's settings |
| `scripts/` | floorplan, route, view and picture scripts, and the project's own timing, area and IR checks |
| `tools/` | make includes and scripts that hold the tools' command lines |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, integration notes, verification plan, review table |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
