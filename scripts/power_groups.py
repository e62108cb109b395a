#!/usr/bin/env python3

import argparse
import json
import math
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROUNDING_MW = 0.0005
GROUPS = [("clock", "clock network"), ("register", "registers"), ("sram", "SRAMs"), ("other", "other logic")]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Unreadable(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path


def session_inputs(power):
    """Liberty files and database that the sign-off's power session read."""
    text = need(power / "power.tcl").read_text()
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    database = re.search(r'^set ::so::odb "([^"]+)"$', text, re.M)
    if not libraries or not database:
        raise Unreadable(f"{power / 'power.tcl'}: no Liberty list or database")
    libraries = re.findall(r'"([^"]+)"', libraries[1])
    for path in libraries + [database[1]]:
        need(pathlib.Path(path))
    return libraries, database[1]


def classify(folder, work):
    power = folder / "power"
    libraries, database = session_inputs(power)
    out = work / f"{folder.name}.groups.tsv"
    log = work / f"{folder.name}.groups.log"
    environment = dict(os.environ, LIBS=" ".join(libraries), DATABASE=database,
                       SDC=str(need(power / "mode.sdc")), OUT=str(out))
    with open(log, "w") as text:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 str(HERE / "power_groups.tcl")],
                                env=environment, stdout=text, stderr=subprocess.STDOUT)
    if result.returncode or "GROUPS WRITTEN" not in log.read_text():
        raise Unreadable(f"grouping session failed, see {log}")
    groups = {}
    with open(out) as text:
        next(text)
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Unreadable(f"{out}:{number}: cannot read '{line.strip()}'")
            groups[fields[0]] = (fields[1], fields[2])
    return groups


def annotation(power):
    log = need(power / "power.log").read_text()
    pins = re.search(r"^PINS (\d+)$", log, re.M)
    if not pins or "SCRIPT FINISHED" not in log:
        raise Unreadable(f"{power / 'power.log'}: the power session did not finish")
    missing = [line.strip() for line in need(power / "unannotated.txt").read_text().splitlines() if line.strip()]
    return int(pins[1]), missing


def signed_off_total(folder):
    path = need(folder / "report.json")
    try:
        return float(json.loads(path.read_text())["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{path}: no power_mw figure")


def level(folder, work):
    """Dynamic power of each group and leakage in mW, from one sign-off folder."""
    power = folder / "power"
    pins, missing = annotation(power)
    need(power / "instances.tsv")
    reported = signed_off_total(folder)
    groups = classify(folder, work)
    dynamic = {key: 0.0 for key, _ in GROUPS}
    leakage = 0.0
    blocks = {}
    seen = set()
    path = need(power / "instances.tsv")
    with open(path) as text:
        if text.readline().rstrip("\n").split("\t") != HEADER:
            raise Unreadable(f"{path}: unexpected header")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError
                internal, switching, leak, total = (float(value) for value in fields[2:])
                if not all(map(math.isfinite, (internal, switching, leak, total))):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
            if abs(internal + switching + leak - total) > 1e-9 * max(1.0, abs(total)) + 1e-18:
                raise Unreadable(f"{path}:{number}: parts do not add up to the total")
            name, cell = fields[:2]
            if name not in groups or groups[name][0] != cell:
                raise Unreadable(f"{path}:{number}: {name} ({cell}) is not in the layout")
            seen.add(name)
            group = groups[name][1]
            if group == "block":
                if total:
                    raise Unreadable(f"{path}:{number}: partition {name} carries power of its own model")
                blocks[name] = cell
                continue
            if group == "none":
                if total:
                    raise Unreadable(f"{path}:{number}: {name} has power but no Liberty cell")
                continue
            dynamic[group] += 1e3 * (internal + switching)
            leakage += 1e3 * leak
    left = set(groups) - seen
    if left:
        raise Unreadable(f"{path}: {len(left)} instances of the layout are missing, for example {min(left)}")
    return {"dynamic": dynamic, "leakage": leakage, "blocks": blocks, "pins": pins, "missing": missing,
            "count": len(seen), "reported": reported}


def total(figures):
    return sum(figures["dynamic"].values()) + figures["leakage"]


def design_name(folder):
    path = need(folder / "power" / "mode.sdc")
    match = re.search(r"^current_design (\S+)$", path.read_text(), re.M)
    if not match:
        raise Unreadable(f"{path}: no current_design")
    return match[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder of one configuration")
    parser.add_argument("--partition", type=pathlib.Path,
                        help="sign-off output folder of the partition that the top instantiates")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/power_groups"))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    try:
        own = level(args.signoff, args.work)
        columns = [(args.signoff.name, own, 1)]
        expected = total(own)
        if own["blocks"]:
            if not args.partition:
                raise Unreadable(f"{args.signoff.name} holds {len(own['blocks'])} partitions, "
                                 "and no --partition folder is given")
            name = design_name(args.partition)
            others = sorted(set(own["blocks"].values()) - {name})
            if others:
                raise Unreadable(f"{args.signoff.name} holds {', '.join(others)}, "
                                 f"and {args.partition.name} signs off {name}")
            part = level(args.partition, args.work)
            copies = len(own["blocks"])
            if abs(total(part) - part["reported"]) > ROUNDING_MW:
                raise Unreadable(f"{args.partition.name}: groups add up to {total(part):.4f} mW, "
                                 f"its sign-off reports {part['reported']:.4f} mW")
            columns.append((args.partition.name, part, copies))
            expected += copies * total(part)
        elif args.partition:
            raise Unreadable(f"{args.signoff.name} holds no partition")
    except Unreadable as error:
        print(f"power-groups: FAIL, {error}")
        return 2

    width = 16
    lines = [f"power by group in mW from {args.signoff}, dynamic groups and leakage apart"]
    heading = [f"{'group':<15}"] + [f"{name:>{width}}" for name, _, _ in columns]
    if len(columns) > 1:
        heading.append(f"{'chip':>{width}}")
    lines.append(" ".join(heading))
    rows = [(label, [figures["dynamic"][key] for _, figures, _ in columns]) for key, label in GROUPS]
    rows.append(("leakage", [figures["leakage"] for _, figures, _ in columns]))
    rows.append(("total", [total(figures) for _, figures, _ in columns]))
    for label, values in rows:
        cells = [f"{label:<15}"] + [f"{value:>{width}.3f}" for value in values]
        if len(columns) > 1:
            cells.append(f"{sum(value * copies for value, (_, _, copies) in zip(values, columns)):>{width}.3f}")
        lines.append(" ".join(cells))
    lines.append("")
    for name, figures, copies in columns:
        shown = ", ".join(figures["missing"][:5])
        placed = f", {copies} in the chip" if len(columns) > 1 else ""
        lines.append(f"{name}: {figures['count']} instances{placed}, "
                     f"unannotated pins {len(figures['missing'])} of {figures['pins']}"
                     + (f" ({shown})" if shown else ""))
    reported = own["reported"]
    lines.append(f"sign-off total {reported:.4f} mW, groups {expected:.4f} mW")
    status = abs(expected - reported) <= ROUNDING_MW
    lines.append(f"power-groups: {'PASS' if status else 'FAIL, the groups do not add up to the sign-off total'}")
    print("\n".join(lines))
    return 0 if status else 1


if __name__ == "__main__":
    sys.exit(main())
