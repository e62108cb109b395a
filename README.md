# Marinduque-LLR

Marinduque-LLR is the four-port link-layer retransmission engine of an
HDBaseT extender, built in IHP SG13G2. It sends 32-byte cells from the stream
hub on four PHY lanes as numbered ten-word cells with a CRC-32, holds each
cell until the far end acknowledges it, and resends a lost or timed-out cell
within its class's latency budget. The port partition `llr_port` is hardened
once and placed four times in the top `marinduque_llr` (22 SRAMs in all).

![The 165 MHz grade from its merged GDS, Metal2 red and Metal3 blue](runs/marinduque_llr_165_block.png)

The chip receives revision 02 (ID 0x4C52_02nn) as two designs.

| core clock | design | sign-off configurations | built by |
|---|---|---|---|
| 150 MHz | release 1.3: an ECO on release 1.2's routed layouts | `llr_port_eco`, `marinduque_llr_eco` | `make layout eco-layout` |
| 165 MHz | the grade, laid out from synthesis for a PHY with a 10 % higher word rate | `llr_port_165`, `marinduque_llr_165` | `make grade-layout` |

## Targets and results

Release 1.4.1 is commit 75cde92. Its release run was made in a clean clone of that commit beside the
locked limits, but not as one `make signoff`: the time available did not
allow the whole sign-off of all six configurations (about four hours). The
clone rebuilt every level, and each `final.odb` has release 1.4's MD5
(release 1.2 `f27a6655`, `d0797dd2`; the ECO `c4a587a9`, `678314fd`; the
grade `71ae2021`, `0bdfa269`). In it ran `signoff run --release` on both grade
configurations, the grade's own checks and `make views`. The 150 MHz design's
sign-off figures are those of release 1.4's release run on the same
databases. Verdict lines are in `runs/signoff_excerpts.rst`.

| target | specification | 150 MHz (ECO), release 1.4 run | 165 MHz grade, release 1.4.1 run |
|---|---|---|---|
| sign-off, partition / top | SIGNOFF PASS | PASS 31 / PASS 32 (`make signoff`) | PASS 29 / PASS 31 (`--release`, `record` passing) |
| worst setup slack, partition / top | met, every mode and corner | +0.167 / +0.215 ns | +0.120 / +0.069 ns |
| worst hold slack, partition / top | met | +0.144 / +0.091 ns | +0.097 / +0.121 ns |
| flat timing of both levels, setup / hold | met | +0.166 / +0.043 ns | +0.069 / +0.043 ns (own checks) |
| router DRC, antenna, kit DRC, LVS | clean | clean at both levels | clean at both levels |
| receive / transmit window slack | -1.4/+1.0 and -1.8/+1.4 ns at the pins | +0.696 / +0.315 ns | +0.565 / +0.579 ns (own checks) |
| core_clk insertion, block skew | at most 5.1 ns, 0.8 ns | 3.366 / 0.480 ns | 3.707 / 0.675 ns (own checks) |
| rx_clk insertion | at most 0.9 ns | 0.868 ns | 0.865 ns (own checks) |
| static IR drop, both levels added, VDD / VSS | at most 3 % | 0.849 / 0.880 % | 1.034 / 1.021 % (own checks) |
| utilization, partition / top | 62 % | 65.7 / 62.6 % | 65.0 / 63.1 % (own checks) |
| die | within 7 mm2, about 2.2:1 | 6.544 mm2 | 6.529 mm2, 2.26:1 |
| power, workload at the typical corner | reported | 229.5 mW | 250.9 mW |
| retransmit latency | at most 20 core cycles | 14 | 14 |
| mutants caught, top / partition | 26 of 30 and 14 of 20 | 27+18 / 26+16 | 27+18 / 26+16 |
| hand-off views read back | every check | 79 of 79 (release 1.4.1 run) | 78 of 79 (shift model at slow, below) |

Power by group and chip totals are in the integration notes (section Power
by group), from release 1.4's sign-off power runs.

## Closed and open

Closed: the specification, the reference and Murphi models, the RTL
(revision 02 as an ECO of the frozen release 1.2), the testbenches, both
designs to GDS with their sign-off and the project's own checks, the
hand-off views of the 150 MHz design, the grade's design files, whose
constraints are the grade's own, and the grade's top signed off by whole
runs on a record that a whole run wrote. CI: `.ci/run` in a clean clone of
commit 75cde92 with an empty `HOME`, alone on the machine, passed in 24 min
16 s.

Open:

- `make signoff` was not run whole for release 1.4.1: the sign-off of the
  four 150 MHz configurations and `--release` on the two ECO configurations
  were not repeated (their databases are release 1.4's, signed off then).
- The grade's top shift model at the slow corner reads 0.0105 ns less setup
  slack than the routed timing at `scan_out[8]` (tolerance 0.010 ns). Its late
  output tables carry extra clock-network delay; no fix was found in the
  model's generation (`runs/views_shift_model.rst`, row `views` of
  `signoff/pending`).
- The testbench keeps its receive clocks at 6.664 ns, so the grade's
  functional runs are at 150 MHz; at a 6.06 ns core period `nack_phases`
  fails on a timeout resend that its count leaves out, and a seed sweep
  found three other failures (verification notes, Not covered).
- Partition mutant 26 is caught by the transmit unit testbench on revision
  02's sources (`make eco-unit`), not by the top-level bench.
- The grade's partition is sized at 65 %, not drawn at 62 %, and its margins
  are thin (top setup +0.069 ns, rx_clk insertion 0.865 ns).
- Review finding 43 (release after a large budget write) is unchanged.

The [release history](doc/history.rst) gives every release, its release run
and what was open at each; [the sign-off record](runs/signoff_record.rst)
gives the run behind each recorded figure.

## Building and testing

`.ci/run` installs the Python test runner, `patch` and ImageMagick where
missing and calls `make ci`, the test command. Once the patched sources and
the grade's design files stand, it runs five chains side by side: the
150 MHz design with its ECO from synthesis through detailed routing and its
checks, the grade's layout and checks, and the sources' sign-off (bench,
coverage, mutants) of the 150 MHz design, of its ECO and of the grade.

`make signoff` rebuilds release 1.2's levels, the ECO levels on them and the
grade's levels from a clean checkout, runs the whole sign-off of the six
configurations one at a time and the project's own checks, and fails at the
end if any step failed. `make views` builds and reads back the hand-off
views, `make power-groups` splits the sign-off's power into groups, and
`make model` runs the Murphi models (outside CI, needs Debian's `rumur`).

The project needs the installed `signoff` command, which is its sign-off: a
configuration is signed off only where it prints SIGNOFF PASS. It also needs
the synthesis, layout, simulation and equivalence tools, OpenROAD, Yosys,
Verilator, OpenSTA, KLayout with its Python module, ImageMagick and the IHP
SG13G2 PDK in `$PDK_ROOT`. [Tools](tools/README.rst) names each tool, its
version and the step it runs.
