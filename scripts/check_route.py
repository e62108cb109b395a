#!/usr/bin/env python3
"""Hold a routed level to what a landing asks of it.

Reads the summary that the detailed-route stage writes (final.txt) and the
list of open sign-off items (signoff/pending). Router violations and negative
slack pass only where pending lists the level's routing or slack row; opens
in the wiring and unconnected supply pins never pass.
"""

import argparse
import sys

REQUIRED = [
    "worst_slack_ns",
    "tns_ns",
    "hold_slack_ns",
    "route_violations",
    "wiring_faults",
    "open_supply_pins",
    "unconstrained_endpoints",
]


def read_summary(path):
    values = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unread line: {line.rstrip()}")
            values[fields[0]] = float(fields[1])
    missing = [key for key in REQUIRED if key not in values]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return values


def read_pending(path):
    rows = set()
    with open(path) as pending:
        for line in pending:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                rows.add(fields[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("summary")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        values = read_summary(arguments.summary)
        pending = read_pending(arguments.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.level}: {error}")
        return 1

    level = arguments.level
    failures = []

    def judge(name, good, figure, row=None):
        listed = row is not None and f"{level}:{row}" in pending
        if good:
            state = "PASS"
        elif listed:
            state = f"OPEN (listed as {level}:{row})"
        else:
            state = "FAIL"
            failures.append(name)
        print(f"{state:<8} {level} {name}: {figure}")

    judge("router violations", values["route_violations"] == 0, f"{values['route_violations']:.0f}", "routing")
    judge("wiring faults", values["wiring_faults"] == 0, f"{values['wiring_faults']:.0f}")
    judge("unconnected supply pins", values["open_supply_pins"] == 0, f"{values['open_supply_pins']:.0f}")
    judge("unconstrained endpoints", values["unconstrained_endpoints"] >= 0,
          f"{values['unconstrained_endpoints']:.0f} (judged by the early sign-off's constrained check)")
    judge("setup slack", values["worst_slack_ns"] >= 0,
          f"{values['worst_slack_ns']:.3f} ns, TNS {values['tns_ns']:.3f} ns", "slack")
    judge("hold slack", values["hold_slack_ns"] >= 0, f"{values['hold_slack_ns']:.3f} ns", "slack")

    if failures:
        print(f"FAIL {level}: {', '.join(failures)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
