#!/usr/bin/env python3
"""usage: views_bad_input.py swap-pins DEF OUT PIN PIN
       views_bad_input.py shift-slack TABLE OUT PORT CHECK NANOSECONDS"""

import re
import sys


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


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "swap-pins":
        swap_pins(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "shift-slack":
        shift_slack(*sys.argv[2:6], float(sys.argv[6]))
    else:
        sys.exit(__doc__)
