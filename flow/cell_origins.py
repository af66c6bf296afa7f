#!/usr/bin/env python3
"""Placed cells by origin, and the nets that design repair buffered most.

Reads a netlist written by the layout flow (python3 flow/cell_origins.py NETLIST [--synth SYNTH] [--top N]).
"""
import argparse
import collections
import re

# Name prefixes that the layout steps give to the cells they add
ORIGINS = [
    ("clock trees", r"^(clkbuf_|clkload|useful_skew_)"),
    ("hold", r"^(hold\d|port_delay_)"),
    ("planned trees", r"^fanout_tree_"),
    ("design repair", r"^(load_slew|fanout|max_cap|max_length|wire\d|split)"),
    ("timing repair", r"^(rebuffer|remap|gate_clone|buffer\d)"),
    ("macro pins", r"^macro_pin_buffer_"),
    ("scan", r"^(scan_lockup_|scan_out_mux_)"),
    ("antenna diodes", r"^ANTENNA_"),
    ("spare cells", r"^spare_"),
    ("pad ring", r"^u_pad_"),
    ("fill", r"^(FILLER_|TAP_|IO_FILL_|IO_CORNER_|IO_BOND_)"),
]
REPAIR = ("design repair", "timing repair", "planned trees")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def origin(name, master=""):
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "ties"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("sg13g2_fill_"):
        return "fill"
    for label, pattern in ORIGINS:
        if re.match(pattern, name):
            return label
    return "synthesis"


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, pins in INSTANCE.findall(text):
        cells[name.lstrip("\\")] = (master, {pin: net.strip() for pin, net in PIN.findall(pins)})
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--synth", help="synthesized netlist, for the count before layout")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    if not cells:
        raise SystemExit(f"cell_origins: no cells read from {args.netlist}")
    counts = collections.Counter(origin(name, master) for name, (master, pins) in cells.items())

    # Driver of each net, from the output pins of the kit's cells
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "Z") and net:
                drivers[net] = name

    # Each repair buffer counts against the net whose original driver its chain starts from
    roots = collections.Counter()
    depths = collections.defaultdict(int)
    root_driver = {}
    for name, (master, pins) in cells.items():
        if origin(name, master) not in REPAIR or not BUFFER.match(master):
            continue
        net = pins.get("A")
        seen = 0
        while net in drivers and seen < 200:
            driver = drivers[net]
            driver_master, driver_pins = cells[driver]
            if origin(driver, driver_master) not in REPAIR or not BUFFER.match(driver_master):
                break
            net = driver_pins.get("A")
            seen += 1
        roots[net] += 1
        depths[net] = max(depths[net], seen + 1)
        root_driver[net] = drivers.get(net, "(port)")

    if args.synth:
        synthesized = read_netlist(args.synth)
        print(f"synthesized cells: {len(synthesized)}")
    print(f"cells in {args.netlist}: {len(cells)}")
    for label, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"  {label:16s} {count:7d}")
    print(f"buffers and inverters of repair and planned trees by the net they start from (top {args.top}):")
    for net, count in roots.most_common(args.top):
        print(f"  {count:6d} cells, {depths[net]:3d} deep  {net}  (driven by {root_driver[net]})")


if __name__ == "__main__":
    main()
