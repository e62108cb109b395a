#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import sys

UTILIZATION = 0.62
CHANNEL_UM = 40.0
PARTITION = "llr_port"
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
# fill and decap hold no logic, so they count as free area
FREE_CELLS = re.compile(r"sg13g2_(fill|decap)_\w+$")


class Unreadable(Exception):
    pass


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Units, die box, row boxes and placed components of a DEF."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    units, die, rows, components = None, None, [], []
    section, statement = None, []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[0] == "ROW":
                    rows.append(words)
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END" and words[1:2] == [section]:
                break
            statement += words
            if words[-1] == ";":
                components.append(statement)
                statement = []
    if not units or not die or not rows or not components:
        raise Unreadable(f"{path}: units, die area, rows or components missing")
    placed = []
    for words in components:
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        if not match:
            raise Unreadable(f"{path}: component {words[1]} is not placed")
        placed.append((words[1], words[2], int(match[2]) / units, int(match[3]) / units, match[4]))
    row_boxes = []
    for words in rows:
        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        row_boxes.append((x / units, y / units, (x + count * step) / units))
    return units, tuple(value / units for value in die), row_boxes, placed


def box(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def area(rectangle):
    return (rectangle[2] - rectangle[0]) * (rectangle[3] - rectangle[1])


def level_areas(components, sizes, path):
    cells, srams, blocks = 0.0, 0.0, []
    for component in components:
        master = component[1]
        if master not in sizes:
            raise Unreadable(f"{path}: no size for {master}")
        if master == PARTITION:
            blocks.append(component)
        elif master in SRAMS:
            srams += area(box(component, sizes))
        elif not FREE_CELLS.match(master):
            cells += area(box(component, sizes))
    return cells, srams, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("partition_def")
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    sram_lef = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    sizes = lef_sizes([platform / "sg13g2_stdcell.lef"] + [sram_lef / f"{name}.lef" for name in SRAMS])
    lines, misses = [], []
    try:
        # partition: cells and SRAMs over its core, the rows' extent
        _, port_die, rows, components = read_def(args.partition_def)
        cells, srams, blocks = level_areas(components, sizes, args.partition_def)
        row_height = 3.78
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
        utilization = (cells + srams) / area(core)
        lines.append([PARTITION, f"{area(core) / 1e6:.4f}", f"{cells / 1e6:.4f}", f"{srams / 1e6:.4f}",
                      f"{100 * utilization:.1f}"])
        if utilization < UTILIZATION:
            misses.append(f"{PARTITION} utilization {100 * utilization:.1f} %")

        # top: cells and SRAMs over its core less the partitions' outlines;
        # the die adds a margin without rows, and the share of the die less
        # the partitions is given beside it
        sizes[PARTITION] = (port_die[2] - port_die[0], port_die[3] - port_die[1])
        _, die, rows, components = read_def(args.top_def)
        cells, srams, blocks = level_areas(components, sizes, args.top_def)
        if len(blocks) != 4:
            raise Unreadable(f"{args.top_def}: {len(blocks)} partitions, not 4")
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[1] for row in rows) + row_height)
        partitions = sum(area(box(block, sizes)) for block in blocks)
        free = area(core) - partitions
        utilization = (cells + srams) / free
        die_share = (cells + srams) / (area(die) - partitions)
        lines.append(["marinduque_llr", f"{free / 1e6:.4f}", f"{cells / 1e6:.4f}", f"{srams / 1e6:.4f}",
                      f"{100 * utilization:.1f}"])
        if utilization < UTILIZATION:
            misses.append(f"marinduque_llr utilization {100 * utilization:.1f} %")

        # channels: gaps between partitions side by side with no SRAM between
        sram_boxes = [box(component, sizes) for component in components if component[1] in SRAMS]
        placed = sorted((box(block, sizes), block[0]) for block in blocks)
        channels = []
        for (left, left_name), (right, right_name) in zip(placed, placed[1:]):
            if min(left[3], right[3]) <= max(left[1], right[1]):
                raise Unreadable(f"{left_name} and {right_name} do not stand side by side")
            between = [sram for sram in sram_boxes if sram[0] >= left[2] and sram[2] <= right[0]]
            gap = right[0] - left[2]
            kind = f"hub column, {len(between)} SRAMs" if between else "channel"
            channels.append([f"{left_name} - {right_name}", f"{gap:.2f}", kind])
            if not between and gap > CHANNEL_UM:
                misses.append(f"channel {left_name} - {right_name} {gap:.2f} um")
        if not any(row[2] == "channel" for row in channels):
            raise Unreadable("no channel between partitions found")
    except Unreadable as error:
        print(f"area-figures: FAIL, {error}")
        return 2

    text = [f"areas from {args.top_def} and {args.partition_def}, fill and decap cells left out",
            f"level           free mm2  cells mm2  SRAMs mm2  utilization % (at least {100 * UTILIZATION:.0f})"]
    text += [f"{row[0]:<15} {row[1]:>8}  {row[2]:>9}  {row[3]:>9}  {row[4]:>5}" for row in lines]
    text += [f"marinduque_llr over its die less the partitions, margin included: {100 * die_share:.1f} %"]
    text += ["", f"between             gap um  (channels at most {CHANNEL_UM:.0f})"]
    text += [f"{row[0]:<19} {row[1]:>6}  {row[2]}" for row in channels]
    text += [""] + [f"miss: {item}" for item in misses] + [f"area-figures: {'FAIL' if misses else 'PASS'}"]
    report = "\n".join(text) + "\n"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "area-figures.txt").write_text(report)
    print(report, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
