#!/usr/bin/env python3

import argparse
import sys

import def_pins

SUPPLY_LAYER = "TopMetal2"


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="supply pins of a block's abstract LEF on its TopMetal2 straps")
    parser.add_argument("raw_lef")
    parser.add_argument("def_file")
    parser.add_argument("lef")
    arguments = parser.parse_args()

    layout = def_pins.read(arguments.def_file)
    supplies = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        sys.exit(f"views_lef: {arguments.def_file} has no supply pins")
    straps = {}
    for name, pin in supplies.items():
        straps[name] = def_pins.merged_straps(layout["straps"].get(pin["net"], []), SUPPLY_LAYER)
        if not straps[name]:
            sys.exit(f"views_lef: {name} has no {SUPPLY_LAYER} straps in {arguments.def_file}")

    lines = open(arguments.raw_lef).read().split("\n")
    out = []
    index = 0
    replaced = set()
    obstruction_layers = []
    while index < len(lines):
        line = lines[index]
        words = line.split()

        # supply pin: its ports become the straps, the chip's only connection
        if words[:1] == ["PIN"] and len(words) == 2 and words[1] in supplies:
            name = words[1]
            end = lines.index(f"  END {name}", index)
            use = next((entry.split()[1] for entry in lines[index:end] if entry.split()[:1] == ["USE"]), None)
            if use is None:
                sys.exit(f"views_lef: PIN {name} of {arguments.raw_lef} has no USE")
            out += [line, "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {SUPPLY_LAYER} ;"]
            out += [f"        RECT  {' '.join(number(value) for value in box)} ;" for box in straps[name]]
            out += ["    END", lines[end]]
            replaced.add(name)
            index = end + 1
            continue

        # obstructions stop at TopMetal1, which is as high as signals go
        if words == ["OBS"]:
            end = next(position for position in range(index + 1, len(lines)) if lines[position].split() == ["END"])
            out.append(line)
            keep = True
            for entry in lines[index + 1:end]:
                if entry.split()[:1] == ["LAYER"]:
                    layer = entry.split()[1]
                    keep = layer != SUPPLY_LAYER
                    if keep:
                        obstruction_layers.append(layer)
                if keep:
                    out.append(entry)
            out.append(lines[end])
            index = end + 1
            continue

        out.append(line)
        index += 1

    missing = set(supplies) - replaced
    if missing:
        sys.exit(f"views_lef: {arguments.raw_lef} has no PIN for {' '.join(sorted(missing))}")
    if not obstruction_layers:
        sys.exit(f"views_lef: {arguments.raw_lef} has no obstructions")
    with open(arguments.lef, "w") as handle:
        handle.write("\n".join(out))
    print(f"views_lef: {', '.join(f'{name} on {len(straps[name])} straps' for name in sorted(straps))}, "
          f"obstructions on {' '.join(obstruction_layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
