#!/usr/bin/env python3
"""Power of a sign-off run by group, by unit and by the layout step that added each cell.

python3 flow/power_breakdown.py SIGNOFF_OUT [--top N]
"""
import argparse
import collections
import csv
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from cell_origins import origin, read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w+)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d$")


def group(name, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAMs"
    if name.startswith("u_pad_") or master.startswith("sg13g2_IOPad") or master == "bondpad_70x70":
        return "pads"
    if CLOCK_GATE.match(master) or origin(name, master) == "clock trees":
        return "clock network"
    if SEQUENTIAL.match(master):
        return "sequential"
    return "combinational"


def unit(name):
    parts = name.replace("\\", "").split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return re.sub(r"\[\d+\]", "", parts[1])
    if parts[0].startswith("u_pad_"):
        return "pads"
    return "top" if len(parts) > 1 else "(layout)"


def clock_by_unit(netlist, table):
    """Each clock buffer's and gate's power, shared evenly among the registers and SRAMs below it."""
    cells = read_netlist(netlist)
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("CLK", "A", "A_CLK", "A_BIST_CLK"):
                loads[net].append(name)
    power = {}
    for row in csv.DictReader(open(table), delimiter="\t"):
        name = row["instance"].replace("\\", "")
        if group(name, row["cell"]) == "clock network":
            power[name] = float(row["total_w"])
    sinks = {}

    def below(name):
        if name in sinks:
            return sinks[name]
        sinks[name] = collections.Counter()
        master, pins = cells[name]
        output = pins.get("GCLK") or pins.get("X")
        found = collections.Counter()
        for load in loads.get(output, []):
            if load in power:
                found.update(below(load))
            elif load in cells and (SEQUENTIAL.match(cells[load][0]) or cells[load][0].startswith("RM_IHPSG13")):
                found[unit(load)] += 1
        sinks[name] = found
        return found

    share = collections.Counter()
    unplaced = 0.0
    for name, watts in power.items():
        if name not in cells:
            unplaced += watts
            continue
        found = below(name)
        count = sum(found.values())
        if not count:
            unplaced += watts
            continue
        for place, number in found.items():
            share[place] += watts * number / count
    print("\nclock network by the unit it clocks (mW)")
    for place, watts in share.most_common():
        print(f"  {place:24s} {watts * 1e3:8.2f}")
    print(f"  {'(no register below)':24s} {unplaced * 1e3:8.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("--netlist", help="final netlist, to share each clock cell's power among the units it clocks")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()
    out = pathlib.Path(args.signoff_out)
    table = out / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"power_breakdown: no {table}")

    by_group = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_origin = collections.Counter()
    counts = collections.defaultdict(collections.Counter)
    flops = collections.Counter()
    flop_power = collections.Counter()
    total = 0.0
    rows = 0
    for row in csv.DictReader(open(table), delimiter="\t"):
        name, master = row["instance"], row["cell"]
        watts = float(row["total_w"])
        rows += 1
        total += watts
        kind = group(name, master)
        by_group[kind] += watts
        place = unit(name)
        by_unit[place][kind] += watts
        counts[place][kind] += 1
        by_origin[origin(name.replace("\\", ""), master)] += watts
        if kind == "sequential":
            flops[place] += 1
            flop_power[place] += watts
    if not rows:
        sys.exit(f"power_breakdown: no rows in {table}")

    report = out / "report.json"
    figures = json.loads(report.read_text()).get("figures", {}) if report.is_file() else {}
    print(f"instances {rows}, total {total * 1e3:.2f} mW"
          + (f" (sign-off's power_mw {figures['power_mw']:.2f})" if "power_mw" in figures else ""))
    print("sign-off's groups: " + ", ".join(f"{key.removesuffix('_power_mw')} {value:.2f}"
                                             for key, value in figures.items()
                                             if key.endswith("_power_mw") and key != "power_mw"))

    print("\nby group (this script's split, mW)")
    for kind, watts in by_group.most_common():
        print(f"  {kind:16s} {watts * 1e3:8.2f}")

    kinds = ["sequential", "clock network", "combinational", "SRAMs", "pads"]
    print(f"\nby unit (mW){'':14s}" + "".join(f"{kind:>15s}" for kind in kinds) + f"{'total':>9s}{'flops':>7s}{'uW/flop':>9s}")
    for place, split in sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))[: args.top]:
        per_flop = flop_power[place] / flops[place] * 1e6 if flops[place] else 0.0
        print(f"  {place:24s}" + "".join(f"{split[kind] * 1e3:15.2f}" for kind in kinds)
              + f"{sum(split.values()) * 1e3:9.2f}{flops[place]:7d}{per_flop:9.2f}")

    if args.netlist:
        clock_by_unit(args.netlist, table)

    print("\nby origin of the cell (mW)")
    for label, watts in by_origin.most_common():
        print(f"  {label:16s} {watts * 1e3:8.2f}")


if __name__ == "__main__":
    main()
