#!/usr/bin/env python3

import argparse
import pathlib
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
INSTANCES = ["u_port_0", "u_port_1", "u_port_2", "u_port_3"]

RX_SPREAD_NS = 0.3
TX_SPREAD_NS = 0.5
CORE_INSERTION_NS = 5.1
RX_INSERTION_NS = 0.9
PARTITION_SKEW_NS = 0.6
BLOCK_SKEW_NS = 0.8


class Unreadable(Exception):
    pass


def read_rows(path, widths):
    """Tab-separated rows keyed by their first word, each of a known width."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    found, header = {}, ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            header = line[1:].strip()
            continue
        fields = line.split("\t")
        if fields[0] not in widths or len(fields) != widths[fields[0]]:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        found.setdefault(fields[0], []).append(fields)
    if not header:
        raise Unreadable(f"{path} has no header line")
    return found, header


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def spread(values):
    return max(values) - min(values)


def table(head, lines):
    widths = [max(len(str(row[column])) for row in [head] + lines) for column in range(len(head))]
    out = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [head] + lines]
    out.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(out)


def flat_timing(folder):
    summary, crossings, listing, misses, headers = [], [], [], [], set()
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"flat_timing.{mode}.{corner}.tsv"
            rows, header = read_rows(path, {"block": 7, "paths": 7, "path": 9})
            headers.add(header)
            block = {row[3]: row for row in rows.get("block", [])}
            if set(block) != {"setup", "hold"}:
                raise Unreadable(f"{path}: setup or hold figures missing")
            line = [mode, corner]
            for check in ["setup", "hold"]:
                worst, total = (number(value, path) for value in block[check][4:6])
                line += [f"{worst:.3f}", f"{total:.3f}", block[check][6]]
                if worst < 0:
                    misses.append(f"{check} {mode} {corner}: worst slack {worst:.3f} ns")
            summary.append(line)
            if mode != "func":
                continue
            for direction in [("axil_clk", "core_clk"), ("core_clk", "axil_clk")]:
                for check in ["setup", "hold"]:
                    counted = [row for row in rows.get("paths", []) if (row[3], row[4], row[5]) == (check,) + direction]
                    paths = [row for row in rows.get("path", []) if (row[3], row[4], row[5]) == (check,) + direction]
                    if len(counted) != 1 or int(counted[0][6]) != len(paths):
                        raise Unreadable(f"{path}: {check} paths from {direction[0]} to {direction[1]} are incomplete")
                    if not paths:
                        raise Unreadable(f"{path}: no {check} path from {direction[0]} to {direction[1]}")
                    slacks = [number(row[8], path) for row in paths]
                    worst = min(slacks)
                    failing = [row for row, slack in zip(paths, slacks) if slack < 0]
                    crossings.append([corner, f"{direction[0]} -> {direction[1]}", check, len(paths),
                                      f"{worst:.3f}", f"{sum(min(0, slack) for slack in slacks):.3f}", len(failing),
                                      paths[slacks.index(worst)][7]])
                    listing += [[corner, f"{direction[0]} -> {direction[1]}", check, row[8], row[6], row[7]]
                                for row in paths]
                    for row in failing:
                        misses.append(f"{check} {corner} {row[4]} -> {row[5]}: {row[6]} -> {row[7]} {row[8]} ns")
    text = [f"flat timing, {header}" for header in sorted(headers)]
    text.append(table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"], summary))
    text.append("")
    text.append(table(["corner", "clocks", "check", "endpoints", "worst", "TNS", "failing", "worst endpoint"], crossings))
    (folder / "flat-timing-crossings.txt").write_text(
        table(["corner", "clocks", "check", "slack", "startpoint", "endpoint"], listing) + "\n")
    text.append(f"every path between the two clocks, worst per endpoint: {folder / 'flat-timing-crossings.txt'}")
    return text, misses


def lane_windows(folder):
    lines, misses, headers = [], [], set()
    for corner in CORNERS:
        path = folder / f"lane_windows.{corner}.tsv"
        rows, header = read_rows(path, {"rx": 12, "tx": 10})
        headers.add(header)
        for instance in INSTANCES:
            receive = [row for row in rows.get("rx", []) if row[2] == instance]
            transmit = [row for row in rows.get("tx", []) if row[2] == instance]
            if len(receive) != 10 or len(transmit) != 36:
                raise Unreadable(f"{path}: {instance} has {len(receive)} receive and {len(transmit)} transmit pins")
            lane = receive[0][3]
            values = [[number(value, path) for value in row[6:12]] for row in receive]
            setup_before = max(value[0] for value in values)
            hold_after = max(value[1] for value in values)
            rx_slack = min(min(value[2], value[3]) for value in values)
            rx_spread = max(spread([value[4] for value in values]), spread([value[5] for value in values]))
            values = [[number(value, path) for value in row[6:10]] for row in transmit]
            lead = min(value[0] for value in values)
            lag = min(value[1] for value in values)
            tx_slack = min(min(value[2], value[3]) for value in values)
            tx_spread = max(spread([value[0] for value in values]), spread([value[1] for value in values]))
            failed = []
            if rx_slack < 0:
                failed.append(f"receive window short by {-rx_slack:.3f} ns")
            if rx_spread > RX_SPREAD_NS:
                failed.append(f"receive clock minus data spread {rx_spread:.3f} ns")
            if tx_slack < 0:
                failed.append(f"transmit window short by {-tx_slack:.3f} ns")
            if tx_spread > TX_SPREAD_NS:
                failed.append(f"transmit arrival spread {tx_spread:.3f} ns")
            misses += [f"lane {lane} {instance} {corner}: {item}" for item in failed]
            lines.append([lane, instance, corner, f"{setup_before:.3f}", f"{hold_after:.3f}", f"{rx_slack:.3f}",
                          f"{rx_spread:.3f}", f"{lead:.3f}", f"{lag:.3f}", f"{tx_slack:.3f}", f"{tx_spread:.3f}",
                          "FAIL" if failed else "PASS"])
    lines.sort()
    text = [f"lane windows, {header}" for header in sorted(headers)]
    text.append("receive: setup and hold asked at the pin (ns before and after rising rx_clk, window 1.4 and 1.0), "
                f"least slack, clock minus data spread (at most {RX_SPREAD_NS})")
    text.append("transmit: least time settled before rising tx_clk (window 1.8), least time held after it (window 1.4), "
                f"least slack, arrival spread (at most {TX_SPREAD_NS}); slacks include the clock uncertainty")
    text.append(table(["lane", "instance", "corner", "rx setup", "rx hold", "rx slack", "rx spread",
                       "tx before", "tx after", "tx slack", "tx spread", "verdict"], lines))
    return text, misses


def clock_figures(folder):
    lines, misses, headers = [], [], set()
    for corner in CORNERS:
        path = folder / f"clock_figures.{corner}.tsv"
        rows, header = read_rows(path, {"sink": 8, "pin": 8})
        headers.add(header)
        sinks = {}
        for row in rows.get("sink", []):
            sinks.setdefault(row[2], []).append((row[3], row[5], number(row[6], path), number(row[7], path)))
        pins = {(row[2], row[3]): (number(row[6], path), number(row[7], path)) for row in rows.get("pin", [])}
        for name in ["core_clk", "axil_clk"] + [f"rx_clk_{instance[-1]}" for instance in INSTANCES]:
            if not sinks.get(name):
                raise Unreadable(f"{path}: no sink of {name}")

        def add(figure, value, limit, where):
            verdict = "" if limit is None else ("PASS" if value <= limit else "FAIL")
            lines.append([corner, figure, f"{value:.3f}", "" if limit is None else f"{limit:.1f}", verdict, where])
            if verdict == "FAIL":
                misses.append(f"{corner} {figure}: {value:.3f} ns over {limit} ns ({where})")

        def both_spread(group):
            return max(spread([sink[2] for sink in group]), spread([sink[3] for sink in group]))

        core = sinks["core_clk"]
        latest = max(core, key=lambda sink: sink[2])
        add("core_clk insertion", latest[2], CORE_INSERTION_NS, latest[1])
        add("core_clk skew, block", both_spread(core), BLOCK_SKEW_NS, f"{len(core)} sinks")
        for instance in INSTANCES:
            own = [sink for sink in core if sink[0] == instance]
            if not own or ("core_clk", instance) not in pins:
                raise Unreadable(f"{path}: no core_clk sink or pin in {instance}")
            add(f"core_clk skew, {instance}", both_spread(own), PARTITION_SKEW_NS, f"{len(own)} sinks")
            pin = pins["core_clk", instance][0]
            add(f"core_clk insertion from pin, {instance}", max(sink[2] for sink in own) - pin, None,
                f"pin at {pin:.3f}")
            name = f"rx_clk_{instance[-1]}"
            if (name, instance) not in pins:
                raise Unreadable(f"{path}: no {name} pin arrival in {instance}")
            receive = sinks[name]
            latest = max(receive, key=lambda sink: sink[2])
            add(f"{name} insertion from pin, {instance}", latest[2] - pins[name, instance][0], RX_INSERTION_NS,
                latest[1])
        axil = sinks["axil_clk"]
        add("axil_clk and core_clk sinks, spread", both_spread(axil + core), BLOCK_SKEW_NS,
            f"{len(axil)} axil_clk sinks")
        mean = sum(sink[2] for sink in axil) / len(axil) - sum(sink[2] for sink in core) / len(core)
        add("axil_clk mean less core_clk mean", mean, None, "late arrivals")
    text = [f"clock figures, {header}" for header in sorted(headers)]
    text.append("arrivals after the source edge at the top's pins, latest (insertion) or the larger spread of "
                "latest and earliest arrivals (skew)")
    text.append(table(["corner", "figure", "ns", "limit", "verdict", "where"], lines))
    return text, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat-timing", "lane-windows", "clock-figures"])
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()
    check = {"flat-timing": flat_timing, "lane-windows": lane_windows, "clock-figures": clock_figures}[args.check]
    try:
        text, misses = check(args.folder)
    except Unreadable as error:
        print(f"{args.check}: FAIL, {error}")
        return 2
    text += [""] + [f"miss: {item}" for item in misses]
    text.append(f"{args.check}: {'FAIL' if misses else 'PASS'}")
    report = "\n".join(text) + "\n"
    (args.folder / f"{args.check}.txt").write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
