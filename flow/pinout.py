#!/usr/bin/env python3
"""Writes doc/pinout.rst from the final DEF, and fails where the layout's pad order differs from the interface."""
import argparse
import re
import sys

SIDES = {"w": "West", "n": "North", "e": "East", "s": "South"}


def read_def(path):
    """Die, components, pins and the connections of every net, from a DEF."""
    die = None
    components = {}
    pins = {}
    nets = {}
    section = None
    net = None
    pin = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = re.match(r"^\s+- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name, master, x, y, orientation = found.groups()
                    components[name] = {"master": master, "x": int(x), "y": int(y), "orientation": orientation}
            elif section == "PINS":
                found = re.match(r"^\s+- (\S+) \+ NET (\S+)", line)
                if found:
                    pin = found.group(1)
                    pins[pin] = {"net": found.group(2)}
                for key, value in re.findall(r"\+ (DIRECTION|USE|LAYER) (\w+)", line):
                    pins[pin][key.lower()] = value if key == "LAYER" else value.lower()
            elif section in ("SPECIALNETS", "NETS"):
                found = re.match(r"^\s+- (\S+)", line)
                if found:
                    net = found.group(1)
                    nets.setdefault(net, [])
                if net and not re.match(r"^\s+(\+|NEW)", line):
                    nets[net].extend(re.findall(r"\( (\S+) (\S+) \)", line))
                if re.search(r"\+ (ROUTED|FIXED|SHAPE|USE)|;\s*$", line):
                    net = None
    return die, dbu, components, pins, nets


def read_pad_cells(path):
    """Pins of each pad cell in the Liberty: direction, drive, related supply and the bonded supply pin."""
    text = open(path).read()
    cells = {}
    for found in re.finditer(r"\bcell \((\w+)\) \{", text):
        depth = 0
        for index in range(found.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[found.end():index]
        cell = {"pins": {}, "bonded_supply": None}
        for pin in re.finditer(r"\bpin \((\w+)\) \{(.*?)\n    \}", body, re.S):
            attributes = dict(re.findall(r"\n\s+(\w+) : \"?([\w.]+)\"?;", pin.group(2)))
            cell["pins"][pin.group(1)] = attributes
        for supply in re.finditer(r"\bpg_pin \((\w+)\) \{([^}]*)\}", body):
            if re.search(r"is_pad : true", supply.group(2)):
                cell["bonded_supply"] = supply.group(1)
        cells[found.group(1)] = cell
    return cells


def read_interface(path):
    """Pads of each side in order, from the pinout table of the interface document."""
    text = open(path).read()
    table = text[text.index("\nPinout\n"):]
    order = {}
    side = None
    for line in table.splitlines()[1:]:
        found = re.match(r"^(West|North|East|South)\s+\d+\s+(.*)$", line)
        if found:
            side = found.group(1)
            order[side] = []
            entries = found.group(2)
        elif side and re.match(r"^\s{6,}\S", line):
            entries = line.strip()
        elif side and line.startswith("="):
            break
        else:
            continue
        for entry in [entry.strip() for entry in entries.split(",") if entry.strip()]:
            bus = re.match(r"^(\w+)\[(\d+)\.\.(\d+)\]$", entry)
            if bus:
                order[side].extend(f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1))
            else:
                order[side].append(entry)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--pad-lib", required=True, help="Liberty of the pad cells")
    parser.add_argument("--bondpad-lef", required=True, help="LEF of the bond pad")
    parser.add_argument("--interface", required=True, help="interface document with the inherited pinout")
    parser.add_argument("--pad-regex", default=r"u_pad_([nsew])([0-9]+)_", help="pad instance names")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, dbu, components, pins, nets = read_def(arguments.def_file)
    cells = read_pad_cells(arguments.pad_lib)
    bond_size = [float(value) for value in
                 re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(arguments.bondpad_lef).read()).groups()]
    problems = []

    # Supplies joined to every instance's pin of that name
    global_supplies = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "*":
                global_supplies[pin] = net
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "*":
                net_of[(instance, pin)] = net

    # Pads with their bond pads, by side and position
    pads = []
    for name, component in components.items():
        found = re.match(arguments.pad_regex, name)
        if not found:
            continue
        bond = components.get(f"IO_BOND_{name}")
        if bond is None:
            problems.append(f"{name} has no bond pad")
            continue
        x = bond["x"] / dbu + bond_size[0] / 2
        y = bond["y"] / dbu + bond_size[1] / 2
        distances = {"w": x, "e": die[0] / dbu - x, "s": y, "n": die[1] / dbu - y}
        side = min(distances, key=distances.get)
        if side != found.group(1):
            problems.append(f"{name} lies on the {SIDES[side].lower()} side")
        cell = cells.get(component["master"])
        if cell is None:
            problems.append(f"{name}: no {component['master']} in the pad library")
            continue
        bond_net = net_of.get((f"IO_BOND_{name}", "pad"))
        if cell["bonded_supply"]:
            port = global_supplies.get(cell["bonded_supply"])
            if port != bond_net:
                problems.append(f"{name} feeds {port}, and its bond pad is on {bond_net}")
            direction = pins[port]["use"] if port in pins else "supply"
            drive = ""
            domain = ""
        else:
            port = net_of.get((name, "pad"))
            if port not in pins or pins[port]["net"] != bond_net:
                problems.append(f"{name}: pad pin on {port}, bond pad on {bond_net}")
            direction = pins.get(port, {}).get("direction", "")
            current = cell["pins"]["pad"].get("drive_current")
            drive = f"{float(current):g} mA" if current else ""
            supplies = [global_supplies.get(attributes["related_power_pin"], "?")
                        for pin, attributes in sorted(cell["pins"].items(), key=lambda item: item[0] != "pad")
                        if "related_power_pin" in attributes]
            domain = " / ".join(dict.fromkeys(supplies))
        pads.append({"name": name, "side": side, "number": int(found.group(2)), "port": port or "?",
                     "direction": direction, "cell": component["master"], "drive": drive, "domain": domain,
                     "x": x, "y": y})

    # Order along each side: south and north from west to east, west and east from south to north
    by_side = {}
    for side in SIDES:
        placed = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["y"] if side in "we" else pad["x"])
        for position, pad in enumerate(placed, 1):
            if pad["number"] != position:
                problems.append(f"{pad['name']} is pad {position} of its side")
        by_side[side] = placed

    # The inherited order of the interface document
    expected = read_interface(arguments.interface)
    for side, title in SIDES.items():
        found = [pad["port"] for pad in by_side[side]]
        if found != expected.get(title):
            for position in range(max(len(found), len(expected.get(title, [])))):
                layout = found[position] if position < len(found) else "none"
                interface = expected[title][position] if position < len(expected.get(title, [])) else "none"
                if layout != interface:
                    problems.append(f"{title} pad {position + 1}: {layout} in the layout, {interface} in the interface")

    if problems:
        for problem in problems:
            print(f"pinout: {problem}", file=sys.stderr)
        sys.exit(1)

    # Document
    supplies = {}
    for pad in pads:
        if not pad["drive"] and not pad["domain"]:
            supplies.setdefault(pad["port"], []).append(pad)
    signal_count = len(pads) - sum(len(members) for members in supplies.values())
    core = [net for net in supplies if net in ("VDD", "VSS")]
    layer = " and ".join(sorted({pin["layer"] for pin in pins.values() if "layer" in pin}))
    text = [
        ".. Generated by flow/pinout.py from the final DEF and the pad library. Do not edit.",
        "",
        "==================",
        "Pherkad-JXR pinout",
        "==================",
        "",
        f"The die is {die[0] / dbu:g} um by {die[1] / dbu:g} um, with {len(pads)} pads in a ring: {signal_count} signal pads, "
        f"{sum(len(supplies[net]) for net in core)} core supply pads and "
        f"{sum(len(members) for net, members in supplies.items() if net not in core)} I/O supply pads. "
        f"Every pad cell has its own {bond_size[0]:g} um bond pad on {layer} just outside it, and the coordinates below are the "
        "bond pad centres in um from the lower left corner of the die. The pads of each side are numbered as they "
        "are placed, south and north from west to east, west and east from south to north, which is the inherited "
        "order of the interface document.",
        "",
        "The domain column gives the supply of a signal pad's bond pad side and of its core side, and the drive "
        "column the drive current of an output pad.",
        "",
    ]
    columns = ["Pad", "Port", "Direction", "Pad cell", "Drive", "Domain", "X (um)", "Y (um)"]
    for side, title in SIDES.items():
        rows = [[f"{side.upper()}{pad['number']:02d}", pad["port"], pad["direction"], pad["cell"], pad["drive"],
                 pad["domain"], f"{pad['x']:.2f}", f"{pad['y']:.2f}"] for pad in by_side[side]]
        text += [f"{title} side", "=" * len(f"{title} side"), ""]
        text += table(columns, rows)
        text.append("")
    text += ["Supply pads", "===========", "",
             "The core pads feed VDD and VSS, and the I/O pads feed the pad ring's IOVDD and IOVSS. Each supply is one "
             "net across all of its pads.", ""]
    rows = []
    for net in sorted(supplies, key=lambda net: (net not in core, net)):
        members = supplies[net]
        counts = ", ".join(f"{sum(pad['side'] == side for pad in members)} {SIDES[side].lower()}" for side in SIDES)
        names = ", ".join(f"{pad['side'].upper()}{pad['number']:02d}" for side in SIDES for pad in by_side[side] if pad in members)
        rows.append([net, members[0]["cell"], str(len(members)), counts, names])
    text += table(["Net", "Pad cell", "Pads", "By side", "Positions"], rows)
    with open(arguments.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print(f"pinout: {len(pads)} pads written to {arguments.out}")


def table(columns, rows):
    widths = [max(len(cell) for cell in column) for column in zip(columns, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(columns), rule] + [line(row) for row in rows] + [rule]


if __name__ == "__main__":
    main()
