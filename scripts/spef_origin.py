#!/usr/bin/env python3

import hashlib
import json
import pathlib
import sys

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]


def main():
    if len(sys.argv) != 3:
        print("usage: spef_origin.py PARASITICS_FOLDER DEF")
        return 2
    folder, layout = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])

    # the sign-off run that wrote the SPEF must have read this very layout
    report = folder.parent / "report.json"
    try:
        inputs = json.loads(report.read_text())["inputs"]
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"spef-origin: FAIL, {error}")
        return 2
    if digest not in inputs.values():
        print(f"spef-origin: FAIL, {report} was made from another layout than {layout}")
        return 2
    missing = [corner for corner in CORNERS if not (folder / f"{corner}.spef").is_file()]
    if missing:
        print(f"spef-origin: FAIL, {folder} has no SPEF of {', '.join(missing)}")
        return 2
    print(f"spef-origin: {folder} is of {layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
