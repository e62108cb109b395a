import re


class DefError(Exception):
    pass


def _section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if start is None or end is None:
        raise DefError(f"no {name} section")
    return text[start.end():end.start()]


def read(path):
    """Die box, pins and special wires of a DEF.

    Pins map a name to a dict with net, direction, use and shapes, each shape
    a (layer, x1, y1, x2, y2) tuple in die coordinates. Special wires map a
    net to its (layer, x1, y1, x2, y2) wire shapes, vias left out.
    """
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if units is None or die is None or design is None:
        raise DefError(f"{path}: no UNITS, DIEAREA or DESIGN line")
    dbu = float(units.group(1))
    layout = {
        "design": design.group(1),
        "dbu": dbu,
        "die": tuple(int(value) / dbu for value in die.groups()),
        "pins": _pins(_section(text, "PINS"), dbu),
        "straps": _special_wires(_section(text, "SPECIALNETS"), dbu),
    }
    return layout


def _pins(section, dbu):
    pins = {}
    for statement in section.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise DefError(f"cannot read pin statement '{' '.join(words[:6])}'")
        name = words[1]
        pin = pins.setdefault(name, {"net": None, "direction": "", "use": "SIGNAL", "shapes": []})
        pending = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
                index += 2
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
                index += 2
            elif word == "USE":
                pin["use"] = words[index + 1]
                index += 2
            elif word == "LAYER":
                layer = words[index + 1]
                coordinates = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
                if len(coordinates) != 4:
                    raise DefError(f"pin {name}: cannot read its LAYER shape")
                pending.append((layer, *coordinates))
                index += 10
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orientation != "N":
                    raise DefError(f"pin {name}: orientation {orientation} is not handled")
                for layer, x1, y1, x2, y2 in pending:
                    pin["shapes"].append((layer, (x + x1) / dbu, (y + y1) / dbu, (x + x2) / dbu, (y + y2) / dbu))
                pending = []
                index += 6
            else:
                index += 1
        if pending:
            raise DefError(f"pin {name} is not placed")
    return pins


def _special_wires(section, dbu):
    wires = {}
    net = None
    for line in section.split("\n"):
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            wires.setdefault(net, [])
        path = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", line)
        if path and net is not None:
            layer, width = path.group(1), int(path.group(2))
            x1, y1 = int(path.group(3)), int(path.group(4))
            x2 = x1 if path.group(5) == "*" else int(path.group(5))
            y2 = y1 if path.group(6) == "*" else int(path.group(6))
            half = width // 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            elif x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                raise DefError(f"special wire of {net} on {layer} is not straight")
            wires[net].append((layer, *(value / dbu for value in box)))
        rect = re.search(r"(?:ROUTED|NEW) (\S+) \d+ (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
        if rect and net is not None:
            x, y = int(rect.group(2)), int(rect.group(3))
            dx1, dy1, dx2, dy2 = (int(rect.group(index)) for index in range(4, 8))
            wires[net].append((rect.group(1), (x + dx1) / dbu, (y + dy1) / dbu, (x + dx2) / dbu, (y + dy2) / dbu))
    return wires


def merged_straps(shapes, layer):
    """Shapes of one layer merged into whole straps: pieces inside a wider
    shape are dropped, and pieces of one band that touch are joined."""
    boxes = sorted({shape[1:] for shape in shapes if shape[0] == layer})
    kept = [box for box in boxes if not any(
        other != box and other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]
        for other in boxes)]
    bands = {}
    for x1, y1, x2, y2 in kept:
        bands.setdefault((y1, y2), []).append((x1, x2))
    merged = []
    for (y1, y2), spans in bands.items():
        spans.sort()
        start, end = spans[0]
        for x1, x2 in spans[1:]:
            if x1 <= end:
                end = max(end, x2)
            else:
                merged.append((start, y1, end, y2))
                start, end = x1, x2
        merged.append((start, y1, end, y2))
    return sorted(merged, key=lambda box: (box[1], box[0]))


def _rounded(shape):
    return (shape[0], *(round(value, 3) for value in shape[1:]))


def expected_pins(layout, supply_layer=None):
    """Pin shapes that an abstract of the layout must carry: the DEF's own,
    or for supply pins with supply_layer given, the merged straps there."""
    expected = {}
    for name, pin in layout["pins"].items():
        if supply_layer and pin["use"] in ("POWER", "GROUND"):
            shapes = [(supply_layer, *box) for box in merged_straps(layout["straps"].get(pin["net"], []), supply_layer)]
        else:
            shapes = pin["shapes"]
        expected[name] = sorted({_rounded(shape) for shape in shapes})
    return expected


def compare_pins(expected, found):
    """Problems between two {pin: [(layer, x1, y1, x2, y2)]} maps."""
    problems = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            problems.append(f"pin {name} is missing")
        elif name not in expected:
            problems.append(f"pin {name} is not in the layout")
        else:
            want = sorted({_rounded(shape) for shape in expected[name]})
            have = sorted({_rounded(shape) for shape in found[name]})
            if want != have:
                missing = [shape for shape in want if shape not in have]
                extra = [shape for shape in have if shape not in want]
                problems.append(f"pin {name}: {len(missing)} shapes missing (first {missing[:1]}), "
                                f"{len(extra)} not in the layout (first {extra[:1]})")
    return problems
