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

![The whole block from its merged GDS (release 1.1, the same layout in release 1.2; revision 02 adds cells inside the partitions, `runs/eco_llr_port.png`), Metal2 red and Metal3 blue: the band of top logic along the north edge, the hub column with its six SRAMs between ports 1 and 2, and in each partition the column of four replay SRAMs at the west edge with the logic around it](runs/marinduque_llr_block.png)

**Release 1.3, signed off.** Release 1.3 is commit b864ecf. It hands the
chip revision 02 of the block, which holds every replay stamp at an age of
253 ticks once it reaches 254, so that a class's budget may be written at
any time (revision 01 saw wrapped ages after a raise from 0 and could resend
a cell past its budget), and whose ID reads 0x4C52_02nn. Revision 02 was made
as a functional ECO on the routed databases of release 1.2, which stay as
they were and rebuildable: `rtl/`, `tb/`, `tests/`, the constraints and the
flow's scripts are those of release 1.2, the change stands as patches in
`eco/`, and `make eco-layout` applies it to a copy and to the frozen layouts
(`runs/eco_revision02.rst`). All four sign-off configurations give SIGNOFF
PASS in one run: `llr_port` (29 checks) and `marinduque_llr` (31) for release
1.2's databases, and `llr_port_eco` (31) and `marinduque_llr_eco` (32) for the
ECO'd design, with `lock` and `record` passing at every one, and `signoff run
--release` passes on both ECO configurations. The project's own checks pass
on both designs. `signoff/pending` is empty.

The release run was one uninterrupted `make signoff` in a clean clone of
commit b864ecf with the locked limits beside it (77 min: release 1.2's
levels, the ECO levels, four sign-offs and the project's checks on both
designs), then `signoff run --release` on each ECO configuration and `make
views` beside them, all in that clone with nothing committed in between. It
rebuilt release 1.2's databases with their MD5s (partition `final.odb`
`f27a6655`, top `d0797dd2`) and the ECO's (`c4a587a9`, `678314fd`), the same
as the working build whose `--record` runs the release commit holds.

The RTL of release 1.2 is frozen at commit 78f76a9 (`runs/rtl_freeze.rst`).
The hand-off views of the ECO'd design are built by `make views`, and those
of release 1.2 by `make views-frozen` (`doc/integration.rst`, section Views).

## Targets and results

Figures are those of the ECO'd design, which the chip receives, from the
release run of 1.3, recorded in `runs/` (the run table `runs/runs.csv`, the
sign-off excerpts `runs/signoff_excerpts.rst`, the ECO and its
before-and-after table `runs/eco_revision02.rst`, the views' constraints and
shift models `runs/views_constraints.rst`, the slew closure and the
extraction comparison `runs/slew_extraction.rst`, the outline's history
`runs/floorplan_62.rst`). Release 1.2's own figures, which that run met again
on its rebuilt databases, are in the history of this file and the run record.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, `signoff run signoff/LEVEL.toml` | SIGNOFF PASS at every level | PASS for both ECO levels and both release 1.2 levels; `--release` PASS for both ECO levels | release |
| core clock, worst setup slack, every mode and corner | 6.666 ns met | partition +0.167 ns (the held stamps' compare, slow), top +0.215 ns (slow corner, functional); TNS 0 | release |
| worst hold slack, every mode and corner | met | partition +0.144 ns, top +0.091 ns (fast corner) | release |
| slew, capacitance and fanout limits | met | met at both levels in both modes and at every corner; the top's least slew slack is 0.07 ns, at an SRAM address pin (0.53 ns against 0.595 ns) | release |
| flat timing of both levels, every mode and corner | met | setup +0.166 ns (functional, slow), hold +0.043 ns (shift, fast); every axil_clk to core_clk path passes (setup +1.545 ns, hold +0.171 ns at worst) | `make eco-own-checks`, release |
| router DRC, antenna, kit DRC, LVS | 0, 0, pass, pass | 0, 0, pass, pass at both levels | release |
| every shape within the outline | required | pass at both levels, GDS and LEF (views read-back) | `make views` |
| global route overflow | none | the ECO routes its nets incrementally on release 1.2's layouts (partition 0; top 65 gcell tracks in the band, release 1.2); detailed routing ends with no violation (open) | release |
| static IR drop per rail, both levels added | at most 3 % (1.5 % a level) | summed 0.849 % (VDD) and 0.880 % (VSS) | sign-off, `make eco-own-checks` |
| core_clk insertion, skew | 5.1 ns; 0.6 ns a partition, 0.8 ns block-wide | 3.366 ns; 0.206 ns; 0.480 ns at the slow corner | `make eco-own-checks` |
| rx_clk insertion from the partition pin | at most 0.9 ns | 0.868 ns at most | same |
| lane windows, all four lanes, both corners | receive -1.4/+1.0 ns, transmit -1.8/+1.4 ns, spreads 0.3 and 0.5 ns | receive slack +0.696 ns, spread 0.137 ns; transmit slack +0.315 ns, spread 0.234 ns at worst | same |
| utilization, channels | 62 %; at most 40 um | partition 65.7 % (63.6 % before the ECO), top 62.6 % (over the core less the partitions); 4.8 um | same |
| outline, die area goal | about 2.2:1; 6.590 mm2 at 62 % | 3,838.56 x 1,704.78 um, 2.25:1; 6.544 mm2 (unchanged by the ECO) | sign-off goals |
| cells, four partitions and the top | about 131,000 | 139,432 synthesized (4 x 29,866 + 19,968) | sign-off size figures |
| ECO: start cells moved, cells added, nets rerouted | goals of the ECO configurations (0; 2,600 and 12; 5,000 and 60) | 0 and 0; 2,512 and 7 (449 removed in the partition); 4,824 and 24 | `frozen` check, release |
| ECO'd netlists against the patched RTL | proved | EQUIVALENT at both levels | `make equivalence-eco`, release |
| lane rate, `FIGURE lane_cycles_per_cell` | exactly 10 | 10 | top sign-off, bench |
| retransmit latency | at most 20 core cycles | 14 over the bench runs (15 at most) | top sign-off goals |
| testbench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90 % | every item; top 27 of 30 and 18 of 20 (partition 26 and 15); lines 99.6 %, branches 99.2 % | ECO sign-off |
| budget written at any time | no cell resent past the budget in force; a held cell released; younger cells exact | `test=budget_writes` passes (fails on revision 01: a resend at an age of 4,406 cycles against 640) | ECO sign-off, bench |
| power, test=workload, typical corner | reported | 229.5 mW (each partition 40.0 mW) | top sign-off |
| scan chains, shift simulation of the final netlists | every chain | 10 chains shift clean at the top, 2 in the partition | `make eco-gate` |
| four-state reset check | no unknown control output | pass at both levels | `make eco-gate` |
| hand-off views read back | every view | 79 of 79 read-back checks pass on the ECO'd design: GDS, LEF (every shape within the outline at both levels), netlists, SPEF, pin table; stand-alone constraints per mode and corner equal to the project's (0.0000 ns at every port, tolerance 0.005 ns); functional models within 0.0074 ns and shift models within 0.0095 ns of the routed timing (tolerance 0.010 ns); a bad input fails each kind of check | `make views`, release |

## What is closed and what is open

Closed in release 1.3: revision 02 specified (port pipeline document, Held
stamps; interface document, BUDGET) and reviewed (findings 42 to 52 of the
review table), its RTL and testbench as patches in `eco/`, the reference
model and the pipeline model, the ECO of both levels on the frozen layouts
with its own sign-off and `[frozen]` table, and the views of the ECO'd
design.

Closed before: the specification (`doc/plan.rst`, `doc/interface.rst`, the port
pipeline and the review table with four reviews), the reference model and
two Murphi models, the RTL (frozen), the testbenches, constraints of both
levels in both modes, synthesis, equivalence of the synthesized, placed and
final netlists, the layout of both levels to GDS at 62 % utilization with
scan, clock trees, the clock, hold and slew ECOs and fill, the whole
sign-off of both levels, the project's own checks, and the hand-off views
with their read-back (`doc/integration.rst`). The layout flow extracts each
corner as sign-off does (`runs/slew_extraction.rst`).

Open:

- After a budget write that puts many live cells of a class past the new
  budget at once, they are released one for each visit of the expiry check,
  so at nine classes only the first 15 are declared within 160 cycles and the
  last of 32 within about 290; none of them is resent meanwhile. The
  specification states that bound (review finding 43); a faster release was
  not built.
- The mutant check of the ECO's partition leaves survivors that were not
  examined for this release; one lies on a line of the change (95: the
  resend queue's hold condition inverted, which should drop queued resends
  of classes with a budget and which no run catches), so a run that checks
  such resends is still owed. The others are 2, 10, 21, 26, 90, 99, 102 and
  105; `doc/verification.rst` lists them.
- The ECO's partition has +0.167 ns of setup at the slow corner, on the held
  stamps' own compare, against +0.477 ns before it.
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
  by 0.0095 ns (at `tx_data_0[35]` in the ECO'd design, `tx_data_3[1]` in
  release 1.2), inside the 0.010 ns tolerance by 0.0005 ns; the cause was
  not examined (`runs/views_constraints.rst`).
- The top's own sign-off reads the partition's functional view in shift
  mode too, so the shift paths that cross a partition's boundary are timed
  only by the flat timing (`make flat-timing`, part of `make signoff`).
- Thin margins: hold at the fast corner is +0.043 ns in flat timing in
  shift mode, and rx_clk insertion is 0.868 ns against 0.9 ns.
- Sign-off's mutant check of release 1.2 leaves survivors (top 0, 25, 27,
  108 and 109, partition 2, 10, 21, 26, 90, 98, 101 and 104);
  `doc/verification.rst` gives for each the test that catches it (10 and 101
  in the partition pins testbench, outside sign-off) or the reason that no
  input the interface allows can show it.

## Building and testing

The test command is `make ci`; `.ci/run` installs what the tests use (the
Python test runner, and `patch` and ImageMagick where missing) and calls it.
It runs the unit testbenches, the reference model's tests, the CDC
testbench, `signoff run signoff/marinduque_llr.toml --only lock,design,bench,mutants`,
synthesis and equivalence of both levels, the layout of both levels to GDS
(`make layout`, the partition's views between them), the route check of both
routed levels against `signoff/pending`, the equivalence of both final
netlists with the RTL, `signoff run --early` on each routed layout, the
floorplan and scan check, and the scan shift and reset simulations of the
final netlists. Then the same for the ECO: the patched reference-model tests,
`signoff run signoff/marinduque_llr_eco.toml --only lock,design,bench,mutants`
on the patched sources and testbench, the ECO of both levels to GDS (`make
eco-layout`), its route check, the equivalence of both ECO'd netlists with
the patched RTL and `--early` on each ECO'd layout. In a clean clone of
commit df082a7 (release 1.3's sources) with an empty `HOME`, `.ci/run` passed
in 20 minutes 45 seconds and rebuilt the release run's databases (`final.odb` MD5 `f27a6655`, `d0797dd2`, `c4a587a9`, `678314fd`).

`make signoff` rebuilds release 1.2's levels from a clean checkout to GDS,
then the ECO levels on them, runs the whole sign-off of each of the four
configurations, one at a time, and then the project's own checks on both
designs (route, equivalence, floorplan, gate-level and `make own-checks`, and
their `eco-` twins); every step runs, and it fails at the end if any failed.
`make views` then builds the hand-off views of the ECO'd design and reads
each back (`make views-frozen` those of release 1.2), `make eco-picture`
draws the ECO's cells over the partition, and `make block-picture` draws the
block from its GDS. `make model` runs the Murphi models (outside CI, about 30
minutes, needs Debian's `rumur`).

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools, OpenROAD, Yosys
and Verilator (which `signoff` uses), OpenSTA, KLayout and its Python module
(`PYTHON_EXE`), and ImageMagick, and the IHP SG13G2 PDK in `$PDK_ROOT`.
`tools/README.rst` gives the tools, their versions and which one runs each
step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.2, frozen) |
| `eco/` | revision 02 as patches of the RTL and the tests |
| `tb/`, `design.json`, `designs/` | top-level testbench and its runs, the partition's design file |
| `tests/` | unit, CDC, gate-level and reference-model tests |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout and view scripts, one per stage, and each level's settings |
| `scripts/` | floorplan, route, view and picture scripts, and the project's own timing, area and IR checks |
| `tools/` | make includes and scripts that hold the tools' command lines |
| `signoff/` | sign-off configurations (release 1.2 and the ECO), locked limits and open items |
| `doc/` | specification, integration notes, verification plan, review table |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
