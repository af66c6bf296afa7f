#!/usr/bin/env python3
"""Access duty and power of each SRAM in the power window of a sign-off run.

python3 checks/power_window.py SIGNOFF_OUT
"""
import csv
import pathlib
import re
import sys

PINS = ("A_MEN", "A_REN", "A_WEN")


def main():
    out = pathlib.Path(sys.argv[1])
    activity = out / "activity" / "activity.tcl"
    instances = out / "power" / "instances.tsv"
    report = out / "report.json"
    for path in (activity, instances):
        if not path.is_file():
            sys.exit(f"power_window: no {path}")

    # Static probability of each select and enable, over the window the power check reads
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((\S+)\.u_macro\.(A_\w+)\)" \{(\S+) (\S+)\}')
    for line in open(activity):
        found = pattern.match(line)
        if found and found.group(2) in PINS:
            macro = found.group(1).replace("\\", "")
            duty.setdefault(macro, {})[found.group(2)] = float(found.group(4))
    if len(duty) != 13:
        sys.exit(f"power_window: {len(duty)} SRAMs in {activity}, not 13")

    power = {}
    total = 0.0
    for row in csv.DictReader(open(instances), delimiter="\t"):
        total += float(row["total_w"])
        if row["cell"].startswith("RM_IHPSG13"):
            power[row["instance"].removesuffix(".u_macro")] = (float(row["internal_w"]), float(row["total_w"]))
    if len(power) != 13:
        sys.exit(f"power_window: {len(power)} SRAMs in {instances}, not 13")

    text = report.read_text() if report.is_file() else ""
    for figure in ("bench_power_from_ns", "bench_power_to_ns", "power_mw"):
        found = re.search(rf'"{figure}": ([0-9.e+-]+)', text)
        print(f"{figure} {found.group(1) if found else 'not in report.json'}")

    print(f"{'SRAM':40s} {'select':>7s} {'read':>7s} {'write':>7s} {'internal mW':>12s} {'total mW':>9s}")
    idle = []
    for macro in sorted(duty):
        pins = duty[macro]
        internal, whole = power[macro]
        print(f"{macro:40s} {pins.get('A_MEN', 0):7.1%} {pins.get('A_REN', 0):7.1%} {pins.get('A_WEN', 0):7.1%} "
              f"{internal * 1e3:12.3f} {whole * 1e3:9.3f}")
        if pins.get("A_MEN", 0) == 0:
            idle.append(macro)
    sram = sum(whole for internal, whole in power.values())
    print(f"SRAMs {sram * 1e3:.2f} mW of {total * 1e3:.2f} mW in all instances")
    if idle:
        sys.exit(f"power_window: not accessed in the window: {' '.join(idle)}")
    print("power_window: every SRAM accessed in the window")


if __name__ == "__main__":
    main()
