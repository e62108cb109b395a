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

![The top level after placement (run place-09): four partitions on the south edge, the SRAM column of the hub in the middle, the band of top logic along the north edge](runs/marinduque_llr_placed.png)

**Status: not signed off.** The RTL, the testbenches, the protocol models and
the flow through placement of both levels are in place. The partition has
been routed to a GDS that passes the kit's DRC decks and sign-off's
placement, grid, macro, antenna, routing and electrical checks, with one
timing miss. The top is placed but not yet routed, and no whole sign-off run
has been made at either level.

## Targets and results

Figures come from the runs named, recorded in `runs/` (the run table is
`runs/runs.csv`). Layout figures are at the slow corner with ideal clocks
before the clock tree, so they are estimates of what routing will give.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, placed, worst setup slack (aim at placement: no lower than -0.33 ns) | 6.666 ns | partition +0.368 ns, top +0.488 ns, TNS 0 | place-09, flow e2ec971, RTL 05c5081 |
| partition routed, sign-off slack at the slow corner | 6.666 ns | register paths met, hold +0.005 ns; the lane reset bound misses by 0.832 ns (see open items) | droute-05, flow a5c53d4 and later, RTL e2ec971 |
| partition routed: router DRC, antenna, kit DRC | 0 | 0, 0, pass (main and extra rules) | droute-05 |
| cells, four partitions and the top | about 131,000 | 133,483 (4 x 28,379 + 19,967), `NUM_CLASSES` = 9 | synthesis at e2ec971 and 05c5081 |
| outline | within 7 mm2, about 2.2:1 | 3,918.72 x 1,784.16 um, 6.992 mm2, 2.20:1 | place-09 |
| utilization | 62 % | partition 60.1 % routed, top 57.9 % placed (over the die less the partitions) | droute-05, place-09 |
| flop budgets (plan) | 3,800 and 4,500 | 4,123 and 4,592 | synthesis as above |
| lane rate, `FIGURE lane_cycles_per_cell` | exactly 10 | 10 | `signoff run ... --only lock,design,bench,mutants` at 4c3cc5a |
| retransmit latency, `FIGURE retransmit_cycles` | at most 20 core cycles | 14 in that run (15 at most in the simulator's runs); 14.98 at most under delay injection | same run; `make cdc` at c8a169a |
| CDC, no cell lost or duplicated (+300 ppm, -300 ppm, 133 MHz, injection off, lane resets) | pass | 5 of 5 runs pass | `make cdc` at c8a169a |
| testbench and mutants | every run passes; 26 of 30 and 14 of 20 mutants | 10 of 10 runs; 27 of 30 and 17 of 20 | `signoff run ... --only lock,design,bench,mutants` at 4c3cc5a |
| coverage | 90 % of lines and branches | 99.6 % and 99.2 % | `signoff run ... --only coverage` at a5c53d4 |
| equivalence, synthesized and placed netlists against the RTL | proved | equivalent at both levels | `make ci` in a clean clone at c5cb3f7 |
| crossings and structure on the placed layouts | pass | pass at both levels | placed DEFs of place-09 |
| top-level routability | no overflow | trial global route 59,339 gcell tracks of overflow | place-09 |
| lane windows and skew, insertion, block-wide core_clk skew, IR drop, LVS | see the plan | not measured | the top is not routed |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, the port
pipeline and the review table), the Python reference model and two Murphi
models, the full RTL at nine classes, the top-level testbench with ten runs,
the CDC testbench, unit testbenches, constraints of both levels in both
modes, synthesis, equivalence, the floorplan, power grid, scan swap and
stitching, placement of both levels, the partition's abstract, and CI.

Open, each with its figure in `signoff/pending`:

- The top's clock tree, routing and GDS, the partition's views from its
  routed layout, and a whole sign-off run at both levels (LVS, power, IR
  drop and gate simulation have not run at either level).
- The top's trial global route overflows (59,339 gcell tracks, mostly Metal3
  in the band, run place-09), and its placed slack spreads from -0.70 to
  +0.52 ns over five placement draws; register copies per half of the die
  for the cell bus and the register write data are the next step.
- In the routed partition the lane reset synchronizer misses its bound by
  0.832 ns (droute-05): the 4.5 ns budget of `core_rst_n` counts from the mean
  clock arrival and the 6.0 ns crossing bound includes it, so no layout can
  meet both. The path itself takes 5.13 ns from the top's release flop. The
  fix planned is to clear the lane side from a core_clk register inside the
  partition.
- Utilization is below 62 % at both levels, and both levels exceed their flop
  budgets.
- The project's own scripts for scan shift simulation, the four-state reset
  check, flat timing and the lane windows are not written yet; `make signoff`
  does not exist yet.

## Building and testing

The test command is `make ci`; `.ci/run` installs what the tests import and
calls it. It runs the unit testbenches, the reference model's tests, the CDC
testbench, `signoff run signoff/marinduque_llr.toml --only lock,design,bench,mutants`,
synthesis and equivalence of both levels, placement of both levels with the
partition's abstract, `signoff run --early` on each placed layout, and the
floorplan check. It took 8.5 minutes in a clean clone at commit 4a2dd6a.

`make model` runs the Murphi models (outside CI, about 25 minutes, needs
Debian's `rumur`). `make pnr-droute-llr_port` takes the partition through
its clock tree and routing to `build/llr_port/final.gds` (outside CI).

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools, OpenROAD, Yosys and
Verilator (which `signoff` uses), KLayout and the IHP SG13G2 PDK in
`$PDK_ROOT`. `tools/README.rst` gives the tools, their versions and which one
runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `design.json` | top-level testbench and its runs |
| `tests/` | unit, CDC and reference-model tests |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | layout scripts, one per stage, and the floorplan check |
| `tools/` | make includes and scripts that hold the tools' command lines |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, integration notes, verification plan, review table |
| `runs/` | run table, run records and layout pictures |
