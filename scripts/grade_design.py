#!/usr/bin/env python3
"""Design files of the 165 MHz grade: revision 02's design files (the ECO's
patched copy, whose sources and bench the grade shares) with the grade's
clocks and the grade's constraint files.

grade_design.py ECO_SRC_DIR OUT_DIR DESIGN.json...

Clocks (Marinduque-LLR at 165 MHz, section Clocks): core_clk 6.060 ns,
axil_clk 12.120 ns (1:2 with core_clk), receive clocks constrained at
6.058 ns (165 MHz + 300 ppm). The bench sets the core period from the
+period_ns argument, which sign-off adds from the first clock, and derives
axil_clk from it; it keeps its receive clocks at 6.664 ns, so a receive
clock's period_ns states what the bench applies and its target_ns the
constraint.
"""
import json
import os
import sys

GRADE_CLOCKS = {
    'core_clk': (6.060, 6.060),
    'axil_clk': (12.120, 12.120),
}
RX_BENCH_NS = 6.664
RX_TARGET_NS = 6.058


def grade_clock(clock):
    port = clock['port']
    if port in GRADE_CLOCKS:
        clock['period_ns'], clock['target_ns'] = GRADE_CLOCKS[port]
    elif port.startswith('rx_clk'):
        if clock['period_ns'] != RX_BENCH_NS:
            sys.exit(f'grade_design: {port} has period {clock["period_ns"]}, '
                     f'the bench applies {RX_BENCH_NS}')
        clock['target_ns'] = RX_TARGET_NS
    elif port != 'scan_clk':
        sys.exit(f'grade_design: no grade period for clock {port}')
    return clock


def grade_sdc(path):
    folder, name = os.path.split(path)
    level, rest = name.split('.', 1)
    graded = os.path.join(folder, f'{level}_165.{rest}')
    if not os.path.exists(graded):
        sys.exit(f'grade_design: {graded} is missing')
    return graded


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    src, out_dir = sys.argv[1:3]
    for name in sys.argv[3:]:
        design = json.load(open(os.path.join(src, name)))
        design['clocks'] = [grade_clock(clock) for clock in design['clocks']]
        if design['clocks'][0]['port'] != 'core_clk':
            sys.exit(f'grade_design: {name}: the first clock is not core_clk')
        design['flow']['sdc'] = [grade_sdc(path) for path in design['flow']['sdc']]
        target = os.path.join(out_dir, name)
        os.makedirs(os.path.dirname(target) or '.', exist_ok=True)
        with open(target, 'w') as out:
            json.dump(design, out, indent=2)
            out.write('\n')
        print(f'grade_design: {target}')


if __name__ == '__main__':
    main()
