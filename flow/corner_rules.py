#!/usr/bin/env python3
"""Extraction rules of one corner: the kit's nominal rules with every capacitance scaled."""
import os
import sys

CAPACITANCE_TABLES = {"OVER", "UNDER", "OVERUNDER", "DIAGUNDER"}


def scale_rules(source, target, factor):
    table = None
    # sessions of one corner may start together, so the file is replaced whole
    partial = f"{target}.{os.getpid()}"
    with open(source) as rules, open(partial, "w") as out:
        for line in rules:
            words = line.split()
            if len(words) >= 3 and words[0] == "Metal":
                table = words[2]
            elif table in CAPACITANCE_TABLES and len(words) == 4 and words[0][0].isdigit():
                # distance, coupling, fringe, resistance
                coupling = float(words[1]) * factor
                fringe = float(words[2]) * factor
                line = f"{words[0]} {coupling:.6g} {fringe:.6g} {words[3]}\n"
            out.write(line)
    os.replace(partial, target)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: corner_rules.py NOMINAL.rules OUT.rules FACTOR")
    scale_rules(sys.argv[1], sys.argv[2], float(sys.argv[3]))
