#!/usr/bin/env python3
"""Electromigration of the supply grid, from the sign-off drop analysis's current files."""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

TILE = 20.0
PINS_OF = {"BLOCK": "macro pin", "PAD": "pad cell", "COVER": "pad cell", "CORE": "cell pin"}


class Failure(Exception):
    pass


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer, as (TYPE, value or [(width or cut area, value)])."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        rule = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);(\s*TABLEENTRIES\s+([^;]*);)?", body)
        if not kind or not rule:
            continue
        words = rule.group(1).split()
        if len(words) == 1:
            limits[name] = (kind.group(1), float(words[0]))
        elif words[0] in ("WIDTH", "CUTAREA") and rule.group(3):
            keys = [float(word) for word in words[1:]]
            values = [float(word) for word in rule.group(3).split()]
            if len(keys) != len(values):
                raise Failure(f"{path}: the current table of {name} has {len(keys)} keys and {len(values)} values")
            limits[name] = (kind.group(1), list(zip(keys, values)))
        else:
            raise Failure(f"{path}: DCCURRENTDENSITY of {name} cannot be read: {rule.group(0).strip()}")
    if not limits:
        raise Failure(f"{path}: no layer has a DCCURRENTDENSITY")
    return limits


def read_stack(path):
    """Layers in order from the substrate up, and the least width of each routing layer."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    order = []
    widths = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        name, body = match.groups()
        order.append(name)
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        if width:
            widths[name] = float(width.group(1))
    return order, widths


def limit_of(rule, key):
    if isinstance(rule, float):
        return rule
    value = rule[0][1]
    for bound, entry in rule:
        if key >= bound:
            value = entry
    return value


def read_cells(paths):
    """Class, size and pin shapes of every macro in the cell, pad and macro LEFs."""
    masters = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", open(path).read())
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                shapes = []
                layer = None
                for statement in pin.group(2).split(";"):
                    words = statement.split()
                    while words and words[0] in ("PORT", "END", "CLASS"):
                        words = words[1:] if words[0] != "CLASS" else words[2:]
                    if not words:
                        continue
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] in ("RECT", "POLYGON") and layer:
                        values = [float(word) for word in words[1:] if not word.isalpha() and word != "MASK"]
                        if words[1] == "MASK":
                            values = values[1:]
                        xs, ys = values[0::2], values[1::2]
                        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                pins[pin.group(1)] = shapes
            masters[name] = {"class": kind.group(1) if kind else "CORE",
                             "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), "pins": pins}
    return masters


def place(box, origin, orient, size):
    """A master's box in the die, for DEF's orientations."""
    w, h = size
    corners = [(box[0], box[1]), (box[2], box[3])]
    moved = []
    for x, y in corners:
        x, y = {"N": (x, y), "S": (w - x, h - y), "FN": (w - x, y), "FS": (x, h - y),
                "W": (h - y, x), "E": (y, w - x), "FW": (y, x), "FE": (h - y, w - x)}[orient]
        moved.append((x + origin[0], y + origin[1]))
    (x1, y1), (x2, y2) = moved
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path, nets, masters):
    """Supply wires and vias of the named nets and the pin shapes on them, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    vias = {}
    block = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (block.group(1).split(";") if block else []):
        tokens = entry.split()
        if not tokens or tokens[0] != "-":
            continue
        fields = defaultdict(list)
        key = None
        for index, token in enumerate(tokens[2:], 2):
            if token == "+":
                key = tokens[index + 1]
            elif key:
                fields[key].append(token)
        if "VIARULE" in fields:
            cut = [float(value) / units for value in fields["CUTSIZE"][1:3]]
            bottom, cut_layer, top = fields["LAYERS"][1:4]
            spacing = [float(value) / units for value in fields["CUTSPACING"][1:3]]
            enclosure = [float(value) / units for value in fields["ENCLOSURE"][1:5]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["ROWCOL", "1", "1"])[1:3])
            origin = [float(value) / units for value in fields.get("ORIGIN", ["ORIGIN", "0", "0"])[1:3]]
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            boxes = [(bottom, (-width / 2 - enclosure[0], -height / 2 - enclosure[1], width / 2 + enclosure[0], height / 2 + enclosure[1])),
                     (top, (-width / 2 - enclosure[2], -height / 2 - enclosure[3], width / 2 + enclosure[2], height / 2 + enclosure[3]))]
            boxes = [(layer, (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])) for layer, box in boxes]
            vias[tokens[1]] = {"cut": cut_layer, "cuts": rows * columns, "metals": boxes}
        else:
            rects = []
            for match in re.finditer(r"\+\s*RECT\s+(\S+)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry):
                x1, y1, x2, y2 = (float(value) / units for value in match.groups()[1:])
                rects.append((match.group(1), (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            vias[tokens[1]] = {"rects": rects}

    placements = {}
    block = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s*(?:FIXED|PLACED)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)", block.group(1)):
        name, master, x, y, orient = match.groups()
        placements[name] = (master, (float(x) / units, float(y) / units), orient)

    wires = {net: defaultdict(list) for net in nets}
    placed_vias = {net: [] for net in nets}
    block = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for entry in block.group(1).split(";"):
        tokens = re.findall(r"\(|\)|[^\s()]+", entry)
        if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in nets:
            continue
        net = tokens[1]

        # Pins on the net: by name on every instance, or on one instance
        routed = tokens.index("+") if "+" in tokens else len(tokens)
        global_pins = set()
        instance_pins = defaultdict(set)
        for index in range(2, routed - 3):
            if tokens[index] == "(" and tokens[index + 3] == ")":
                if tokens[index + 1] == "*":
                    global_pins.add(tokens[index + 2])
                elif tokens[index + 1] != "PIN":
                    instance_pins[tokens[index + 1]].add(tokens[index + 2])
        for name, (master, origin, orient) in placements.items():
            cell = masters.get(master)
            if cell is None:
                continue
            for pin in (global_pins | instance_pins.get(name, set())) & cell["pins"].keys():
                for layer, box in cell["pins"][pin]:
                    wires[net][layer].append((place(box, origin, orient, cell["size"]), PINS_OF.get(cell["class"], "cell pin")))

        index = routed
        layer = None
        width = 0.0
        points = []

        def flush():
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = width / 2
                wires[net][layer].append(((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half), "grid"))

        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(tokens):
                flush()
                points = []
                layer = tokens[index + 1]
                try:
                    width = float(tokens[index + 2]) / units
                except ValueError:
                    raise Failure(f"{path}: a wire of {net} has no width: {' '.join(tokens[index:index + 6])}")
                index += 3
                continue
            if token == "RECT" and layer is not None:
                x1, y1, x2, y2 = (float(tokens[index + offset]) / units for offset in (3, 4, 7, 8))
                wires[net][tokens[index + 1]].append(((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "grid"))
                index += 10
                continue
            if token == "(" and layer is not None:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                last = points[-1] if points else (0.0, 0.0)
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                points.append((x, y))
                index = close + 1
                if index < len(tokens) and tokens[index] in vias:
                    name = tokens[index]
                    repeat, step = (1, 1), (0.0, 0.0)
                    index += 1
                    if index < len(tokens) and tokens[index] == "DO":
                        repeat = (int(tokens[index + 1]), int(tokens[index + 3]))
                        step = (float(tokens[index + 5]) / units, float(tokens[index + 6]) / units)
                        index += 7
                    for column in range(repeat[0]):
                        for row in range(repeat[1]):
                            placed_vias[net].append((name, x + column * step[0], y + row * step[1]))
                continue
            index += 1
        flush()
    pads = {name: (master, origin) for name, (master, origin, _) in placements.items() if master.startswith("sg13g2_IOPad")}
    return {"die": die, "vias": vias, "pads": pads, "wires": wires, "placed_vias": placed_vias}


class Index:
    """Boxes on one layer, bucketed by tile."""

    def __init__(self):
        self.tiles = defaultdict(list)

    def add(self, box, item):
        for tx in range(math.floor(box[0] / TILE), math.floor(box[2] / TILE) + 1):
            for ty in range(math.floor(box[1] / TILE), math.floor(box[3] / TILE) + 1):
                self.tiles[(tx, ty)].append((box, item))

    def near(self, x, y, reach):
        for tx in range(math.floor((x - reach) / TILE), math.floor((x + reach) / TILE) + 1):
            for ty in range(math.floor((y - reach) / TILE), math.floor((y + reach) / TILE) + 1):
                for box, item in self.tiles.get((tx, ty), ()):
                    if distance(box, x, y) <= reach:
                        yield box, item

    def at(self, x, y, slack=0.001):
        for box, item in self.tiles.get((math.floor(x / TILE), math.floor(y / TILE)), ()):
            if box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack:
                yield box, item


def section(index, x0, y0, x1, y1, slack=0.001):
    """Narrowest cross-section of the shapes that cover a segment, and the kind of shape there."""
    if x0 == x1 and y0 == y1:
        held = [(min(box[2] - box[0], box[3] - box[1]), kind) for box, kind in index.at(x0, y0)]
        return min(held, key=lambda item: item[0]) if held else None
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    if horizontal and y0 != y1 or not horizontal and x0 != x1:
        # A slanted segment, from a rail to a pin stub or within a pad: the best shape, or pair of touching
        # shapes, that holds both ends, at its narrower side
        starts = list(index.at(x0, y0))
        ends = list(index.at(x1, y1))
        far = {box for box, _ in ends}
        held = [(min(box[2] - box[0], box[3] - box[1]), kind) for box, kind in starts if box in far]
        if not held:
            held = [(min(a[2] - a[0], a[3] - a[1], b[2] - b[0], b[3] - b[1]), kind) for a, kind in starts for b, _ in ends
                    if a[0] <= b[2] + slack and b[0] <= a[2] + slack and a[1] <= b[3] + slack and b[1] <= a[3] + slack]
        return max(held, key=lambda item: item[0]) if held else None
    low, high = sorted((x0, x1) if horizontal else (y0, y1))
    line = y0 if horizontal else x0
    covering = {}
    for tile in range(math.floor(low / TILE), math.floor(high / TILE) + 1):
        key = (tile, math.floor(line / TILE)) if horizontal else (math.floor(line / TILE), tile)
        for box, kind in index.tiles.get(key, ()):
            start, stop, side0, side1 = (box[0], box[2], box[1], box[3]) if horizontal else (box[1], box[3], box[0], box[2])
            if side0 - slack <= line <= side1 + slack and start - slack <= high and stop + slack >= low:
                covering[box] = (max(start, low), min(stop, high), stop - start, side1 - side0, kind)
    cuts = sorted({low, high} | {item[0] for item in covering.values()} | {item[1] for item in covering.values()})
    narrowest = None
    for start, stop in zip(cuts, cuts[1:]):
        if stop - start <= slack:
            continue
        here = [item for item in covering.values() if item[0] - slack <= start and item[1] + slack >= stop]
        if not here:
            return None
        # Across a shape that runs the other way the current cannot use its length, so such a shape counts only
        # where nothing runs along the segment, as a short bridge between two shapes does.
        along = [(item[3], item[4]) for item in here if item[2] >= item[3]]
        width = max(along, key=lambda item: item[0]) if along else min(((item[3], item[4]) for item in here), key=lambda item: item[0])
        if narrowest is None or width[0] < narrowest[0]:
            narrowest = width
    return narrowest


def feed_box(index, x, y):
    """The square that a feed point stands for: as wide as the first wire under it, and kept on that wire."""
    under = [box for box, kind in index.at(x, y) if kind == "grid"]
    if not under:
        return None
    left, low, right, high = under[0]
    width = min(right - left, high - low)
    x = min(max(x - width / 2, left), right - width)
    y = min(max(y - width / 2, low), high - width)
    return (x, y, x + width, y + width)


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def read_currents(path):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise Failure(f"{path}: the header is not that of a current file: {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                amperes = float(row[6])
                if not math.isfinite(amperes):
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(amperes)))
            except ValueError:
                raise Failure(f"{path}, line {number} cannot be read: {','.join(row)}")
    if not rows:
        raise Failure(f"{path} holds no segment")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the drop analysis's folder, with NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the analysis read")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the DC current limits")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="cell, pad and macro LEFs")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--report", help="the sign-off run's report.json, for the workload's power")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="load over the workload's power")
    parser.add_argument("--share", type=float, default=0.70, help="share of the DC limit allowed")
    parser.add_argument("--volts", type=float, default=1.08)
    parser.add_argument("--west-pad-ma", type=float, default=85.0, help="least design current of each west pad")
    parser.add_argument("--pad-reach", type=float, default=200.0, help="um around a feed point that carry its pad's current")
    parser.add_argument("--pad-layers", nargs="+", default=["TopMetal1", "TopVia2", "TopMetal2"])
    parser.add_argument("--via-reach", type=float, default=6.0, help="um between a via row's nodes and the via's landings")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    try:
        return check(args)
    except (Failure, OSError) as failure:
        print(f"em: {failure}")
        print("EM FAIL")
        return 1


def check(args):
    limits = read_limits(args.tech_lef)
    order, widths = read_stack(args.tech_lef)
    for path in [args.def_file, args.config] + args.cell_lef:
        if not os.path.exists(path):
            raise Failure(f"{path} is missing")
    layout = read_def(args.def_file, args.nets, read_cells(args.cell_lef))
    sources = tomllib.load(open(args.config, "rb")).get("power", {}).get("sources", {})
    power_mw = None
    if args.report:
        if not os.path.exists(args.report):
            raise Failure(f"{args.report} is missing")
        # The drop analysis leaves the pads' own current out, so their power is taken off here too.
        figures = json.load(open(args.report)).get("figures", {})
        if "power_mw" in figures:
            power_mw = figures["power_mw"] - figures.get("pad_power_mw", 0.0)
    misses = []
    print(f"Supply current density at {args.scale:g} times the workload's power, against {100 * args.share:g}% "
          f"of the DC limits in {os.path.basename(args.tech_lef)}")
    if power_mw is not None:
        print(f"The workload takes {power_mw:.1f} mW without the pads, {power_mw / args.volts:.1f} mA a rail at {args.volts:g} V.")

    for net in args.nets:
        rows = read_currents(os.path.join(args.ir, f"{net}.current.csv"))
        if not layout["wires"][net]:
            raise Failure(f"{args.def_file} has no wires on {net}")

        # Every metal shape of the net, and the vias by their landings
        shapes = defaultdict(Index)
        for layer, placed in layout["wires"][net].items():
            for box, kind in placed:
                shapes[layer].add(box, kind)
        landings = defaultdict(Index)
        for name, x, y in layout["placed_vias"][net]:
            via = layout["vias"][name]
            if "rects" in via:
                cut_layers = {layer for layer, _ in via["rects"] if limits.get(layer, ("",))[0] == "CUT"}
                if len(cut_layers) != 1:
                    raise Failure(f"via {name} has cuts on {sorted(cut_layers)}")
                cut_layer = cut_layers.pop()
                cuts = sum(1 for layer, _ in via["rects"] if layer == cut_layer)
                metals = [(layer, box) for layer, box in via["rects"] if layer != cut_layer]
            else:
                cut_layer, cuts, metals = via["cut"], via["cuts"], via["metals"]
            record = {"cut": cut_layer, "cuts": cuts, "x": x, "y": y, "amperes": 0.0, "landings": {}}
            for layer, box in metals:
                placed = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                record["landings"][layer] = placed
                landings[layer].add(placed, record)
                shapes[layer].add(placed, "via landing")

        # A wire segment is judged at its narrowest cross-section. A via row goes to the via whose landings hold
        # both its ends, and each via's current is shared over its cuts. The pad cells' LEF shows their supply
        # rails only as stubs at the cell edges, so what the solver puts inside a pad cell is the kit's own and
        # is reported, not judged.
        results = []
        unplaced = []
        inside_cells = []
        vias_used = {}
        for layer0, x0, y0, layer1, x1, y1, amperes in rows:
            if layer0 == layer1:
                if layer0 not in limits:
                    raise Failure(f"layer {layer0} has no DC current limit")
                found = section(shapes[layer0], x0, y0, x1, y1)
                in_pad = {kind for _, kind in shapes[layer0].at(x0, y0)} & {kind for _, kind in shapes[layer0].at(x1, y1)}
                if found is None and "pad cell" in in_pad or found is not None and found[1] == "pad cell":
                    inside_cells.append((layer0, x0, y0, amperes))
                    continue
                if found is None:
                    unplaced.append((layer0, x0, y0, amperes))
                    continue
                width, kind = found
                limit_ma = limit_of(limits[layer0][1], width) * width
                results.append((amperes * 1e3 / limit_ma, layer0, kind, (x0 + x1) / 2, (y0 + y1) / 2, amperes, f"{width:.2f} um", limit_ma))
            else:
                # The solver's nodes can sit a little outside a via's landings, so the via that lies nearest
                # both ends takes the row.
                candidates = {id(record): record for _, record in landings[layer0].near(x0, y0, args.via_reach)
                              if layer1 in record["landings"]}
                ranked = sorted((distance(record["landings"][layer0], x0, y0) + distance(record["landings"][layer1], x1, y1),
                                 key, record) for key, record in candidates.items())
                if ranked and ranked[0][0] <= args.via_reach:
                    record = ranked[0][2]
                    record["amperes"] += amperes
                    vias_used[id(record)] = record
                    continue
                below = {kind for _, kind in shapes[layer0].at(x0, y0)}
                above = {kind for _, kind in shapes[layer1].at(x1, y1)}
                if "pad cell" in below & above:
                    inside_cells.append((f"{layer0}-{layer1}", x0, y0, amperes))
                else:
                    unplaced.append((f"{layer0}-{layer1}", x0, y0, amperes))
        for record in vias_used.values():
            kind, rule = limits.get(record["cut"], (None, None))
            if kind != "CUT":
                raise Failure(f"cut layer {record['cut']} has no DC current limit")
            limit_ma = limit_of(rule, 0.0) * record["cuts"]
            results.append((record["amperes"] * 1e3 / limit_ma, record["cut"], "grid via", record["x"], record["y"],
                            record["amperes"], f"{record['cuts']} cuts", limit_ma))

        if inside_cells:
            worst = max(inside_cells, key=lambda item: item[3])
            print(f"{net}: {len(inside_cells)} segments and vias inside pad cells are not judged, the largest "
                  f"{worst[3] * 1e3:.3f} mA ({worst[0]} at {worst[1]:.2f}, {worst[2]:.2f})")
        # A segment that lies on no shape is judged as the least wire of its layer, or a via as a single cut
        if unplaced:
            worst = max(unplaced, key=lambda item: item[3])
            print(f"{net}: {len(unplaced)} of {len(rows)} segments lie on no wire, pin or via and are judged as the "
                  f"least wire or a single cut, the largest {worst[3] * 1e3:.3f} mA on {worst[0]} at ({worst[1]:.2f}, {worst[2]:.2f})")
        for layer, x, y, amperes in unplaced:
            if "-" in layer:
                lower, upper = layer.split("-")
                between = order[min(order.index(lower), order.index(upper)) + 1:max(order.index(lower), order.index(upper))]
                cuts = [name for name in between if limits.get(name, ("",))[0] == "CUT"]
                if len(cuts) != 1:
                    raise Failure(f"no single cut layer lies between {lower} and {upper}")
                limit_ma = limit_of(limits[cuts[0]][1], 0.0)
                results.append((amperes * 1e3 / limit_ma, cuts[0], "no shape", x, y, amperes, "1 cut", limit_ma))
            else:
                if layer not in widths:
                    raise Failure(f"layer {layer} has no width in {args.tech_lef}")
                limit_ma = limit_of(limits[layer][1], widths[layer]) * widths[layer]
                results.append((amperes * 1e3 / limit_ma, layer, "no shape", x, y, amperes, f"{widths[layer]:.2f} um", limit_ma))

        # Current at each feed point, from the segments that leave the nodes under it
        nodes = defaultdict(set)
        incident = defaultdict(list)
        for index, (layer0, x0, y0, layer1, x1, y1, _) in enumerate(rows):
            nodes[layer0].add((x0, y0))
            nodes[layer1].add((x1, y1))
            incident[(layer0, x0, y0)].append(index)
            incident[(layer1, x1, y1)].append(index)
        feed_points = sources.get(net, [])
        if not feed_points:
            raise Failure(f"{args.config} gives no power.sources for {net}")
        supply_pad = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}.get(net)
        pads = [(name, origin) for name, (master, origin) in layout["pads"].items() if master == supply_pad]
        die = layout["die"]
        feeds = []
        for layer, x, y in feed_points:
            box = feed_box(shapes[layer], x, y)
            if box is None:
                raise Failure(f"{net}: the feed point {layer} ({x}, {y}) lies on no wire")
            inside = {(layer, px, py) for px, py in nodes[layer]
                      if box[0] - 0.001 <= px <= box[2] + 0.001 and box[1] - 0.001 <= py <= box[3] + 0.001}
            if not inside:
                near = min(nodes[layer], key=lambda point: math.hypot(point[0] - x, point[1] - y), default=None)
                if near is None:
                    raise Failure(f"{net}: no node on {layer} near the feed point ({x}, {y})")
                inside = {(layer, *near)}
            amperes = 0.0
            for node in inside:
                for index in incident[node]:
                    row = rows[index]
                    other = (row[3], row[4], row[5]) if (row[0], row[1], row[2]) == node else (row[0], row[1], row[2])
                    if other not in inside:
                        amperes += row[6]
            pad = min(pads, key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))[0] if pads else "none"
            edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            feeds.append((pad, min(edges, key=edges.get), layer, x, y, amperes))
        total = sum(feed[5] for feed in feeds)

        print()
        print(f"{net} supply pads")
        print(f"  {'pad':<16} {'side':<6} {'feed point, um':<24} {'workload mA':>12} {'design mA':>10}")
        for pad, side, layer, x, y, amperes in feeds:
            print(f"  {pad:<16} {side:<6} {f'{layer} {x:.0f}, {y:.0f}':<24} {amperes * 1e3:12.1f} {amperes * 1e3 * args.scale:10.1f}")
        print(f"  {'all':<16} {'':<6} {'':<24} {total * 1e3:12.1f} {total * 1e3 * args.scale:10.1f}")
        # A solver residual would show as extra current in the milliohm segments of the top metal, so the feed
        # points' total is set against what the load draws.
        if power_mw is not None:
            expected = power_mw / args.volts
            print(f"  note: the feed points carry {total * 1e3 / expected:.2f} times the {expected:.1f} mA that the workload draws")

        # Each segment at the design load. The ring and vias beside a west pad carry at least its least design
        # current, as the pad's connections are sized for that.
        west = []
        for pad, side, layer, x, y, amperes in feeds:
            if side == "west" and amperes > 0:
                scale = max(args.scale, args.west_pad_ma / (amperes * 1e3))
                west.append((x, y, scale))
                print(f"  the {', '.join(args.pad_layers)} segments within {args.pad_reach:g} um of {pad} are judged at "
                      f"{scale * amperes * 1e3:.1f} mA, {scale:.2f} times the workload")

        def scale_at(layer, x, y):
            scale = args.scale
            if layer in args.pad_layers:
                for fx, fy, pad_scale in west:
                    if math.hypot(x - fx, y - fy) <= args.pad_reach:
                        scale = max(scale, pad_scale)
            return scale

        judged = []
        for ratio, layer, kind, x, y, amperes, size, limit_ma in results:
            scale = scale_at(layer, x, y)
            judged.append((ratio * scale, layer, kind, x, y, amperes, size, limit_ma, scale))
        judged.sort(key=lambda item: item[0], reverse=True)
        over = [item for item in judged if item[0] > args.share]

        print()
        print(f"{net} worst segments")
        print(f"  {'layer':<10} {'shape':<12} {'at, um':<20} {'workload mA':>12} {'size':>10} {'limit mA':>9} {'scale':>6} {'of limit':>9}")
        for ratio, layer, kind, x, y, amperes, size, limit_ma, scale in judged[:args.worst]:
            print(f"  {layer:<10} {kind:<12} {f'{x:.1f}, {y:.1f}':<20} {amperes * 1e3:12.3f} {size:>10} {limit_ma:9.2f} {scale:6.2f} {100 * ratio:8.1f}%")
        by_layer = {}
        for ratio, layer, *_ in judged:
            by_layer[layer] = max(by_layer.get(layer, 0.0), ratio)
        print("  worst of each layer: " + ", ".join(f"{layer} {100 * ratio:.1f}%" for layer, ratio in sorted(by_layer.items())))
        print(f"  {len(judged)} wire segments and vias judged, {len(over)} over {100 * args.share:g}% of the limit")
        if over:
            misses.append(f"{net}: {len(over)} segments over {100 * args.share:g}% of the DC limit, the worst "
                          f"{100 * over[0][0]:.1f}% on {over[0][1]} ({over[0][2]}) at ({over[0][3]:.1f}, {over[0][4]:.1f})")
        print()

    for miss in misses:
        print(f"em: {miss}")
    if misses:
        print("EM FAIL")
        return 1
    print("EM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
