#!/usr/bin/env python3
"""usage: chain_trace.py --top MODULE --out DIR NETLIST..."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LATCH = re.compile(r"sg13g2_dll\w*$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SEQUENTIAL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = tokens(handle.read())
        position = 0
        module = None
        while position < len(stream):
            word = stream[position]
            if word == "module":
                module = Module(stream[position + 1])
                modules[module.name] = module
                position = stream.index(";", position) + 1
            elif word == "endmodule":
                module = None
                position += 1
            elif module is None:
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                end = stream.index(";", position)
                declaration = stream[position + 1:end]
                width = None
                if declaration and declaration[0] == "[":
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    if width:
                        module.ranges[name] = width
                    if word != "wire":
                        module.directions[name] = word
                        module.ports.append(name)
                position = end + 1
            elif word == "assign":
                end = stream.index(";", position)
                equal = stream.index("=", position)
                module.assigns.append((stream[position + 1:equal], stream[equal + 1:end]))
                position = end + 1
            else:
                end = stream.index(";", position)
                statement = stream[position:end]
                position = end + 1
                if len(statement) < 3 or statement[2] != "(":
                    raise SystemExit(f"unparsed statement in {module.name}: {' '.join(statement[:8])}")
                module.instances.append((statement[0], statement[1], connections(statement[3:-1])))
    return modules


def connections(items):
    pins = {}
    position = 0
    while position < len(items):
        if items[position] == ",":
            position += 1
            continue
        if items[position] != ".":
            raise SystemExit(f"positional connection is not supported: {' '.join(items[:8])}")
        pin = items[position + 1]
        depth = 0
        start = position + 2
        for index in range(start, len(items)):
            if items[index] == "(":
                depth += 1
            elif items[index] == ")":
                depth -= 1
                if depth == 0:
                    pins[pin] = items[start + 1:index]
                    position = index + 1
                    break
    return pins


def expression_bits(module, items):
    bits = []
    position = 0
    if items and items[0] == "{":
        items = items[1:-1]
    while position < len(items):
        item = items[position]
        if item == ",":
            position += 1
            continue
        if "'" in item:
            size, value = item.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            width = int(size) if size else 32
            bits.extend(f"const{(number >> shift) & 1}" for shift in reversed(range(width)))
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == "[":
            if items[position + 3] == ":":
                high, low = int(items[position + 2]), int(items[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{item}[{index}]" for index in range(high, low + step, step))
                position += 6
            else:
                bits.append(f"{item}[{items[position + 2]}]")
                position += 4
            continue
        if item in module.ranges:
            high, low = module.ranges[item]
            step = -1 if high >= low else 1
            bits.extend(f"{item}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(item)
        position += 1
    return bits


def port_bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Design:

    def __init__(self, modules, name):
        self.module = modules[name]
        self.loads = defaultdict(list)
        self.outputs = {}
        self.flops = []
        self.sequential = []
        for cell, instance, pins in self.module.instances:
            bits = {pin: expression_bits(self.module, items) for pin, items in pins.items()}
            if SCAN_FLOP.match(cell):
                self.flops.append(instance)
            elif SEQUENTIAL.match(cell):
                self.sequential.append(instance)
            for pin, nets in bits.items():
                for index, net in enumerate(nets):
                    self.loads[net].append((cell, instance, pin, len(nets) - 1 - index, bits))
        alias = {}
        for left, right in self.module.assigns:
            for target, source in zip(expression_bits(self.module, left), expression_bits(self.module, right)):
                alias[target] = source
        ports = set()
        for port in self.module.ports:
            if self.module.directions[port] == "output":
                for bit in port_bits(self.module, port):
                    self.outputs.setdefault(alias.get(bit, bit), []).append(bit)
                    ports.add(bit)
        for target, source in alias.items():
            if target not in ports:
                self.loads[source].append(("assign", target, "A", 0, {"X": [target]}))


def follow(designs, modules, scope, net, invert, visited):
    # scan inputs that a net reaches through buffers, inverters, assigns and ports
    design = designs[scope[-1][0]]
    key = (tuple(instance for _, instance, _ in scope), net)
    if key in visited:
        return []
    visited.add(key)
    sinks = []
    for port in design.outputs.get(net, []):
        if len(scope) == 1:
            if port.startswith("scan_out"):
                sinks.append(("port", port, scope, invert))
        else:
            base, _, index = port.partition("[")
            bits = scope[-1][2].get(base)
            if bits:
                position = len(bits) - 1 - int(index.rstrip("]")) if index else 0
                sinks.extend(follow(designs, modules, scope[:-1], bits[position], invert, visited))
    for cell, instance, pin, bit, bits in design.loads.get(net, []):
        if SCAN_FLOP.match(cell) and pin == "SCD":
            sinks.append(("flop", instance, scope, invert, bits["Q"][0] if "Q" in bits else None))
        elif LATCH.match(cell) and pin == "D":
            sinks.append(("latch", instance, scope, invert, bits["Q"][0] if "Q" in bits else None))
        elif BUFFER.match(cell) and pin == "A" and "X" in bits:
            sinks.extend(follow(designs, modules, scope, bits["X"][0], invert, visited))
        elif INVERTER.match(cell) and pin == "A" and "Y" in bits:
            sinks.extend(follow(designs, modules, scope, bits["Y"][0], not invert, visited))
        elif cell == "assign":
            sinks.extend(follow(designs, modules, scope, bits["X"][0], invert, visited))
        elif cell in modules and pin == "scan_in":
            inner = modules[cell]
            target = port_bits(inner, "scan_in")
            entry = target[len(target) - 1 - bit]
            sinks.extend(follow(designs, modules, scope + [(cell, instance, bits)], entry, invert, visited))
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = parse(arguments.netlists)
    if arguments.top not in modules:
        raise SystemExit(f"FAIL chain trace: no module {arguments.top}")
    designs = {name: Design(modules, name) for name in modules
               if any(SCAN_FLOP.match(cell) for cell, _, _ in modules[name].instances)}
    for name in modules:
        designs.setdefault(name, Design(modules, name))

    top = modules[arguments.top]
    inputs = port_bits(top, "scan_in")
    errors = []
    chains = []
    for input_bit in sorted(inputs, key=lambda bit: int(bit.split("[")[1].rstrip("]"))):
        chain = int(input_bit.split("[")[1].rstrip("]"))
        scope = [(arguments.top, arguments.top, {})]
        net = input_bit
        invert = False
        members = []
        visited = set()
        output = None
        while True:
            sinks = follow(designs, modules, scope, net, invert, visited)
            if len(sinks) != 1:
                where = members[-1][0] if members else input_bit
                names = ", ".join(sink[1] for sink in sinks[:4]) or "nothing"
                errors.append(f"chain {chain}: after {where} the scan data reaches {len(sinks)} scan inputs ({names})")
                break
            sink = sinks[0]
            kind, instance, scope, invert = sink[:4]
            path = ".".join([name for _, name, _ in scope[1:]] + [instance.lstrip("\\")])
            if kind == "port":
                output = instance
                break
            members.append((path, kind, invert))
            if sink[4] is None:
                errors.append(f"chain {chain}: {path} has no Q connection")
                break
            net = sink[4]
        flops = sum(1 for member in members if member[1] == "flop")
        latches = sum(1 for member in members if member[1] == "latch")
        chains.append({"chain": chain, "input": input_bit, "members": members, "flops": flops,
                       "latches": latches, "invert": invert, "output": output})

    # every scan flop on exactly one chain
    seen = defaultdict(int)
    for chain in chains:
        for path, kind, _ in chain["members"]:
            if kind == "flop":
                seen[path] += 1
    everything = []
    others = []

    def collect(module_name, prefix):
        design = designs[module_name]
        everything.extend(prefix + flop.lstrip("\\") for flop in design.flops)
        others.extend(prefix + cell.lstrip("\\") for cell in design.sequential)
        for cell, instance, _ in modules[module_name].instances:
            if cell in modules:
                collect(cell, prefix + instance.lstrip("\\") + ".")

    collect(arguments.top, "")
    missing = [flop for flop in everything if seen[flop] == 0]
    repeated = [flop for flop, count in seen.items() if count > 1]
    on_chain = {path for chain in chains for path, kind, _ in chain["members"] if kind == "latch"}
    unstitched = [cell for cell in others if cell not in on_chain]
    if unstitched:
        errors.append(f"{len(unstitched)} flops or latches without scan, e.g. {', '.join(unstitched[:5])}")
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, e.g. {', '.join(missing[:5])}")
    if repeated:
        errors.append(f"{len(repeated)} scan flops are on more than one chain, e.g. {', '.join(repeated[:5])}")
    for chain in chains:
        expected = f"scan_out[{chain['chain']}]"
        if chain["output"] is not None and chain["output"] != expected:
            errors.append(f"chain {chain['chain']}: scan_in[{chain['chain']}] ends at {chain['output']}")

    with open(f"{arguments.out}/chains.txt", "w") as report:
        for chain in chains:
            for position, (path, kind, invert) in enumerate(chain["members"]):
                report.write(f"{chain['chain']} {position} {kind} {int(invert)} {path}\n")
    complete = [chain for chain in chains if chain["output"] is not None]
    with open(f"{arguments.out}/chains.svh", "w") as header:
        header.write("// written by tests/gate/chain_trace.py from " + " ".join(arguments.netlists) + "\n")
        header.write(f"localparam int CHAIN_COUNT = {len(inputs)};\n")
        lengths = {chain["chain"]: chain["flops"] for chain in complete}
        inverts = {chain["chain"]: int(chain["invert"]) for chain in complete}
        header.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
                     + ", ".join(str(lengths.get(index, 0)) for index in range(len(inputs))) + "};\n")
        header.write("localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{"
                     + ", ".join(str(inverts.get(index, 0)) for index in range(len(inputs))) + "};\n")

    for chain in chains:
        state = "complete" if chain["output"] is not None else "cut"
        print(f"chain {chain['chain']}: {chain['flops']} flops, {chain['latches']} lockup latches, "
              f"{'inverting' if chain['invert'] else 'non-inverting'}, {state}")
    print(f"scan flops in the netlist: {len(everything)}, on chains: {sum(seen.values())}")
    for error in errors:
        print(f"ERROR {error}")
    if errors or len(complete) != len(inputs):
        print("FAIL chain trace")
        return 1
    print("PASS chain trace")
    return 0


if __name__ == "__main__":
    sys.exit(main())
