#!/usr/bin/env python3

import argparse
import csv
import pathlib
import re
import sys

BLOCK_DROP_PCT = 3.0


class Unreadable(Exception):
    pass


def level_drops(folder):
    """Worst static drop of each supply net of one sign-off run, in volts, and the supply."""
    ir = folder / "ir"
    logs = sorted(ir.glob("*.log"))
    if not logs:
        raise Unreadable(f"{ir}: no IR result")
    nominal, drops = {}, {}
    for log in logs:
        match = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.M)
        if not match:
            raise Unreadable(f"{log}: no supply voltage")
        nominal[log.stem] = float(match[1])
    for net, volts in nominal.items():
        path = ir / f"{net}.voltage.csv"
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        with open(path) as text:
            rows = csv.DictReader(text)
            if "Voltage" not in (rows.fieldnames or []):
                raise Unreadable(f"{path}: no Voltage column")
            worst, count = 0.0, 0
            for row in rows:
                try:
                    worst = max(worst, abs(float(row["Voltage"]) - volts))
                except (TypeError, ValueError):
                    raise Unreadable(f"{path}:{rows.line_num}: cannot read '{row['Voltage']}'")
                count += 1
        if not count:
            raise Unreadable(f"{path} has no points")
        drops[net] = (worst, count)
    supply = max(nominal.values())
    if supply <= 0:
        raise Unreadable(f"{ir}: no supply net above 0 V")
    return drops, supply


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", type=pathlib.Path, help="sign-off output folder of the top")
    parser.add_argument("partition", type=pathlib.Path, help="sign-off output folder of the partition")
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    try:
        top, top_supply = level_drops(args.top)
        port, port_supply = level_drops(args.partition)
        if abs(top_supply - port_supply) > 1e-6:
            raise Unreadable(f"supplies differ: top {top_supply} V, partition {port_supply} V")
        if set(top) != set(port):
            raise Unreadable(f"rails differ: top {sorted(top)}, partition {sorted(port)}")
    except Unreadable as error:
        print(f"ir-sum: FAIL, {error}")
        return 2

    # the drops of the two levels add: the partition's pins sit on the top's grid
    lines, misses = [], []
    for net in sorted(top):
        total = 100 * (top[net][0] + port[net][0]) / top_supply
        lines.append(f"{net:<5} {1000 * top[net][0]:>8.3f}  {1000 * port[net][0]:>9.3f}  {total:>7.3f}  "
                     f"{top[net][1]:>7} {port[net][1]:>7}")
        if total > BLOCK_DROP_PCT:
            misses.append(f"{net}: {total:.3f} % of {top_supply} V")
    text = [f"static IR drop summed over the levels, from {args.top}/ir and {args.partition}/ir, "
            f"supply {top_supply} V",
            f"rail  top mV  partition mV  sum %  points (top, partition); sum at most {BLOCK_DROP_PCT} %"]
    text += lines + [""] + [f"miss: {item}" for item in misses] + [f"ir-sum: {'FAIL' if misses else 'PASS'}"]
    report = "\n".join(text) + "\n"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "ir-sum.txt").write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
