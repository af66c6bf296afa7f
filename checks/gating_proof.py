#!/usr/bin/env python3
"""Clock gating of release 1.1 against release 1.0, module by module"""
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys
import time

RELEASE = "11bca00"
MODULES = ("quant", "ascan", "pass1", "rc", "vlc")
SOLVERS = 4
TIME_LIMIT = 300

# The quantizer's pipeline holds registers that the old one loaded every cycle, so register
# correspondence cannot close its proof. It gets a bounded check from reset instead, which goes on to
# BOUNDED_GOAL cycles within the time limit and must reach the depth given here. That depth is
# reached with margin on a loaded machine.
BOUNDED = {"quant": 15}
BOUNDED_GOAL = 17


def tool(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIME_LIMIT + 60).returncode


def check(name, out, scan_enable):
    started = time.monotonic()
    old = out / "old" / f"jxr_{name}_old.sv"
    aig = out / f"{name}.aig"
    try:
        if tool(["yosys", "-q", "-y", "checks/gating_miter.py", "--", name, str(old), "rtl", "checks/gating_cell.sv",
                 str(aig), scan_enable], out / f"{name}_miter.log") != 0:
            return name, "tool failure (miter)", False, time.monotonic() - started

        # Unbounded proof, or bounded from reset
        log = out / f"{name}_abc.log"
        if name in BOUNDED:
            command = f"read_aiger {aig}; strash; bmc3 -F {BOUNDED_GOAL} -T {TIME_LIMIT} -v"
        else:
            command = f"read_aiger {aig}; strash; dprove -v"
        status = tool(["yosys-abc", "-c", command], log)
    except subprocess.TimeoutExpired:
        return name, "time-out", False, time.monotonic() - started
    text = log.read_text()
    seconds = time.monotonic() - started
    failed = re.search(r"Output \d+ of miter .* was asserted in frame (\d+)", text)
    if failed:
        return name, f"counterexample in cycle {failed.group(1)}", False, seconds
    if "Networks are not equivalent" in text:
        return name, "counterexample", False, seconds
    if status != 0:
        return name, "tool failure (solver)", False, seconds
    if name in BOUNDED:
        finished = re.search(r"No output asserted in (\d+) frames", text)
        if not finished:
            return name, "undecided", False, seconds
        if int(finished.group(1)) < BOUNDED[name]:
            return name, f"time-out after {finished.group(1)} cycles", False, seconds
        return name, f"no difference in {finished.group(1)} cycles", True, seconds
    if "Networks are equivalent" in text:
        return name, "proved", True, seconds
    return name, "undecided", False, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--control", action="store_true")
    arguments = parser.parse_args()
    out = arguments.out
    (out / "old").mkdir(parents=True, exist_ok=True)

    # Release 1.0 sources, renamed beside the new ones
    for name in MODULES:
        try:
            text = subprocess.run(["git", "show", f"{RELEASE}:rtl/jxr_{name}.sv"], capture_output=True, text=True,
                                  check=True).stdout
        except subprocess.CalledProcessError as error:
            sys.exit(f"gating-proof: no release {RELEASE} of jxr_{name}: {error.stderr.strip()}")
        (out / "old" / f"jxr_{name}_old.sv").write_text(
            re.sub(rf"^module jxr_{name}\b", f"module jxr_{name}_old", text, count=1, flags=re.MULTILINE))

    # With scan_en high every gate is open, so the control run must find a difference.
    scan_enable = "1" if arguments.control else "0"
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=SOLVERS) as pool:
        results = list(pool.map(lambda name: check(name, out, scan_enable), MODULES))

    lines = [f"Release 1.0 ({RELEASE}) against the working tree, scan_en = {scan_enable},",
             "reset asserted in the first cycle and free after it", "", f"{'module':11}{'verdict':32}{'seconds':>8}"]
    lines += [f"{'jxr_' + name:11}{verdict:32}{seconds:8.0f}" for name, verdict, passed, seconds in results]
    lines += ["", f"wall time {time.monotonic() - started:.0f} s"]
    (out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    failed = [name for name, verdict, passed, seconds in results if not passed]
    if failed:
        print(f"gating-proof: failed ({', '.join(failed)})")
        return 1
    print("gating-proof: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
