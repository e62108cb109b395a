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

![The routed top (run droute-t1): the band of top logic along the north edge, the hub column with its six SRAMs between ports 1 and 2, and the four partitions on the lane row at the south edge](runs/marinduque_llr_routed.png)

**Status: not signed off.** Both levels are routed to GDS. The
partition `llr_port` passes its whole sign-off run (SIGNOFF PASS, 28 checks).
The top `marinduque_llr` passes 29 checks, with only its die-area goal open
(SIGNOFF OPEN): the die is 6.9996 mm2, against the 6.590 mm2 that 62 %
utilization at both levels would give. The project's own checks leave two
misses: flat hold at the fast corner in shift mode (-0.005 ns, one top input)
and the block-wide core_clk skew (0.847 ns against 0.8 ns at the slow
corner). Every open item stands in `signoff/pending` with its figure.

The RTL is frozen at commit 78f76a9 (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from the runs named, recorded in `runs/` (the run table is
`runs/runs.csv`, the sign-off excerpts `runs/signoff_excerpts.rst`). The
layouts are those of runs `droute-06` (partition) and `droute-t1` (top),
built with `make layout` at commit 4b36d3c. Sign-off figures are from the
whole runs of commit 4b36d3c (partition) and a539b97 (top).

| target | specification | measured | run |
|---|---|---|---|
| sign-off, `signoff run signoff/LEVEL.toml` | SIGNOFF PASS at every level | partition PASS (28 checks); top OPEN, 29 checks pass, goal `die_area_um2` open | droute-06, droute-t1 |
| core clock, worst setup slack, every mode and corner | 6.666 ns met | partition +0.117 ns (recovery; registers +0.383), top +0.126 ns (recovery +0.354, registers +0.131); TNS 0 | same |
| worst hold slack, every mode and corner | met | partition +0.005 ns, top +0.038 ns (fast corner); TNS 0 | same |
| flat timing of both levels, every mode and corner | met | setup +0.131 ns; hold +0.005 ns except shift mode at the fast corner, -0.005 ns at one top input | `make flat-timing` on droute-06 and droute-t1 |
| every axil_clk to core_clk path, both corners | met | setup +0.781 ns, hold +0.155 ns at worst | same |
| router DRC, antenna, kit DRC, LVS | 0, 0, pass, pass | 0, 0, pass, pass at both levels | same |
| global route overflow | none | partition 951 and top 6,769 gcell tracks in the layer adjustments' terms, which detailed routing closes with no violation | droute-06, droute-t1 |
| static IR drop per rail, both levels added | at most 3 % (1.5 % a level) | partition 0.147 % and 0.134 %, top 1.033 % and 0.941 %; summed 1.180 % (VDD) and 1.075 % (VSS) | sign-off runs, `make ir-sum` |
| core_clk insertion, skew | 5.1 ns; 0.6 ns a partition, 0.8 ns block-wide | 3.308 ns; 0.193 ns; 0.847 ns at the slow corner (open) | `make clock-figures` |
| rx_clk insertion from the partition pin | at most 0.9 ns | 0.818 ns | same |
| lane windows, all four lanes, both corners | receive -1.4/+1.0 ns, transmit -1.8/+1.4 ns, spreads 0.3 and 0.5 ns | receive slack +0.542 ns, spread 0.147 ns; transmit slack +0.227 ns, spread 0.253 ns at worst | `make lane-windows` |
| utilization, channels | 62 %; at most 40 um | partition 59.2 %, top 56.0 % (over the die less the partitions); 39.84 um | `make area-figures` |
| outline | within 7 mm2, about 2.2:1 | 3,914.88 x 1,787.94 um, 6.9996 mm2, 2.19:1 | droute-t1 |
| die area at 62 % utilization (goal) | 6.590 mm2 | 6.9996 mm2 (open) | sign-off goals |
| cells, four partitions and the top | about 131,000 | 133,385 synthesized (4 x 28,363 + 19,933) | sign-off size figures |
| flop budgets (plan) | 3,800 and 4,500 | 4,123 and 4,592 (open) | synthesis |
| lane rate, `FIGURE lane_cycles_per_cell` | exactly 10 | 10 | top sign-off, bench |
| retransmit latency | at most 20 core cycles | 15 at most over the bench runs; 14.98 under delay injection | top sign-off goals; `make cdc` at c8a169a |
| testbench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90 % | 20 of 20 items; 27 of 30 and 17 of 20 (partition 26 and 16); lines 99.6 %, branches 99.2 % | top sign-off |
| power, test=workload, typical corner | reported | 229.1 mW (each partition 40.43 mW) | top sign-off |
| scan chains, shift simulation of the final netlists | every chain | 10 chains shift clean at the top, 2 in the partition | `make scan-shift` |
| four-state reset check | no unknown control output | pass at both levels | `make reset-check` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/integration.rst`, the port pipeline and the review table with three
reviews), the Python reference model and two Murphi models, the RTL (frozen),
the top-level testbench, the CDC and unit testbenches, constraints of both
levels in both modes, synthesis, equivalence of the synthesized, placed and
final netlists, the layout of both levels to GDS with scan, clock trees, hold
and slew ECOs and fill, the partition's views from its routed layout, the
whole sign-off of the partition, and all of the top's sign-off checks but its
goal.

Open, each with its figure in `signoff/pending`:

- The top's die area (6.9996 mm2) exceeds the 6.590 mm2 that 62 %
  utilization at both levels gives, since both levels stay below 62 %
  (partition 59.2 %, top 56.0 %). The goal belongs in the locked limits,
  which this project does not edit; it stands in `signoff/marinduque_llr.toml`.
- Flat hold in shift mode at the fast corner misses by 0.005 ns at one top
  input, because flat timing counts the input budgets from the mean clock
  arrival over every register of the block, 0.10 ns before the top's own.
- Block-wide core_clk skew is 0.847 ns at the slow corner, against 0.8 ns.
- Both levels exceed their planned flop budgets.

The slew ECO's repeaters in the band and the widened TopMetal2 straps are
described in `runs/marinduque_llr_route.rst`; the band over port 1 stays
the tightest routing region of the top.

## Building and testing

The test command is `make ci`; `.ci/run` installs what the tests import and
calls it. It runs the unit testbenches, the reference model's tests, the CDC
testbench, `signoff run signoff/marinduque_llr.toml --only lock,design,bench,mutants`,
synthesis and equivalence of both levels, the layout of both levels to GDS
(`make layout`, the partition's views between them), the route check of both
routed levels against `signoff/pending`, the equivalence of both final
netlists with the RTL, `signoff run --early` on each routed layout, the
floorplan and scan check, and the scan shift and reset simulations of the
final netlists. In a clean clone of commit 908f718 with an empty `HOME`,
`.ci/run` passed in 13 minutes 17 seconds, and its layouts were the same
databases as those of runs `droute-06` and `droute-t1` (`final.odb` MD5
`d072da28` and `d2b85a13`).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of each level, one at a time, and then the project's own
checks (route, equivalence, floorplan, gate-level and `make own-checks`);
every step runs, and it fails at the end if any failed. `make model` runs the
Murphi models (outside CI, about 25 minutes, needs Debian's `rumur`).

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools, OpenROAD, Yosys
and Verilator (which `signoff` uses), KLayout and ImageMagick, and the IHP
SG13G2 PDK in `$PDK_ROOT`. `tools/README.rst` gives the tools, their
versions and which one runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `design.json`, `designs/` | top-level testbench and its runs, the partition's design file |
| `tests/` | unit, CDC, gate-level and reference-model tests |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one per stage, and each level's settings |
| `scripts/` | floorplan, route and the project's own timing, area and IR checks |
| `tools/` | make includes and scripts that hold the tools' command lines |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, integration notes, verification plan, review table |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
