#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

import def_pins


def layer_map(path):
    """Metal names to their GDS numbers: drawing, pin and label datatypes."""
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#") or not words[2].isdigit():
            continue
        name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME":
            metal = purposes[0].split("/")[0]
            layers.setdefault(metal, {})["label"] = (number, datatype)
        elif "NET" in purposes:
            layers.setdefault(name, {})["drawing"] = (number, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            layers.setdefault(name, {})["pin"] = (number, datatype)
        elif name == "DIEAREA":
            layers["DIEAREA"] = {"outline": (number, datatype)}
    return layers


def boxes(layout, cell, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return []
    return [shape for shape in cell.shapes(index).each() if shape.is_box() or shape.is_polygon() or shape.is_path()]


def micron_box(layout, shape):
    box = shape.bbox()
    return tuple(round(value * layout.dbu, 3) for value in (box.left, box.bottom, box.right, box.top))


def outline_problems(layout, cell, layers, die, what):
    outline = boxes(layout, cell, *layers["DIEAREA"]["outline"])
    if len(outline) != 1:
        return [f"{what}: {len(outline)} outline shapes"]
    found = micron_box(layout, outline[0])
    if found != tuple(round(value, 3) for value in die):
        return [f"{what}: outline {found} against the die {die}"]
    return []


def check_lef(arguments, layers, layout_def, platform):
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef")]
    config.produce_pin_props = True
    config.pin_property_name = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.lef, options)
    cell = layout.cell(arguments.level)
    if cell is None:
        return [f"lef: no macro {arguments.level}"], ""
    problems = outline_problems(layout, cell, layers, layout_def["die"], "lef")
    pins = {}
    for metal, numbers in layers.items():
        if "pin" not in numbers:
            continue
        for shape in boxes(layout, cell, *numbers["pin"]):
            name = shape.property(1)
            if name is None:
                problems.append(f"lef: a pin shape on {metal} has no pin name")
                continue
            pins.setdefault(str(name), []).append((metal, *micron_box(layout, shape)))
    problems += [f"lef: {problem}" for problem in
                 def_pins.compare_pins(def_pins.expected_pins(layout_def, arguments.supply_layer), pins)]
    obstructions = [metal for metal, numbers in layers.items() if "drawing" in numbers
                    and layout.find_layer(numbers["drawing"][0], 4) is not None
                    and not cell.shapes(layout.find_layer(numbers["drawing"][0], 4)).is_empty()]
    return problems, f"{len(pins)} pins, obstructions on {' '.join(obstructions)}"


def check_gds(arguments, layers, layout_def):
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.level:
        return [f"gds: top cells {[cell.name for cell in tops]}, not {arguments.level} alone"], ""
    cell = tops[0]
    problems = outline_problems(layout, cell, layers, layout_def["die"], "gds")

    # every pin shape of the DEF on its metal's pin layer, with its name on the label layer
    names = {}
    for metal, numbers in layers.items():
        if "label" not in numbers:
            continue
        index = layout.find_layer(*numbers["label"])
        if index is None:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            names.setdefault((metal, shape.text.string), []).append(shape.text.trans.disp)
    pin_shapes = {}
    for metal, numbers in layers.items():
        if "pin" in numbers:
            pin_shapes[metal] = {micron_box(layout, shape) for shape in boxes(layout, cell, *numbers["pin"])}
    checked = 0
    for name, pin in layout_def["pins"].items():
        for metal, *box in pin["shapes"]:
            box = tuple(round(value, 3) for value in box)
            checked += 1
            if box not in pin_shapes.get(metal, set()):
                problems.append(f"gds: pin {name} has no {metal} pin shape at {box}")
        labels = [position for metal, *_ in pin["shapes"] for position in names.get((metal, name), [])]
        inside = [position for position in labels for metal, *box in pin["shapes"]
                  if box[0] <= position.x * layout.dbu <= box[2] and box[1] <= position.y * layout.dbu <= box[3]]
        if not inside:
            problems.append(f"gds: pin {name} has no label on its shapes")

    # supply straps that the abstract gives as pins must be drawn metal
    if arguments.supply_layer:
        drawing = db.Region(cell.begin_shapes_rec(layout.find_layer(*layers[arguments.supply_layer]["drawing"])))
        for name, pin in layout_def["pins"].items():
            if pin["use"] not in ("POWER", "GROUND"):
                continue
            for box in def_pins.merged_straps(layout_def["straps"].get(pin["net"], []), arguments.supply_layer):
                strap = db.Region(db.Box(*(round(value / layout.dbu) for value in box)))
                if not (strap - drawing).is_empty():
                    problems.append(f"gds: {name} strap {box} is not covered by {arguments.supply_layer}")

    # every placed cell drawn, and the extent of the drawing against the outline
    empty = sorted({layout.cell(instance.cell_index).name for instance in cell.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        problems.append(f"gds: cells without a drawing: {' '.join(empty[:5])}")
    blocks = sum(1 for instance in cell.each_inst() if layout.cell(instance.cell_index).name == "llr_port")
    extent = cell.dbbox()
    die = layout_def["die"]
    beyond = max(die[0] - extent.left, die[1] - extent.bottom, extent.right - die[2], extent.top - die[3], 0.0)
    summary = (f"{checked} pin shapes with their labels, {blocks} llr_port instances, "
               f"drawing {extent.left:.3f} {extent.bottom:.3f} {extent.right:.3f} {extent.top:.3f} "
               f"(at most {beyond:.3f} um beyond the outline)")
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="a level's LEF and GDS as KLayout reads them, against its routed DEF")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--supply-layer")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    try:
        layers = layer_map(os.path.join(platform, "sg13g2.map"))
        layout_def = def_pins.read(arguments.def_file)
        lef_problems, lef_summary = check_lef(arguments, layers, layout_def, platform)
        gds_problems, gds_summary = check_gds(arguments, layers, layout_def)
    except (OSError, RuntimeError, KeyError, def_pins.DefError) as error:
        print(f"FAIL klayout readback {arguments.level}: cannot run, {error}")
        return 2
    status = 0
    for name, problems, summary in (("lef", lef_problems, lef_summary), ("gds", gds_problems, gds_summary)):
        for problem in problems[:8]:
            print(f"klayout readback {arguments.level}: {problem}")
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict} klayout {name} readback {arguments.level}: {summary}"
              + (f", {len(problems)} differences from {arguments.def_file}" if problems else f", as in {arguments.def_file}"))
        status = status or (1 if problems else 0)
    return status


if __name__ == "__main__":
    sys.exit(main())
