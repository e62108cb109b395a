# Marinduque-LLR

Marinduque-LLR is the four-port link-layer retransmission engine of an
HDBaseT extender, built in IHP SG13G2. It takes 32-byte cells from the
stream hub, sends each on one of four PHY transmit lanes as a numbered
ten-word cell with a CRC-32, holds every sent cell until the far end
acknowledges it, and resends a cell that the far end reports lost or that
stays unacknowledged past a timeout, within each class's latency budget. The
receive lanes bring back acknowledgments and upstream cells for the hub. The
block has two levels: the port partition `llr_port`, hardened once and placed
four times, and the top `marinduque_llr` with the ingress and upstream
buffers, counters and AXI4-Lite registers (22 SRAMs in all). It comes as two
designs of one RTL, revision 02 (ID 0x4C52_02nn): one at a 150 MHz core clock
and a 165 MHz grade for a PHY whose word rate is 10 % higher.

![The 165 MHz grade's block from its merged GDS, Metal2 red and Metal3 blue: the band of top logic along the north edge, the hub column with its six SRAMs between ports 1 and 2, and in each partition the column of four replay SRAMs at the west edge with the logic around it](runs/marinduque_llr_165_block.png)

**Release 1.4.** Release 1.4 is commit 08891d4. The chip receives:

| core clock | design | sign-off configurations | built by | views |
|---|---|---|---|---|
| 150 MHz | release 1.3: revision 02 as a functional ECO on release 1.2's routed layouts | `llr_port_eco`, `marinduque_llr_eco` | `make layout eco-layout` | `make views`, `build/eco/views/` |
| 165 MHz | the 165 MHz grade: revision 02 synthesized and laid out at 165 MHz at both levels, with its own floorplan | `llr_port_165`, `marinduque_llr_165` | `make grade-layout` | `make views`, `build/g165/views/` |

Release 1.3 is unchanged and rebuilds with its databases' MD5s. The grade has
the same function, registers, ports, pin order and pin windows; only the
clock periods change, with the budgets that follow from them (the grade's
specification, `doc/grade_165.rst`). Its read registers are clocked 0.16 to
0.23 ns behind their SRAMs, its forwarded transmit clocks leave their lane
cells 0.17 to 0.38 ns after the lane data, both by design in the layout
scripts, and its partitions are sized at 65 % so that the top holds 62 %. The
grade's runs before its release layout are in `runs/grade_165_trial.rst`.

The release run is one `make signoff` in a clean clone of commit 08891d4
beside the locked limits: release 1.2's levels, the ECO levels on them and the
grade's levels, each rebuilt from the checkout, then the whole sign-off of
the six configurations one at a time and the project's own checks on the
three designs. Beside it, on the same build once its layouts stood, ran
`signoff run --release` on both grade configurations and `make views`. It
rebuilt every database with the working build's MD5s (`final.odb`: release
1.2 `f27a6655`, `d0797dd2`; release 1.3's ECO `c4a587a9`, `678314fd`; the
grade `71ae2021`, `0bdfa269`).

| configuration | `make signoff` | `--release` |
|---|---|---|
| `llr_port` | SIGNOFF PASS, 29 passed | |
| `marinduque_llr` | SIGNOFF PASS, 31 passed | |
| `llr_port_eco` | SIGNOFF PASS, 31 passed | |
| `marinduque_llr_eco` | SIGNOFF PASS, 32 passed | |
| `llr_port_165` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed |
| `marinduque_llr_165` | SIGNOFF FAIL: 30 passed, `record` failed on `power_mw` alone (250.91 mW against a recorded 75.1) | the same |

Every project check of the three designs passed in `make signoff` (route,
equivalence, floorplan and scan, gate-level, flat timing, lane windows, clock
figures, areas, summed IR drop); it failed at its end on that one record
item alone. The grade's
top is not signed off by the release run. Its recorded power
had come from a `--record` run limited to some checks, which counted no
partition; every check of the design passed, and the record now holds the
release run's 250.907 mW (commit af2f452), which a new whole run has not yet
confirmed. `lock` passed at every configuration. The grade's views stopped at
the pin table in the release run (its script did not follow the grade
settings' `source` line); with the script of commit 4a23b1c they were built
on the release build beside the run, and 69 of 70 read-back checks pass (see
Open).

## Targets and results

Figures are those of the release run of 1.4 (`runs/signoff_excerpts.rst`,
the run table `runs/runs.csv`), for the 165 MHz grade beside release 1.3's
ECO'd design, whose databases the same run rebuilt with release 1.3's MD5s,
so that its figures, recorded at its own release, hold unchanged. The grade's
own checks (flat timing, lane windows, clock figures, areas) are those of
`make grade-own-checks` in the release run, the same as on the working
build, whose databases have the release run's MD5s.

| target | specification | 165 MHz grade | release 1.3 at 150 MHz | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | partition SIGNOFF PASS (`--release`); top: every check passed but `record` (see above) | PASS at both levels | release |
| core clock, worst setup slack, every mode and corner | met | partition +0.120 ns, top +0.069 ns (functional, slow corner; SRAM reads); TNS 0 | partition +0.167 ns, top +0.215 ns | release |
| worst hold slack, every mode and corner | met | partition +0.097 ns, top +0.121 ns (fast corner) | +0.144 ns, +0.091 ns | release |
| slew, capacitance, fanout | met | met at both levels, every mode and corner | met | release |
| flat timing of both levels, every mode and corner | met | setup +0.069 ns (functional, slow), hold +0.097 ns (functional, fast) and +0.043 ns (shift, fast); axil_clk to core_clk setup +0.460 ns, hold +0.230 ns at worst | setup +0.166 ns, hold +0.043 ns | `make grade-own-checks` |
| router DRC, antenna, kit DRC, LVS | 0, 0, pass, pass | 0, 0, pass, pass at both levels | the same | release |
| global route overflow | none | partition 0, top 4 gcell tracks; detailed routing ends with no violation | partition 0, top 65 | layout logs |
| SRAM clocks ahead of their read registers | at most 0.25 ns at the slow corner | partition 0.16 to 0.20 ns, top 0.17 to 0.23 ns (`reports/cts_sram_clocks.rpt`) | not used | layout |
| transmit window with the forwarded clock's designed delay | -1.8/+1.4 ns at the pins | slack +0.579 ns (slow) and +0.702 ns (fast) before the clock; held 3.078 ns after it at worst, 2.472 ns with the falling edge at 55 % | slack +0.315 ns | `make grade-own-checks` |
| receive window, spreads | -1.4/+1.0 ns; 0.3 ns and 0.5 ns | receive slack +0.565 ns, spread 0.076 ns; transmit spread 0.185 ns | +0.696 ns, 0.137 ns; 0.234 ns | same |
| core_clk insertion, skew with the SRAM pins | 5.1 ns; 0.6 ns a partition, 0.8 ns block-wide | 3.707 ns; 0.356 ns; 0.675 ns (slow corner); 1.614 ns, 0.160 ns, 0.245 ns (fast) | 3.366 ns; 0.206 ns; 0.480 ns | same |
| rx_clk insertion from the partition pin | at most 0.9 ns | 0.865 ns | 0.868 ns | same |
| static IR drop per rail, both levels added | at most 3 % (1.5 % a level) | summed 1.034 % (VDD) and 1.021 % (VSS); top 0.942 %, partition 0.117 % | summed 0.849 % / 0.880 % | sign-off, `make grade-own-checks` |
| utilization, channels | 62 %; at most 40 um | partition 65.0 %, top 63.1 % (62.0 % of its die share with the margin); 4.8 um | 65.7 %, 62.6 %; 4.8 um | same |
| outline | about 2.2:1, within 7 mm2 | 3,838.56 x 1,701.00 um, 2.26:1; 6.529 mm2 (grade goal 6.53 mm2) | 3,838.56 x 1,704.78 um; 6.544 mm2 | sign-off goals |
| cells, four partitions and the top | about 131,000 | 139,543 synthesized (4 x 29,894 + 19,967); 177,806 placed (sign-off's placed cells) | 139,432 synthesized | sign-off size figures |
| power, test=workload, typical corner | reported | 250.9 mW at 6.060 ns (each partition 43.95 mW) | 229.5 mW at 6.666 ns (each partition 40.0 mW) | sign-off |
| retransmit latency | at most 20 core cycles | 15 over the bench runs; 15.47 cycles in the CDC runs at the grade's rates | 15 | sign-off goals, `make cdc-165` |
| lane rate | exactly 10 cycles a cell | 10 | 10 | sign-off bench |
| testbench, mutants, coverage | every run; 26 of 30 and 14 of 20; 90 % | every run; top 27 of 30 and 18 of 20, partition 26 of 30 and 16 of 20; lines 99.6 %, branches 99.2 % | top 27 and 18, partition 26 and 15 | release |
| final netlists against the RTL | proved | EQUIVALENT at both levels | EQUIVALENT | `make equivalence-grade` |
| scan shift through every chain, four-state reset check | every chain; no unknown control output | 10 chains shift clean at the top (21,088 flops), 2 in the partition (4,124); reset check passes at both levels | pass | `make grade-gate` |
| CDC at the grade's rates | no cell lost or duplicated | 165 MHz +/-300 ppm and 167.98 MHz with injection, each reset alone in traffic with an access in the first cycle after it: 6 runs pass | 150 MHz runs pass | `make cdc-165` |
| hand-off views read back | every view | 69 of 70 read-back checks pass; the top's shift model at the slow corner differs by 0.0105 ns at `scan_out[8]` (tolerance 0.010 ns), and the bad-input checks did not run after it | 79 of 79 | `make views` |

## What is closed and what is open

Closed in release 1.4: the 165 MHz grade specified (`doc/grade_165.rst`,
integration notes, section The 165 MHz grade) and reviewed (findings 53 to 69
and G1 to G4 of the review table), its constraints, settings and layout of
both levels to GDS with its own floorplan, SRAM read and transmit-window
designs and a scripted SRAM read ECO on the routed layouts, its sign-off
configurations, the CDC testbench at its rates, its views; and the owed test
of revision 02: queued resends of budgeted classes across budget writes,
which catches the partition's mutant 95, with the ECO draw's other survivors
answered in `doc/verification.rst`.

Closed before: revision 02 and its ECO (release 1.3), the specification, the
reference model and two Murphi models, the RTL (frozen), the testbenches,
both levels at 150 MHz to GDS with the whole sign-off, the project's own
checks and the hand-off views (`doc/integration.rst`).

Open:

- The grade's top was not signed off in one whole run: its `record` check
  failed in the release run on the power figure that a partial `--record`
  run had taken (above). A whole sign-off run of `marinduque_llr_165` on the
  new record is owed.
- The grade's views: the top's shift model at the slow corner is 0.0105 ns
  from the routed timing at `scan_out[8]`, over the 0.010 ns tolerance (release
  1.3's was 0.0095 ns); the cause was not examined, and the views' bad-input
  checks did not run after that failure. The views were built beside the
  release run with a pin table script fixed after it.
- The partition of the grade is at 65.0 % utilization, not drawn at 62 %: at
  62 % of both levels the top's share holds its cells at 60.9 % (review
  finding 54); the top is at 63.1 %.
- Thin margins of the grade: top setup +0.069 ns (SRAM reads, the SRAM
  clocks 0.17 to 0.23 ns ahead of a 0.25 ns bound), flat hold in shift mode at
  the fast corner +0.043 ns, rx_clk insertion 0.865 ns against 0.9 ns, block
  skew 0.675 ns against 0.8 ns.
- The grade's design files are revision 02's, whose flow constraints name the
  150 MHz files; sign-off notes it and times the grade's own constraints.
- After a budget write that puts many live cells of a class past the new
  budget at once, they are released one for each visit of the expiry check
  (review finding 43, bounded in the specification).
- Partition mutant 26 of the ECO's draw: the remaining effect, a prefetch of a
  released cell's first row, was not proved harmless (`doc/verification.rst`).
- CI time: `.ci/run` passed in a clean clone of commit e85d210 with an
  empty `HOME` in 52 minutes 52 seconds, run at the lowest priority beside
  the release run's sign-off, so its time alone, against the 30-minute aim,
  was not measured. It rebuilt the grade's databases with the release MD5s.
- `duplicates`: the grade's tree stage repeats the frozen tree stage's
  reports, and the grade's two SRAM scripts share the search for the read
  registers; the frozen scripts may not change, so this was left.

## Building and testing

The test command is `make ci`; `.ci/run` installs what the tests use (the
Python test runner, and `patch` and ImageMagick where missing) and calls it.
After the patched copy of the sources (`make eco-sources`) it runs two chains
side by side. The 150 MHz chain runs the unit testbenches, the reference
model's tests, the CDC testbench, `signoff run signoff/marinduque_llr.toml
--only lock,design,bench,mutants`, synthesis and equivalence of both levels,
the layout of both levels to GDS, the route check against `signoff/pending`,
the equivalence of both final netlists, `signoff run --early` on each routed
layout, the floorplan and scan check and the gate-level runs, then the same
for the ECO. The grade's chain runs the CDC testbench at 165 MHz (`make
cdc-165`), `signoff run signoff/marinduque_llr_165.toml --only
lock,design,bench,mutants`, the grade's synthesis and layout of both levels
to GDS (`make grade-layout`, routed stages on other cores), its route check,
the equivalence of its final netlists, `--early` on each routed level and its
floorplan and scan check.

`make signoff` rebuilds release 1.2's levels, the ECO levels and the grade's
levels from a clean checkout to GDS, runs the whole sign-off of each of the
six configurations one at a time, and then the project's own checks on the
three designs (route, equivalence, floorplan, gate-level and own checks, with
their `eco-` and `grade-` twins); every step runs, and it fails at the end if
any failed. `make views` builds the hand-off views of the ECO'd design and of
the grade and reads each back (`make views-frozen` those of release 1.2).
`make block-picture` and `make grade-block-picture` draw the blocks from
their GDS. `make model` runs the Murphi models (outside CI, about 30 minutes,
needs Debian's `rumur`).

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools, OpenROAD, Yosys
and Verilator (which `signoff` uses), OpenSTA, KLayout and its Python module
(`PYTHON_EXE`), and ImageMagick, and the IHP SG13G2 PDK in `$PDK_ROOT`.
`tools/README.rst` gives the tools, their versions and which one runs each
step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.2, frozen; revision 02 is its patch in `eco/`) |
| `eco/` | revision 02 as patches of the RTL and the tests |
| `tb/`, `design.json`, `designs/` | top-level testbench and its runs, the partition's design file |
| `tests/` | unit, CDC, gate-level and reference-model tests |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode, the grade's as `LEVEL_165.MODE.sdc` |
| `flow/` | layout and view scripts, one per stage, each level's settings, and the grade's scripts (`*_165.tcl`, `sram_read_eco.tcl`) |
| `scripts/` | floorplan, route, view and picture scripts, and the project's own timing, area and IR checks |
| `tools/` | make includes and scripts that hold the tools' command lines |
| `signoff/` | sign-off configurations (release 1.2, the ECO and the grade), locked limits and open items |
| `doc/` | specification, integration notes, verification plan, review table |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
