#!/usr/bin/env python3
"""usage: bad_netlist.py cut NETLIST CHAINS_TXT CHAIN OUT
       bad_netlist.py bypass NETLIST CHAINS_TXT CHAIN OUT
       bad_netlist.py unreset NETLIST MODULE OUTPUT_BIT OUT"""

import re
import sys

import chain_trace


def rewrite_pin(text, instance, pin, value):
    name = re.escape(instance)
    pattern = re.compile(r"(\s" + name + r"\s*\((?:[^;]*?))\." + pin + r"\(([^()]*)\)", re.S)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"FAIL bad netlist: no pin {pin} on {instance}")
    print(f"{instance}: {pin} was {match.group(2).strip()}, now {value}")
    return text[:match.start()] + match.group(1) + f".{pin}({value})" + text[match.end():]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def read_pin(text, instance, pin):
    pattern = re.compile(r"\s" + re.escape(instance) + r"\s*\((?:[^;]*?)\." + pin + r"\(([^()]*)\)", re.S)
    match = pattern.search(text)
    if match is None:
        raise SystemExit(f"FAIL bad netlist: no pin {pin} on {instance}")
    value = match.group(1).strip()
    return value + " " if value.startswith("\\") else value


def chain_flops(chains, chain):
    members = []
    with open(chains) as handle:
        for line in handle:
            number, _, kind, _, path = line.split(maxsplit=4)
            if int(number) == chain and kind == "flop":
                path = path.strip()
                if path.startswith("u_port_"):
                    path = path.split(".", 1)[1]
                members.append(path)
    if len(members) < 3:
        raise SystemExit(f"FAIL bad netlist: chain {chain} has too few flops in {chains}")
    return members


# the middle flop of a traced chain takes its scan input from a constant
def cut(netlist, chains, chain, out):
    members = chain_flops(chains, chain)
    middle = len(members) // 2
    with open(netlist) as handle:
        text = handle.read()
    print(f"chain {chain}: flop {middle} of {len(members)} cut from its predecessor")
    with open(out, "w") as handle:
        handle.write(rewrite_pin(text, escaped(members[middle]), "SCD", "1'b0"))


# the flop after the middle one takes the middle one's scan input, so the
# chain is one flop shorter and still complete
def bypass(netlist, chains, chain, out):
    members = chain_flops(chains, chain)
    middle = len(members) // 2
    with open(netlist) as handle:
        text = handle.read()
    source = read_pin(text, escaped(members[middle]), "SCD")
    print(f"chain {chain}: flop {middle} of {len(members)} ({members[middle]}) left out of the chain")
    with open(out, "w") as handle:
        handle.write(rewrite_pin(text, escaped(members[middle + 1]), "SCD", source))


# the flop behind an output port, through buffers and inverters, loses its reset
def unreset(netlist, module_name, output_bit, out):
    modules = chain_trace.parse([netlist])
    module = modules[module_name]
    drivers = {}
    for cell, instance, pins in module.instances:
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                for net in chain_trace.expression_bits(module, pins[pin]):
                    drivers[net] = (cell, instance, pins)
    net = output_bit
    while True:
        if net not in drivers:
            raise SystemExit(f"FAIL bad netlist: {net} has no cell driver")
        cell, instance, pins = drivers[net]
        if chain_trace.SCAN_FLOP.match(cell):
            break
        if not (chain_trace.BUFFER.match(cell) or chain_trace.INVERTER.match(cell)):
            raise SystemExit(f"FAIL bad netlist: {output_bit} is driven through {cell} {instance}")
        net = chain_trace.expression_bits(module, pins["A"])[0]
    with open(netlist) as handle:
        text = handle.read()
    print(f"{output_bit} is driven by {instance.lstrip(chr(92))}")
    with open(out, "w") as handle:
        handle.write(rewrite_pin(text, instance + " " if instance.startswith("\\") else instance, "RESET_B", "1'b1"))


if __name__ == "__main__":
    if len(sys.argv) == 6 and sys.argv[1] == "cut":
        cut(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5])
    elif len(sys.argv) == 6 and sys.argv[1] == "bypass":
        bypass(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5])
    elif len(sys.argv) == 6 and sys.argv[1] == "unreset":
        unreset(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        raise SystemExit(__doc__)
