#!/usr/bin/env python3

import pathlib
import re
import sys

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
FREE_CELLS = re.compile(r"sg13g2_(fill|decap)_\w+$")


def instances(path):
    """Instance names and masters of a netlist, fill and decap left out."""
    found = {name: master for master, name in INSTANCE.findall(path.read_text())
             if master != "module" and not FREE_CELLS.match(master)}
    if not found:
        raise ValueError(f"{path} has no instances")
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: spef_origin.py PARASITICS_FOLDER NETLIST")
        return 2
    folder, netlist = (pathlib.Path(argument) for argument in sys.argv[1:])
    run = folder.parent
    try:
        ours, theirs = instances(netlist), instances(run / "layout" / "final.v")
    except (OSError, ValueError) as error:
        print(f"spef-origin: FAIL, {error}")
        return 2

    # the run's report names its inputs as they were when it ended, and a
    # layout rewritten meanwhile still matches it; so the netlist that the run
    # extracted (its layout/final.v) must equal the one written from the database
    differ = sorted(set(ours.items()) ^ set(theirs.items()))
    if differ:
        print(f"spef-origin: FAIL, {run}/layout/final.v and {netlist} differ in {len(differ)} instances, "
              f"first {differ[0][0]}")
        return 2
    missing = [corner for corner in CORNERS if not (folder / f"{corner}.spef").is_file()]
    if missing:
        print(f"spef-origin: FAIL, {folder} has no SPEF of {', '.join(missing)}")
        return 2
    print(f"spef-origin: {folder} is of the layout of {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
