#!/usr/bin/env python3
"""Target netlist of a functional ECO: the new synthesized netlist with the
routed layout's scan kept (flop masters, chain order, lockup latches and the
scan outputs), so that a netlist update changes only the function.

eco_target.py NEW_SYNTH.v ROUTED.v SCAN_ENABLE_PORT OUT.v
"""
import re
import sys

BUFFER_MASTERS = re.compile(r'sg13g2_(buf|dlygate|dlyb)\w*$')
INVERTER_MASTERS = re.compile(r'sg13g2_inv_\d+$')
FLOP_MASTERS = re.compile(r'sg13g2_s?dfrbpq?_\d$')
LOCKUP_MASTER = 'sg13g2_dllrq_1'


def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\[', '[').replace('\\]', ']').strip()


def written(net):
    return net + ' ' if net.startswith('\\') else net


def split_module(path):
    text = open(path).read()
    start = text.index('module')
    header_end = text.index(');', start) + 2
    end = text.rindex('endmodule')
    return text[:header_end], text[header_end:end], text[end:]


def statements(body):
    # escaped names end at white space, so a ';' never sits inside one
    return [s for s in (part.strip() for part in body.split(';')) if s]


INSTANCE = re.compile(r'^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)', re.S)


def parse_instances(body):
    instances = {}
    order = []
    for text in statements(body):
        if re.match(r'(input|output|inout|wire|assign)\b', text):
            order.append((None, text))
            continue
        match = INSTANCE.match(text)
        if not match:
            sys.exit(f'eco_target: cannot read statement: {text[:120]}')
        master, name, pins = match.groups()
        connections = {pin: net for pin, net in PIN.findall(pins)}
        instances[plain(name)] = (master, name, connections)
        order.append((plain(name), text))
    return instances, order


def drivers(instances):
    driven = {}
    for name, (master, _, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ('X', 'Y', 'Q', 'L_HI', 'L_LO', 'GCLK'):
                driven[plain(net)] = (name, pin)
    return driven


def trace(net, instances, driven):
    """Source of a scan net through buffers and inverter pairs: ('port', name)
    or ('cell', instance)."""
    steps = 0
    inversions = 0
    while True:
        if plain(net) not in driven:
            source = ('port', plain(net))
            break
        name, pin = driven[plain(net)]
        master = instances[name][0]
        if BUFFER_MASTERS.match(master) or INVERTER_MASTERS.match(master):
            inversions += bool(INVERTER_MASTERS.match(master))
            net = instances[name][2]['A']
            steps += 1
            if steps > 64:
                sys.exit(f'eco_target: buffer chain too long at {name}')
            continue
        source = ('cell', name)
        break
    if inversions % 2:
        sys.exit(f'eco_target: a scan net is inverted on its way from {source[1]}')
    return source


def main():
    synth_path, routed_path, enable_port, out_path = sys.argv[1:5]
    _, routed_body, _ = split_module(routed_path)
    routed, _ = parse_instances(routed_body)
    routed_driven = drivers(routed)
    header, synth_body, footer = split_module(synth_path)
    # synthesis numbers its gates and nets afresh, so that a new gate could
    # take the name of a routed one that the update removes; new names get a
    # prefix of their own
    synth_body = re.sub(r'(?<![\w$\\])_(\d+)_(?![\w$])', r'eco_\1_', synth_body)
    synth, order = parse_instances(synth_body)

    routed_flops = {n: v for n, v in routed.items() if FLOP_MASTERS.match(v[0])}
    synth_flops = {n: v for n, v in synth.items() if FLOP_MASTERS.match(v[0])}

    # a register whose enable synthesis now writes as logic keeps its name up
    # to the kind that synthesis appends ($_DFFE_ against $_DFF_); it takes the
    # routed register's name, where exactly one register of that stem differs
    synth_name = {n: n for n in synth_flops}
    only_routed = [n for n in routed_flops if n not in synth_flops]
    only_synth = [n for n in synth_flops if n not in routed_flops]
    for name in only_synth:
        stem = name.split('$_', 1)[0]
        match = [n for n in only_routed if n.split('$_', 1)[0] == stem]
        twins = [n for n in only_synth if n.split('$_', 1)[0] == stem]
        if '$_' in name and len(match) == 1 and len(twins) == 1:
            master, _, pins = synth_flops.pop(name)
            del synth_name[name]
            synth_name[match[0]] = name
            synth_flops[match[0]] = (master, routed_flops[match[0]][1], pins)
    renamed = sum(1 for routed_name, name in synth_name.items() if routed_name != name)
    if set(routed_flops) != set(synth_flops):
        missing = sorted(set(routed_flops) ^ set(synth_flops))[:10]
        sys.exit(f'eco_target: registers differ between the netlists, such as {missing}')
    lockups = {n: v for n, v in routed.items() if v[0] == LOCKUP_MASTER}

    def scan_source(net):
        kind, name = trace(net, routed, routed_driven)
        if kind == 'port':
            if not name.startswith('scan_in'):
                sys.exit(f'eco_target: a chain starts at {name}')
            return name
        if name in routed_flops:
            q = synth_flops[name][2].get('Q')
            if not q:
                sys.exit(f'eco_target: register {name} has no output net')
            return q
        if name in lockups:
            return f'{name}_q'
        sys.exit(f'eco_target: a chain runs through {name} ({routed[name][0]})')

    added = []
    for name, (master, _, pins) in sorted(lockups.items()):
        kind, source = trace(pins['D'], routed, routed_driven)
        if kind != 'cell' or source not in routed_flops:
            sys.exit(f'eco_target: lockup {name} is not fed by a register')
        source_pins = synth_flops[source][2]
        added.append(f'  wire {name}_q;\n  wire {name}_hi;\n'
                     f'  sg13g2_tiehi {name}_tie (\n    .L_HI({name}_hi)\n  );\n'
                     f'  {LOCKUP_MASTER} {name} (\n    .D({written(source_pins["Q"])}),\n'
                     f'    .GATE_N({written(source_pins["CLK"])}),\n    .RESET_B({name}_hi),\n    .Q({name}_q)\n  );\n')

    new_text = {}
    for name, (routed_master, _, routed_pins) in routed_flops.items():
        kind, port = trace(routed_pins['SCE'], routed, routed_driven)
        if kind != 'port' or port != enable_port:
            sys.exit(f'eco_target: scan enable of {name} comes from {port}')
        master, escaped, pins = synth_flops[name]
        pins = dict(pins)
        pins['SCD'] = scan_source(routed_pins['SCD'])
        pins['SCE'] = enable_port
        body = ',\n'.join(f'    .{pin}({written(net)})' for pin, net in pins.items())
        new_text[synth_name[name]] = f'{routed_master} {escaped} (\n{body}\n  )'

    # scan outputs: the buffers that synthesis put on them take the chain's end
    outputs = {}
    for name, (master, escaped, pins) in synth.items():
        if BUFFER_MASTERS.match(master) and plain(pins.get('X', '')).startswith('scan_out'):
            port = plain(pins['X'])
            end = scan_source(port) if port in routed_driven else None
            if end is None:
                sys.exit(f'eco_target: {port} has no driver in the routed netlist')
            outputs[port] = end
            new_text[name] = f'{master} {escaped} (\n    .X({written(pins["X"])}),\n    .A({written(end)})\n  )'
    if not outputs:
        sys.exit('eco_target: no scan output found in the new netlist')

    with open(out_path, 'w') as out:
        out.write('// generated by scripts/eco_target.py from the new synthesized netlist and\n')
        out.write('// the routed netlist; not edited by hand\n')
        out.write(header)
        out.write('\n')
        for name, text in order:
            out.write('  ' + (new_text.get(name, text) if name else text) + ' ;\n')
        out.write(''.join(added))
        out.write(footer)
    print(f'eco_target: {len(new_text) - len(outputs)} registers with scan, '
          f'{renamed} of them renamed to the routed register of their stem, '
          f'{len(added)} lockup latches, scan outputs {sorted(outputs)}')


if __name__ == '__main__':
    main()
