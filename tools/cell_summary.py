import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
TIES = re.compile(r"sg13g2_tie(hi|lo)$")
FLOPS = re.compile(r"sg13g2_s?df\w+$")
LATCHES = re.compile(r"sg13g2_dl[hl]\w+$")
GATES = re.compile(r"sg13g2_s?lgcp_\d+$")


def main():
    level, report = sys.argv[1], sys.argv[2]
    counts = {}
    for line in open(report):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match and match.group(3) != "cells":
            counts[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not counts:
        sys.exit(f"{report}: no cell lines found")

    def total(select):
        chosen = [value for name, value in counts.items() if select(name)]
        return sum(n for n, _ in chosen), sum(a for _, a in chosen)

    standard = lambda name: name.startswith("sg13g2_")
    cells, area = total(lambda name: True)
    macros, macro_area = total(lambda name: not standard(name) and counts[name][1] > 0)
    blocks, _ = total(lambda name: not standard(name) and counts[name][1] == 0)
    buffers, _ = total(lambda name: bool(BUFFERS.match(name)))
    ties, _ = total(lambda name: bool(TIES.match(name)))
    flops, flop_area = total(lambda name: bool(FLOPS.match(name)))
    latches, _ = total(lambda name: bool(LATCHES.match(name)))
    gates, _ = total(lambda name: bool(GATES.match(name)))
    logic = cells - macros - blocks - buffers - ties

    rows = [
        ("level", level),
        ("cells", cells - macros - blocks),
        ("logic_cells", logic),
        ("buffers", buffers),
        ("ties", ties),
        ("flops", flops),
        ("latches", latches),
        ("clock_gates", gates),
        ("macros", macros),
        ("black_boxes", blocks),
        ("cell_area_um2", f"{area - macro_area:.1f}"),
        ("flop_area_um2", f"{flop_area:.1f}"),
        ("macro_area_um2", f"{macro_area:.1f}"),
        ("total_area_um2", f"{area:.1f}"),
    ]
    for name, value in rows:
        print(f"{name}\t{value}")


main()
