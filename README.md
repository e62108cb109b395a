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

![The whole block from its merged GDS (release 1.1, the same layout in release 1.2), Metal2 red and Metal3 blue: the band of top logic along the north edge, the hub column with its six SRAMs between ports 1 and 2, and in each partition the column of four replay SRAMs at the west edge with the logic around it](runs/marinduque_llr_block.png)

**Release 1.2, signed off.** Release 1.2 is commit 58e35b9. Both levels
are routed to GDS at 62 % utilization, and both pass their whole sign-off:
`llr_port` SIGNOFF PASS (29 checks) and `marinduque_llr` SIGNOFF PASS (31
checks), with the `lock` and `record` checks passing at both levels, and
`signoff run --release` passes on both levels on the same databases. Every
shape of both levels lies within its outline. The project's own checks pass:
flat timing in both modes, lane windows, clock figures, areas, summed IR
drop, route check, equivalence of the final netlists, scan shift, the reset
check and the floorplan check. The hand-off views now include a timing
model of the block for scan shift at every corner, and every read-back of
`make views` passes (79 checks). `signoff/pending` is empty.

The release run was one uninterrupted `make signoff` in a clean clone of
commit 58e35b9, with the locked limits beside it, then `signoff run
--release` on each level and `make views`, all in that clone with nothing
committed in between (1 h 0 min in all: 34 min for `make signoff`, 7 and 10 min for the release bars, 9 min for the views). Release 1.2 changed the views
alone, and the run rebuilt release 1.1's databases (partition `final.odb`
MD5 `f27a6655`, top `d0797dd2`). Before it, `--record` runs of both levels
on a working copy of those databases wrote to `runs/signoff.csv` the same
figures that it already held, so the release commit holds them.

The RTL is frozen at commit 78f76a9 (`runs/rtl_freeze.rst`). The hand-off
views are built by `make views` (`doc/integration.rst`, section Views).

## Targets and results

Figures come from the release run of 1.2, recorded in `runs/` (the run
table is `runs/runs.csv`, the sign-off excerpts `runs/signoff_excerpts.rst`,
the views' constraints and shift models `runs/views_constraints.rst`,
the slew closure and the extraction comparison `runs/slew_extraction.rst`,
the outline's history `runs/floorplan_62.rst`).

| target | specification | measured | run |
|---|---|---|---|
| sign-off, `signoff run signoff/LEVEL.toml` | SIGNOFF PASS at every level | PASS at both levels; `--release` PASS at both | release |
| core clock, worst setup slack, every mode and corner | 6.666 ns met | partition +0.477 ns, top +0.221 ns (slow corner, functional); TNS 0 | release |
| worst hold slack, every mode and corner | met | partition +0.140 ns, top +0.091 ns (fast corner) | release |
| slew, capacitance and fanout limits | met | met at both levels in both modes and at every corner; the top's least slew slack is 0.07 ns, at an SRAM address pin (0.53 ns against 0.595 ns) | release |
| flat timing of both levels, every mode and corner | met | setup +0.228 ns (functional, slow), hold +0.045 ns (shift, fast); every axil_clk to core_clk path passes (setup +1.545 ns, hold +0.171 ns at worst) | `make flat-timing`, release |
| router DRC, antenna, kit DRC, LVS | 0, 0, pass, pass | 0, 0, pass, pass at both levels | release |
| every shape within the outline | required | pass at both levels, GDS and LEF (views read-back) | `make views` |
| global route overflow | none | partition 0; top 65 gcell tracks in the band's bottom over port 1 (was 374); detailed routing ends with no violation (open) | release |
| static IR drop per rail, both levels added | at most 3 % (1.5 % a level) | summed 0.846 % (VDD) and 0.882 % (VSS) | sign-off, `make ir-sum` |
| core_clk insertion, skew | 5.1 ns; 0.6 ns a partition, 0.8 ns block-wide | 3.366 ns; 0.214 ns; 0.491 ns at the slow corner (0.210 ns fast) | `make clock-figures` |
| rx_clk insertion from the partition pin | at most 0.9 ns | 0.865 ns at most | same |
| lane windows, all four lanes, both corners | receive -1.4/+1.0 ns, transmit -1.8/+1.4 ns, spreads 0.3 and 0.5 ns | receive slack +0.699 ns, spread 0.137 ns; transmit slack +0.319 ns, spread 0.232 ns at worst | `make lane-windows` |
| utilization, channels | 62 %; at most 40 um | partition 63.6 %, top 62.6 % (over the core less the partitions; 61.6 % over the die less them, with the margin that holds no rows); 4.8 um | `make area-figures` |
| outline, die area goal | about 2.2:1; 6.590 mm2 at 62 % | 3,838.56 x 1,704.78 um, 2.25:1; 6.544 mm2 | sign-off goals |
| cells, four partitions and the top | about 131,000 | 133,385 synthesized (4 x 28,363 + 19,933) | sign-off size figures |
| lane rate, `FIGURE lane_cycles_per_cell` | exactly 10 | 10 | top sign-off, bench |
| retransmit latency | at most 20 core cycles | 14 over the bench runs; 14.98 under delay injection | top sign-off goals; `make cdc` at c8a169a |
| testbench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90 % | every item; top 27 of 30 and 18 of 20 (partition 26 and 16); lines 99.6 %, branches 99.2 % | top sign-off |
| power, test=workload, typical corner | reported | 230.8 mW (each partition 40.4 mW) | top sign-off |
| scan chains, shift simulation of the final netlists | every chain | 10 chains shift clean at the top, 2 in the partition | `make scan-shift` |
| four-state reset check | no unknown control output | pass at both levels | `make reset-check` |
| hand-off views read back | every view | 79 of 79 read-back checks pass: GDS, LEF (every shape within the outline at both levels), netlists, SPEF, pin table; stand-alone constraints per mode and corner equal to the project's (0.0000 ns at every port, tolerance 0.005 ns); functional models within 0.0074 ns and shift models within 0.0095 ns of the routed timing (tolerance 0.010 ns); a bad input fails each kind of check | `make views`, release |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, the port
pipeline and the review table with four reviews), the reference model and
two Murphi models, the RTL (frozen), the testbenches, constraints of both
levels in both modes, synthesis, equivalence of the synthesized, placed and
final netlists, the layout of both levels to GDS at 62 % utilization with
scan, clock trees, the clock, hold and slew ECOs and fill, the whole
sign-off of both levels, the project's own checks, and the hand-off views
with their read-back (`doc/integration.rst`). The layout flow extracts each
corner as sign-off does (`runs/slew_extraction.rst`).

Open:

- Global routing of the top ends with 65 gcell tracks of overflow, all in
  the band's bottom over port 1, where 32 or 33 wires ask for 30 or 31
  tracks of a gcell edge; detailed routing closes it. At 62 % the band
  cannot grow, its horizontal layers are Metal3 and Metal5, and TopMetal2
  carries the supply straps that the chip feeds.
- The long buses were not given drivers and repeaters before routing: a
  global-route repair that kept a fifth of the slew limit in hand made the
  band worse (`runs/slew_extraction.rst`, run b12-2); the routed slew
  repair puts a strong driver at the source of each long wire that is over.
- The top's shift model at the slow corner differs from the routed timing
  by 0.0095 ns at `tx_data_3[1]`, inside the 0.010 ns tolerance by
  0.0005 ns; the cause was not examined (`runs/views_constraints.rst`).
- The top's own sign-off reads the partition's functional view in shift
  mode too, so the shift paths that cross a partition's boundary are timed
  only by the flat timing (`make flat-timing`, part of `make signoff`).
- Thin margins: hold at the fast corner is +0.045 ns in flat timing in
  shift mode, and rx_clk insertion is 0.865 ns against 0.9 ns.
- Sign-off's mutant check leaves survivors (top 0, 25, 27, 108 and 109,
  partition 2, 10, 21, 26, 90, 98, 101 and 104); `doc/verification.rst`
  gives for each the test that catches it (10 and 101 in the partition pins
  testbench, outside sign-off) or the reason that no input the interface
  allows can show it.

## Building and testing

The test command is `make ci`; `.ci/run` installs what the tests import and
calls it. It runs the unit testbenches, the reference model's tests, the CDC
testbench, `signoff run signoff/marinduque_llr.toml --only lock,design,bench,mutants`,
synthesis and equivalence of both levels, the layout of both levels to GDS
(`make layout`, the partition's views between them), the route check of both
routed levels against `signoff/pending`, the equivalence of both final
netlists with the RTL, `signoff run --early` on each routed layout, the
floorplan and scan check, and the scan shift and reset simulations of the
final netlists. In a clean clone of commit 58e35b9 with an empty `HOME`,
`.ci/run` passed in 12 minutes 52 seconds and rebuilt the release run's
databases (`final.odb` MD5 `f27a6655` and `d0797dd2`).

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
