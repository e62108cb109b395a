#!/usr/bin/env python3
"""usage: views_bad_input.py swap-pins DEF OUT PIN PIN
       views_bad_input.py shift-slack TABLE OUT PORT CHECK NANOSECONDS
       views_bad_input.py move-rect LEF OUT LAYER MICRONS
       views_bad_input.py move-shape GDS DEF OUT LAYER/DATATYPE MICRONS"""

import re
import sys

import def_pins


def swap_pins(def_file, out, first, second):
    text = open(def_file).read()
    start, end = text.index("\nPINS "), text.index("\nEND PINS")
    section = text[start:end]
    places = {}
    for name in (first, second):
        statement = re.search(r"\n    - %s \+ NET [^;]*?\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % re.escape(name), section)
        if statement is None:
            sys.exit(f"bad input: no placed pin {name} in {def_file}")
        places[name] = statement
    a, b = places[first], places[second]
    if a.start() > b.start():
        a, b = b, a

    # each pin takes the other's placement point, its shapes unchanged
    def moved(match, other):
        return match.group(0)[:match.start(2) - match.start(0)] + f"{other.group(2)} {other.group(3)}" + \
            match.group(0)[match.end(3) - match.start(0):]
    section = section[:a.start()] + moved(a, b) + section[a.end():b.start()] + moved(b, a) + section[b.end():]
    with open(out, "w") as handle:
        handle.write(text[:start] + section + text[end:])
    print(f"bad input {out}: {first} and {second} swapped")


def shift_slack(table, out, port, check, nanoseconds):
    lines = open(table).read().split("\n")
    hits = 0
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 4 and fields[0] == port and fields[2] == check and fields[3] != "none":
            fields[3] = f"{float(fields[3]) + nanoseconds:.4f}"
            lines[index] = "\t".join(fields)
            hits += 1
    if hits != 1:
        sys.exit(f"bad input: {port} {check} is timed {hits} times in {table}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"bad input {out}: {port} {check} moved by {nanoseconds:+.3f} ns")


def move_rect(lef, out, layer, microns):
    """The first RECT on the layer, in a PORT or OBS, moved in y to start below the macro's origin."""
    lines = open(lef).read().split("\n")
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            shift = y1 + microns
            moved = (x1, y1 - shift, x2, y2 - shift)
            lines[index] = line[:line.index("RECT")] + "RECT  " + " ".join(f"{value:g}" for value in moved) + " ;"
            break
    else:
        sys.exit(f"bad input: no RECT on {layer} in {lef}")
    with open(out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"bad input {out}: {layer} RECT {x1:g} {y1:g} {x2:g} {y2:g} moved by {-shift:+.3f} um in y")


def move_shape(gds, def_file, out, layer, microns):
    """The top cell's shape on the layer nearest the die's south edge, moved to reach past it."""
    # loaded here only, as the other commands run under python3, which need not have it
    import klayout.db as db

    die = def_pins.read(def_file)["die"]
    layout = db.Layout()
    layout.read(gds)
    cell = layout.top_cells()[0]
    number, datatype = (int(value) for value in layer.split("/"))
    index = layout.find_layer(number, datatype)
    shapes = [] if index is None else [shape for shape in cell.shapes(index).each() if not shape.is_text()]
    if not shapes:
        sys.exit(f"bad input: no {layer} shape in {cell.name} of {gds}")
    shape = min(shapes, key=lambda item: item.bbox().bottom)
    before = shape.dbbox()
    shift = shape.bbox().bottom - round((die[1] - microns) / layout.dbu)
    shape.transform(db.Trans(db.Vector(0, -shift)))
    layout.write(out)
    print(f"bad input {out}: {layer} shape ({before.left:g} {before.bottom:g} {before.right:g} {before.top:g}) "
          f"of {cell.name} moved by {-shift * layout.dbu:+.3f} um in y")


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "swap-pins":
        swap_pins(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "shift-slack":
        shift_slack(*sys.argv[2:6], float(sys.argv[6]))
    elif len(sys.argv) == 6 and sys.argv[1] == "move-rect":
        move_rect(*sys.argv[2:5], float(sys.argv[5]))
    elif len(sys.argv) == 7 and sys.argv[1] == "move-shape":
        move_shape(*sys.argv[2:6], float(sys.argv[6]))
    else:
        sys.exit(__doc__)
