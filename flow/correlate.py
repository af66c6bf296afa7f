#!/usr/bin/env python3
"""Routed slack of the flow against sign-off's, endpoint by endpoint.

python3 flow/correlate.py FLOW_ENDPOINTS_TSV SIGNOFF_OUT [--mode func] [--count 20]
"""
import argparse
import csv
import pathlib
import sys

CORNERS = {"setup": ("max", "slow_1p08V_125C"), "hold": ("min", "fast_1p32V_m40C")}

# Sign-off writes each exception's start points into one field, and the crossing bound's list of clk registers
# runs past the csv module's default limit of 128 kB.
csv.field_size_limit(sys.maxsize)


def signoff_slacks(out, mode, kind):
    delay, corner = CORNERS[kind]
    path = pathlib.Path(out) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"correlate: no {path}")
    slacks = {}
    for row in csv.reader(open(path), delimiter="\t"):
        if row[:3] == ["slack", delay, kind]:
            pin = row[5]
            slacks[pin] = min(float(row[4]), slacks.get(pin, float("inf")))
    if not slacks:
        sys.exit(f"correlate: no {kind} slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    flow = {"setup": {}, "hold": {}}
    for kind, pin, slack in csv.reader(open(args.flow), delimiter="\t"):
        flow[kind][pin] = min(float(slack), flow[kind].get(pin, float("inf")))

    worst_gap = 0.0
    for kind in ("setup", "hold"):
        signoff = signoff_slacks(args.signoff, args.mode, kind)
        print(f"{kind}: the {args.count} worst endpoints at sign-off, slack in ns")
        print(f"{'endpoint':60s} {'flow':>8s} {'sign-off':>8s} {'gap':>7s}")
        for pin in sorted(signoff, key=signoff.get)[:args.count]:
            if pin not in flow[kind]:
                print(f"{pin:60s} {'-':>8s} {signoff[pin]:8.3f} {'-':>7s}")
                continue
            gap = flow[kind][pin] - signoff[pin]
            worst_gap = max(worst_gap, abs(gap))
            print(f"{pin:60s} {flow[kind][pin]:8.3f} {signoff[pin]:8.3f} {gap:+7.3f}")
        print()
    print(f"largest gap {worst_gap:.3f} ns")


if __name__ == "__main__":
    main()
