#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
import tomllib

SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
PLAIN_FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}
LOCKUP = "sg13g2_dllrq_1"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def tcl_settings(path):
    """Plain 'set name value' lines of a settings file, braced lists joined,
    after those of the files that it sources."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^source (\S+)\s*$", text, re.M):
        settings.update(tcl_settings(match.group(1)))
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)\s*$", text, re.M | re.S):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def tcl_list(value):
    items, depth, word = [], 0, ""
    for char in value:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                items.append(word)
                word = ""
                continue
        if char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_pin_centres(path, macro_name):
    """Centre x of each pin of one LEF macro."""
    centres, inside, pin = {}, False, None
    for line in open(path):
        words = line.split()
        if words[:2] == ["MACRO", macro_name]:
            inside = True
        elif inside and words[:1] == ["PIN"]:
            pin = words[1]
        elif inside and pin and words[:1] == ["RECT"] and pin not in centres:
            centres[pin] = ((float(words[1]) + float(words[3])) / 2, (float(words[2]) + float(words[4])) / 2)
        elif inside and words[:1] == ["END"] and words[1:2] == [macro_name]:
            break
    return centres


def def_statements(path, section):
    """Statements of one DEF section, each as its list of words."""
    statements, inside, words = [], False, []
    for line in open(path):
        stripped = line.split()
        if not inside:
            if stripped[:1] == [section]:
                inside = True
            continue
        if stripped[:2] == ["END", section]:
            break
        words.extend(stripped)
        if words and words[-1] == ";":
            statements.append(words)
            words = []
    return statements


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, label, detail=""):
        print(f"{'pass' if condition else 'FAIL'} {label}{': ' + detail if detail else ''}")
        if not condition:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description="placed level against its floorplan and scan settings; exits 1 on any miss")
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--blocks", default="build")
    parser.add_argument("--limits", help="limits file, by default signoff/LEVEL.limits.toml")
    arguments = parser.parse_args()

    level = arguments.level
    settings = tcl_settings(f"flow/{level}.tcl")
    limits = tomllib.load(open(arguments.limits or f"signoff/{level}.limits.toml", "rb"))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram_dir, "lef", macro + ".lef") for macro in tcl_list(settings["sram_macros"])]
    blocks = tcl_list(settings.get("blocks", ""))
    lefs += [os.path.join(arguments.blocks, block, "abstract.lef") for block in blocks]
    sizes = lef_sizes(lefs)
    check = Check()

    # design as placed
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", open(arguments.def_file).read()).groups()]
    dbu = 1000.0
    die_width, die_height = die[2] / dbu, die[3] / dbu
    components = {}
    for words in def_statements(arguments.def_file, "COMPONENTS"):
        name, master = words[1], words[2]
        status = next((w for w in words if w in ("PLACED", "FIXED", "FIRM", "COVER", "UNPLACED")), "UNPLACED")
        if status == "UNPLACED":
            components[name] = (master, None, None, None)
            continue
        index = words.index(status)
        x, y, orient = float(words[index + 2]) / dbu, float(words[index + 3]) / dbu, words[index + 5]
        components[name] = (master, x, y, orient)
    pins = {}
    for words in def_statements(arguments.def_file, "PINS"):
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        placed = next((w for w in words if w in ("PLACED", "FIXED")), None)
        position = None
        if placed:
            index = words.index(placed)
            position = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu)
        pins[words[1]] = (layer, position, "SPECIAL" in words)
    nets = {}
    for words in def_statements(arguments.def_file, "NETS"):
        name = words[1]
        head = words[:words.index("+")] if "+" in words else words
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(head))
        nets[name] = members
    blockages = [" ".join(words) for words in def_statements(arguments.def_file, "BLOCKAGES")]

    def box(name):
        master, x, y, orient = components[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def overlaps(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    macros = [name for name, value in components.items() if value[0] in tcl_list(settings["sram_macros"]) + blocks]
    # fill cells of a routed layout take no part in utilization
    cells = [name for name in components if name not in macros and not re.match(r"sg13g2_(fill|decap)_", components[name][0])]

    # every instance placed
    unplaced = [name for name, value in components.items() if value[1] is None]
    check.expect(not unplaced, "placement", f"{len(unplaced)} unplaced instances")

    # utilization: cells and SRAMs over the core (the rows' extent), the top's
    # less its partitions; the top's die adds a margin without rows
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", open(arguments.def_file).read(), re.M)
    row_height = 3.78
    core = (min(int(r[0]) for r in rows) / dbu, min(int(r[1]) for r in rows) / dbu,
            max(int(r[0]) + int(r[3]) * int(r[5]) for r in rows) / dbu, max(int(r[1]) for r in rows) / dbu + row_height)
    cell_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in cells)
    area_of = lambda name: (box(name)[2] - box(name)[0]) * (box(name)[3] - box(name)[1])
    sram_area = sum(area_of(name) for name in macros if components[name][0] not in blocks)
    partition_area = sum(area_of(name) for name in macros if components[name][0] in blocks)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - partition_area
    utilization = (cell_area + sram_area) / core_area
    target = float(settings["target_utilization"])
    check.expect(utilization >= target, "utilization", f"{utilization:.3f} (cells and SRAMs over {'the core less the partitions' if blocks else 'the core'}), target {target:.2f}")
    area_mm2 = die_width * die_height / 1e6
    if not blocks:
        check.expect(True, "outline", f"{die_width:.2f} x {die_height:.2f} um")
    else:
        check.expect(area_mm2 <= 7.0, "outline", f"{die_width:.2f} x {die_height:.2f} um, {area_mm2:.3f} mm2 of 7")

    # keep-outs: no cell on a macro or its halo
    halo = float(settings.get("bank_halo", "2.0"))
    macro_boxes = [(name, box(name)) for name in macros]
    intruders = []
    for name in cells:
        if components[name][1] is None:
            continue
        cell_box = box(name)
        for macro, macro_box in macro_boxes:
            grown = (macro_box[0] - halo + 0.01, macro_box[1] - halo + 0.01, macro_box[2] + halo - 0.01, macro_box[3] + halo - 0.01)
            if overlaps(cell_box, grown):
                intruders.append(f"{name} on {macro}")
    check.expect(not intruders, "keep-outs", f"{len(intruders)} cells within {halo} um of a macro" + (f" (first {intruders[0]})" if intruders else ""))
    hard = []
    for blockage in blockages:
        if "PLACEMENT" in blockage and "PARTIAL" not in blockage and "SOFT" not in blockage:
            corners = [float(v) / dbu for v in re.findall(r"-?\d+", blockage.split("RECT")[1])[:4]]
            hard.append(tuple(corners))
    inside = [name for name in cells if components[name][1] is not None and any(overlaps(box(name), b) for b in hard)]
    check.expect(len(hard) >= 2 and not inside, "placement blockages kept", f"{len(hard)} blockages, {len(inside)} cells on them")

    if level == "llr_port":
        # replay banks: a column at the west edge, two facing pairs
        banks = sorted(macros, key=lambda name: components[name][2])
        orients = [components[name][3] for name in banks]
        check.expect(orients == ["FS", "N", "FS", "N"], "bank orientation", " ".join(orients))
        west = all(components[name][1] < 20.0 for name in banks)
        check.expect(west, "bank column at the west edge")
        channels = [box(banks[i + 1])[1] - box(banks[i])[3] for i in (0, 2)]
        check.expect(all(abs(c - float(settings["bank_channel"])) < 1.0 for c in channels), "bank channels", " ".join(f"{c:.2f}" for c in channels))
        column = box(banks[3])[3] - box(banks[0])[1]
        middle = (box(banks[3])[3] + box(banks[0])[1]) / 2
        check.expect(abs(middle - die_height / 2) < 5.0, "bank column centred", f"{column:.1f} um tall, centre {middle:.1f} of {die_height / 2:.1f}")

        # lane pins in order at the middle of the south edge, others on the north edge
        lane = tcl_list(settings["lane_pins"])
        positions = [pins.get(pin, (None, None, False))[1] for pin in lane]
        check.expect(all(p is not None and p[1] < 1.0 for p in positions), "lane pins on the south edge")
        xs = [p[0] for p in positions if p is not None]
        check.expect(xs == sorted(xs) and len(set(xs)) == len(xs), "lane pin order", f"{lane[0]} at {xs[0]:.2f} to {lane[-1]} at {xs[-1]:.2f}")
        centre = (xs[0] + xs[-1]) / 2
        check.expect(abs(centre - die_width / 2) < 5.0, "lane pins centred", f"{centre:.2f} of {die_width / 2:.2f}")
        north = [name for name, (layer, position, special) in pins.items() if name not in lane and not special]
        off = [name for name in north if pins[name][1] is None or pins[name][1][1] < die_height - 1.0]
        check.expect(not off, "other pins on the north edge", f"{len(north)} pins" + (f", {off[0]} is not" if off else ""))
        supply = [layer for name, (layer, position, special) in pins.items() if special]
        supply_layer = limits["routing"]["top_supply_layer"]
        check.expect(supply and all(layer == supply_layer for layer in supply), "supply pins", f"on {supply_layer}")
    else:
        # partitions stand on the rows along the south edge, all R0, channels between ports 0-1 and 2-3
        ports = sorted([name for name in macros if components[name][0] in blocks], key=lambda name: components[name][1])
        check.expect(len(ports) == 4, "partitions", f"{len(ports)} placed")
        check.expect(all(components[name][3] == "N" for name in ports), "partition orientation", " ".join(components[name][3] for name in ports))
        gap = float(settings["south_gap"]) + float(tcl_list(settings["core_margin"])[0])
        check.expect(all(abs(components[name][2] - gap) < 0.01 for name in ports), "partitions on the south edge",
                     f"at y = {gap:.2f} um, above the core margin, the lane and gap rows")
        gaps = [box(ports[i + 1])[0] - box(ports[i])[2] for i in range(3)]
        check.expect(gaps[0] <= 40.0 and gaps[2] <= 40.0, "channels between partitions", " ".join(f"{g:.2f}" for g in gaps))
        hub_left, hub_right = box(ports[1])[2], box(ports[2])[0]
        srams = sorted([name for name in macros if components[name][0] not in blocks], key=lambda name: components[name][2])
        orients = [components[name][3] for name in srams]
        check.expect(orients == ["FS", "N"] * 3, "hub SRAM orientation", " ".join(orients))
        inside = all(box(name)[0] >= hub_left and box(name)[2] <= hub_right for name in srams)
        check.expect(inside, "hub SRAMs in the hub column", f"{hub_left:.1f} to {hub_right:.1f}")
        band_bottom = max(box(name)[3] for name in ports)
        check.expect(max(box(name)[3] for name in srams) <= band_bottom + 0.01, "hub SRAMs below the band")

        # lane pins under their partition's pins, hub buses between, the rest west in the band
        port_lef = os.path.join(arguments.blocks, blocks[0], "abstract.lef")
        centres = lef_pin_centres(port_lef, blocks[0])
        misplaced, south_order = [], []
        for number, port in enumerate(ports):
            for pin, (x, y) in centres.items():
                found = re.match(r"^(rx_data|rx_clk|tx_data|tx_clk)(.*)$", pin)
                if not found:
                    continue
                name = f"{found.group(1)}_{number}{found.group(2)}"
                position = pins.get(name, (None, None, False))[1]
                expected = components[port][1] + x
                if position is None or position[1] > 1.0 or abs(position[0] - expected) > 0.5:
                    misplaced.append(name)
                else:
                    south_order.append((position[0], number))
        check.expect(not misplaced, "lane pins under the partition pins", f"{len(misplaced)} off" + (f", first {misplaced[0]}" if misplaced else ""))
        hub = [name for name in pins if name.startswith(("hub_in_", "up_out_"))]
        hub_x = [pins[name][1][0] for name in hub if pins[name][1] and pins[name][1][1] < 1.0]
        check.expect(len(hub_x) == len(hub) and all(hub_left < x < hub_right for x in hub_x), "hub pins on the south edge of the hub column", f"{len(hub_x)} of {len(hub)}")
        last_hub_in = max(pins[name][1][0] for name in hub if name.startswith("hub_in_"))
        first_up_out = min(pins[name][1][0] for name in hub if name.startswith("up_out_"))
        check.expect(last_hub_in < first_up_out, "hub_in before up_out from the west")
        groups = [number for x, number in sorted(south_order)]
        check.expect(groups == sorted(groups), "south edge order by port")

        rest = [name for name, (layer, position, special) in pins.items()
                if not special and name not in hub and not re.match(r"^(rx_data|rx_clk|tx_data|tx_clk)_\d", name)]
        west = [name for name in rest if pins[name][1] and pins[name][1][0] < 1.0 and pins[name][1][1] >= band_bottom]
        check.expect(len(west) == len(rest), "other pins on the west edge of the band", f"{len(west)} of {len(rest)}")

        # hub buses west to east and the west pins north to south, each bus from its highest bit
        def ordered(names):
            found = []
            for name in names:
                bits = [(int(m.group(1)), pin) for pin in pins for m in [re.match(re.escape(name) + r"\[(\d+)\]$", pin)] if m]
                found += [name] if name in pins else [pin for bit, pin in sorted(bits, reverse=True)]
            return found
        for label, names, axis, step in (("hub pin order", "hub_pin_order", 0, 1), ("west pin order", "west_pin_order", 1, -1)):
            expected = ordered(tcl_list(settings[names]))
            placed = [pins[name][1] for name in expected if pins[name][1] is not None]
            values = [position[axis] * step for position in placed]
            rising = len(placed) == len(expected) and all(a < b for a, b in zip(values, values[1:]))
            first_miss = next((expected[i + 1] for i in range(len(values) - 1) if values[i] >= values[i + 1]), None)
            check.expect(rising, label, f"{len(expected)} pins, {expected[0]} to {expected[-1]}" + (f", out of order at {first_miss}" if first_miss else ""))
        listed = set(ordered(tcl_list(settings["hub_pin_order"])) + ordered(tcl_list(settings["west_pin_order"])))
        unlisted = [name for name in rest + hub if name not in listed]
        check.expect(not unlisted, "every hub and west pin in a pin order", f"{len(unlisted)} not" + (f", first {unlisted[0]}" if unlisted else ""))

    # read registers in the channel beside the pins of their SRAM
    srams = [name for name in macros if components[name][0] in tcl_list(settings["sram_macros"])]
    channel = float(settings.get("bank_channel", settings.get("hub_pair_channel", "80")))
    far, count = [], 0
    for net, members in nets.items():
        sources = [instance for instance, pin in members if instance in srams and "DOUT" in pin]
        if not sources:
            continue
        sram_box = box(sources[0])
        edge = sram_box[3] if components[sources[0]][3] == "FS" else sram_box[1]
        for instance, pin in members:
            if pin == "D" and components.get(instance, ("",))[0] in SCAN_FLOPS:
                count += 1
                register = box(instance)
                centre_y = (register[1] + register[3]) / 2
                if abs(centre_y - edge) > channel / 2 or register[0] < sram_box[0] - 1 or register[2] > sram_box[2] + 1:
                    far.append(instance)
    check.expect(count > 0 and not far, "read registers beside their SRAM", f"{count - len(far)} of {count} within {channel / 2:.0f} um of the pin edge")

    # routing layers: settings against the locked limits, pins within them
    routing = settings["routing_layers"].split("-")
    top_layer = limits["routing"]["top_layer"]
    check.expect(routing[-1] == top_layer, "routing layers", f"{settings['routing_layers']}, limit {top_layer}")
    high = [name for name, (layer, position, special) in pins.items()
            if not special and layer and LAYERS.index(layer) > LAYERS.index(top_layer)]
    check.expect(not high, "signal pins within the routing layers", f"{len(high)} above {top_layer}")

    # scan: every flop swapped, chains from scan_in to scan_out
    plain = [name for name in cells if components[name][0] in PLAIN_FLOPS]
    check.expect(not plain, "scan flops", f"{len(plain)} flops without scan")
    flops = {name for name in cells if components[name][0] in SCAN_FLOPS}
    output_net, port_net = {}, {}
    for net, members in nets.items():
        for instance, pin in members:
            if instance == "PIN":
                port_net[pin] = net
            elif pin in ("Q", "X", "Y"):
                output_net[instance] = net

    def sinks(net):
        """Loads of a net that see its true value, through the buffers and inverter pairs of repair."""
        found, pending = [], [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            for instance, pin in nets[net]:
                master = components.get(instance, ("",))[0]
                if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A" and instance in output_net:
                    pending.append((output_net[instance], inverted))
                elif master.startswith("sg13g2_inv_") and pin == "A" and instance in output_net:
                    pending.append((output_net[instance], 1 - inverted))
                elif not inverted:
                    found.append((instance, pin))
        return found

    enabled = {instance for instance, pin in sinks(port_net[settings["scan_enable_port"]]) if pin == "SCE"}
    check.expect(flops and flops <= enabled, "scan enable", f"{len(enabled & flops)} of {len(flops)} flops")
    chained = set()
    pattern = settings["sync_first_stage"]
    for chain in tcl_list(settings["scan_chains"]):
        source, sink = tcl_list(chain)
        net, length, last, visited = port_net.get(source), 0, None, set()
        while net is not None:
            loads = sinks(net)
            if ("PIN", sink) in loads:
                break
            step = [(i, p) for i, p in loads if (p == "SCD" and i in flops) or (p == "D" and components.get(i, ("",))[0] == LOCKUP)]
            if len(step) != 1 or step[0][0] in visited:
                net = None
                break
            instance = step[0][0]
            visited.add(instance)
            if instance in flops:
                length += 1
                last = instance
                chained.add(instance)
            net = output_net.get(instance)
        complete = net is not None and length > 0
        check.expect(complete, f"chain {source} to {sink}", f"{length} flops")
        if complete:
            check.expect(not fnmatch.fnmatchcase(last, pattern), f"chain {sink} end", f"{last}")
    check.expect(chained == flops, "every scan flop on a chain", f"{len(chained)} of {len(flops)}")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
