#!/usr/bin/env python3
"""Static drop map of one supply net, from the voltage file of a sign-off run's drop analysis.

python3 checks/drop_map.py VOLTAGE_CSV SUPPLY_VOLTS OUTPUT_PNG [--net VSS] [--die 3005] [--bin 12]
Each pixel is the worst drop of the cell pins inside one bin; white is no pin.
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(share):
    # Blue through green and yellow to red as the drop goes from none to the worst
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("supply", type=float, help="the rail's voltage at the corner, 0 for a ground net")
    parser.add_argument("output")
    parser.add_argument("--die", type=float, default=3005.0)
    parser.add_argument("--bin", type=float, default=12.0)
    args = parser.parse_args()

    size = int(args.die / args.bin) + 1
    worst = [[None] * size for _ in range(size)]
    count = 0
    largest = 0.0
    for row in csv.DictReader(open(args.voltages)):
        drop = abs(float(row["Voltage"]) - args.supply)
        column = int(float(row["X location"]) / args.bin)
        line = int(float(row["Y location"]) / args.bin)
        if not (0 <= column < size and 0 <= line < size):
            sys.exit(f"drop_map: pin outside the die: {row}")
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
        largest = max(largest, drop)
        count += 1
    if not count:
        sys.exit(f"drop_map: no pin voltages in {args.voltages}")

    rows = []
    for line in reversed(range(size)):
        pixels = []
        for column in range(size):
            drop = worst[line][column]
            pixels.extend((255, 255, 255) if drop is None else colour(drop / largest if largest else 0.0))
        rows.append(pixels)
    write_png(args.output, size, size, rows)
    reference = args.supply if args.supply else 1.0
    print(f"drop_map: {count} pins, worst drop {largest * 1e3:.2f} mV"
          + (f" ({100 * largest / reference:.2f}% of {args.supply} V)" if args.supply else "")
          + f", {args.output} ({size} x {size} px, {args.bin} um bins, red is the worst)")


if __name__ == "__main__":
    main()
