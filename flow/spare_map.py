#!/usr/bin/env python3
"""Map of the spare cell groups over the core, as a PNG, and a table of groups by region.

python3 flow/spare_map.py --def FINAL.def --lef MACRO.lef... --out MAP.png
"""
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent.parent / "checks"))
from drop_map import write_png  # noqa: E402

SCALE = 5.0
COLOURS = {"die": (235, 235, 235), "core": (255, 255, 255), "macro": (120, 120, 140), "spare": (200, 30, 30)}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    cells = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in components.split(";"):
        found = pattern.search(entry)
        if found:
            name, master, x, y, orient = found.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cells = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    spares = [cell for cell in cells if cell[0].startswith("spare_")]
    if not spares:
        raise SystemExit(f"spare_map: no spare_* cells in {args.def_file}")
    groups = collections.defaultdict(list)
    for name, master, x, y, orient in spares:
        groups[name.split("_")[1]].append((master, x, y))

    width = int((die[2] - die[0]) / SCALE)
    height = int((die[3] - die[1]) / SCALE)
    pixels = bytearray(COLOURS["die"] * (width * height))

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int((die[3] - y1) / SCALE)), min(height, int((die[3] - y0) / SCALE) + 1)):
            for column in range(max(0, int((x0 - die[0]) / SCALE)), min(width, int((x1 - die[0]) / SCALE) + 1)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # Core and SRAMs, then one square for each group
    fill(die[0] + 356, die[1] + 356, die[2] - 356, die[3] - 356, COLOURS["core"])
    for name, master, x, y, orient in cells:
        if master not in sizes or not master.startswith("RM_"):
            continue
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        fill(x, y, x + w, y + h, COLOURS["macro"])
    for group, members in groups.items():
        x = sum(member[1] for member in members) / len(members)
        y = sum(member[2] for member in members) / len(members)
        fill(x - 12, y - 12, x + 12, y + 12, COLOURS["spare"])
    write_png(args.out, width, height, (pixels[y * width * 3:(y + 1) * width * 3] for y in range(height)))

    masters = collections.Counter(member[0] for members in groups.values() for member in members)
    print(f"spare_map: {len(groups)} groups, {len(spares)} cells, map in {args.out}")
    for master, count in sorted(masters.items()):
        print(f"  {master:18s} {count}")


if __name__ == "__main__":
    main()
