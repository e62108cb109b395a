#!/usr/bin/env python3

import argparse
import os
import re
import sys
from xml.etree import ElementTree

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


def layer_names(path):
    """GDS layer and datatype to the PDK's layer name, from the layer properties."""
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if source and entry.findtext("name"):
            names.setdefault((int(source.group(1)), int(source.group(2))), entry.findtext("name").strip())
    return names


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


EDGES = ("west", "south", "east", "north")


def reach(box, outline):
    return (outline.left - box.left, outline.bottom - box.bottom, box.right - outline.right, box.top - outline.top)


def beyond_outline(layout, cell, die, skip, name_of):
    """Shapes under the cell, flattened through its hierarchy, that reach past the die box.

    Returns the number of layers with shapes and, for each layer that has
    offending shapes, a list of (reach past each edge, box, cell name),
    largest reach first.
    """
    outline = db.Box(*(round(value / layout.dbu) for value in die))
    layers = 0
    offenders = {}
    for index in layout.layer_indexes():
        extent = cell.bbox_per_layer(index)
        if index in skip or extent.empty():
            continue
        layers += 1
        if max(reach(extent, outline)) <= 0:
            continue

        # a layer that reaches out is searched again only in the frame around the outline
        shapes = cell.begin_shapes_rec(index)
        shapes.region = db.Region(extent + outline) - db.Region(outline)
        found = []
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if max(reach(box, outline)) > 0:
                found.append((reach(box, outline), box, layout.cell(shapes.cell_index()).name))
            shapes.next()
        name = name_of(layout.get_info(index))
        if not found:
            raise RuntimeError(f"{name} reaches past the outline, but no shape of it was found there")
        offenders[name] = sorted(found, key=lambda item: -max(item[0]))
    return layers, offenders


def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def micron(layout, box):
    return "(" + " ".join(f"{value * layout.dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top)) + ")"


def report_outline(arguments, view, die, layout, layers, offenders, source):
    outline = " ".join(f"{value:.3f}" for value in die)
    if not offenders:
        print(f"PASS klayout {view} extent {arguments.level}: every shape of {layers} layers within the outline "
              f"{outline} of {arguments.def_file}, {source}")
        return 0
    largest = (0, "", "")
    for name, found in sorted(offenders.items()):
        edges = []
        for position, edge in enumerate(EDGES):
            over = [item for item in found if item[0][position] > 0]
            if not over:
                continue
            worst = max(over, key=lambda item: item[0][position])
            edges.append(f"{len(over)} {edge} up to {worst[0][position] * layout.dbu:.3f} um")
            print(f"klayout {view} extent {arguments.level}: {name} {edge}, for example {micron(layout, worst[1])} "
                  f"in {worst[2]}")
            if worst[0][position] > largest[0]:
                largest = (worst[0][position], name, edge)
        print(f"FAIL klayout {view} extent {arguments.level}: {name}, {counted(len(found), 'shape')} past the outline "
              f"({', '.join(edges)}), for example {micron(layout, found[0][1])} in {found[0][2]}")
    total = sum(len(found) for found in offenders.values())
    print(f"FAIL klayout {view} extent {arguments.level}: {counted(total, 'shape')} on {len(offenders)} of {layers} "
          f"layers past the outline {outline} of {arguments.def_file}, largest overhang "
          f"{largest[0] * layout.dbu:.3f} um ({largest[1]} {largest[2]}), {source}")
    return 1


def lef_extent(arguments, layout_def, platform):
    """PORT and OBS shapes of the abstract, read without the layer map so that each lands once."""
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef")]
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.lef, options)
    cell = layout.cell(arguments.level)
    if cell is None:
        raise RuntimeError(f"no macro {arguments.level} in {arguments.lef}")

    # the outline and the reader's own pin labels are left out
    outline = [index for index in layout.layer_indexes() if layout.get_info(index).name == config.cell_outline_layer]
    if len(outline) != 1:
        raise RuntimeError(f"no {config.cell_outline_layer} layer read from {arguments.lef}")
    labels = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()
              and all(shape.is_text() for shape in cell.shapes(index).each())]
    skip = set(outline + labels)

    # one shape for each RECT and POLYGON of the macro, or a shape may have been dropped
    text = open(arguments.lef).read()
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % ((re.escape(arguments.level),) * 2), text, re.M | re.S)
    statements = len(re.findall(r"^\s*(?:RECT|POLYGON)\b", macro.group(1), re.M)) if macro else 0
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes() if index not in skip)
    if shapes != statements:
        raise RuntimeError(f"{shapes} shapes read from {arguments.lef} against {statements} "
                           "RECT and POLYGON statements")

    found = beyond_outline(layout, cell, layout_def["die"], skip, lambda info: info.name)
    return (layout, *found, f"{statements} PORT and OBS shapes")


def gds_extent(layout, cell, layers, layout_def, platform):
    names = layer_names(os.path.join(platform, "sg13g2.lyp"))
    marker = layout.find_layer(*layers["DIEAREA"]["outline"])

    def name_of(info):
        number = f"{info.layer}/{info.datatype}"
        return f"{names[(info.layer, info.datatype)]} {number}" if (info.layer, info.datatype) in names else number

    found = beyond_outline(layout, cell, layout_def["die"], {marker}, name_of)
    return (layout, *found, f"{len(cell.called_cells())} cells flattened, "
            f"outline layer {'/'.join(map(str, layers['DIEAREA']['outline']))} left out")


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
        return [f"gds: top cells {[cell.name for cell in tops]}, not {arguments.level} alone"], "", layout, None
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
    return problems, summary, layout, cell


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
        gds_problems, gds_summary, layout, cell = check_gds(arguments, layers, layout_def)
        extents = [("lef", lef_extent(arguments, layout_def, platform))]
        if cell is not None:
            extents.append(("gds", gds_extent(layout, cell, layers, layout_def, platform)))
    except (OSError, RuntimeError, KeyError, ElementTree.ParseError, def_pins.DefError) as error:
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
    for view, found in extents:
        status = report_outline(arguments, view, layout_def["die"], *found) or status
    if cell is None:
        print(f"FAIL klayout gds extent {arguments.level}: not checked without a single top cell")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
