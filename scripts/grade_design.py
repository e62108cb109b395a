#!/usr/bin/env python3
"""Design files of the 165 MHz grade: revision 02's design files (the ECO's
patched copy, whose sources and bench the grade shares) with the grade's
clock targets and the grade's constraint files.

grade_design.py ECO_SRC_DIR OUT_DIR DESIGN.json...

A clock's period_ns is the period that the bench applies and target_ns the
period that the layout closes at. The bench keeps revision 02's clocks
(core_clk 6.666 ns, axil_clk 13.333 ns, receive clocks 6.664 ns), so only
the targets move to the grade's (Marinduque-LLR at 165 MHz, section Clocks).
"""
import json
import os
import sys

GRADE_TARGETS = {'core_clk': 6.060, 'axil_clk': 12.120, 'rx_clk': 6.058}
BENCH_PERIODS = {'core_clk': 6.666, 'axil_clk': 13.333, 'rx_clk': 6.664}


def grade_clock(clock):
    port = clock['port']
    if port == 'scan_clk':
        return clock
    name = 'rx_clk' if port.startswith('rx_clk') else port
    if name not in GRADE_TARGETS:
        sys.exit(f'grade_design: no grade target for clock {port}')
    if clock['period_ns'] != BENCH_PERIODS[name]:
        sys.exit(f'grade_design: {port} has period {clock["period_ns"]}, the bench applies {BENCH_PERIODS[name]}')
    clock['target_ns'] = GRADE_TARGETS[name]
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
