#!/usr/bin/env python3
"""The quantizer's surviving ring mutant compared with the RTL, with the adaptive scan that reads it"""
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

# The mutation check's survivor writes complete_ring whenever a lane's last slot leaves stage 4, whether
# stage 4 is valid or not, and sets complete_valid as before. Its sc_* outputs then change in cycles where
# sc_valid is low, so the quantizer alone differs from the RTL at its ports. The comparison takes the
# adaptive scan with it, as the core connects them, so that only the pair's outputs count.
RING = """      complete_valid <= 1'b0;
      if (stage_valid[4]) begin
        for (int l = 0; l < LANES; l++) begin
          if (stage_place[4][l].last) begin
            complete_valid <= 1'b1;
            complete_ring <= lane_ring[l];
          end
        end
"""
RING_MUTANT = """      complete_valid <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (stage_place[4][l].last) begin
          complete_ring <= lane_ring[l];
        end
      end
      if (stage_valid[4]) begin
        for (int l = 0; l < LANES; l++) begin
          if (stage_place[4][l].last) begin
            complete_valid <= 1'b1;
          end
        end
"""
# The control raises q_start in every read cycle, not only the first, which the pair's ports show.
START = "q_start <= read_go && !read_started;"
START_MUTANT = "q_start <= read_go;"

PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]*\])*)\s*(\w+)\s*,?\s*$", re.MULTILINE)


def ports(text, module):
    """The ANSI port list of a module: (direction, range, name) in order"""
    header = re.search(rf"^module {module}\b.*?^\);", text, flags=re.MULTILINE | re.DOTALL)
    if not header:
        sys.exit(f"mutant-proof: no port list of {module}")
    return PORT.findall(header.group(0))


def pair(quant, ascan):
    """The quantizer and the adaptive scan as the core connects them: a port that one drives and the other
    reads becomes a net, and every other port of either becomes a port of the pair"""
    both = ports(quant, "jxr_quant") + ports(ascan, "jxr_ascan")
    directions = {}
    for direction, _, name in both:
        directions.setdefault(name, set()).add(direction)
    outside, nets = {}, {}
    for direction, width, name in both:
        if directions[name] == {"input", "output"}:
            if direction == "output":
                nets[name] = width
        else:
            outside.setdefault(name, f"{direction:6} logic {width:20} {name}")
    return ("module jxr_pair (\n  " + ",\n  ".join(outside.values()) + "\n);\n\n"
            + "".join(f"  logic {width:20} {name};\n" for name, width in nets.items())
            + "\n  jxr_quant u_quant (.*);\n  jxr_ascan u_ascan (.*);\nendmodule\n")


def write_sources(folder, quant):
    folder.mkdir(parents=True, exist_ok=True)
    ascan = (pathlib.Path("rtl") / "jxr_ascan.sv").read_text()
    (folder / "jxr_pair.sv").write_text(pair(quant, ascan))
    (folder / "jxr_quant.sv").write_text(quant)
    (folder / "jxr_ascan.sv").write_text(ascan)
    (folder / "jxr_icg.sv").write_text((pathlib.Path("rtl") / "jxr_icg.sv").read_text())


def compare(out, old, new):
    """Writes the pair with the RTL and with the mutant, and returns both exits of the equivalence tool"""
    quant = (pathlib.Path("rtl") / "jxr_quant.sv").read_text()
    if quant.count(old) != 1:
        sys.exit(f"mutant-proof: the text to mutate is not found once in rtl/jxr_quant.sv: {old.strip()[:60]}")
    write_sources(out / "src" / "rtl", quant)
    write_sources(out / "src" / "mutant", quant.replace(old, new))
    if not os.environ.get("MUTANT_EQUIVALENCE"):
        sys.exit("mutant-proof: MUTANT_EQUIVALENCE is not set; run it through make mutant-proof")
    command = shlex.split(os.environ["MUTANT_EQUIVALENCE"])
    result = subprocess.run(command + ["jxr_pair", str(out / "src" / "rtl"), str(out / "src" / "mutant"),
                                       str(out / "eq")], capture_output=True, text=True)
    (out / "tool.log").write_text(result.stdout + result.stderr)
    exits = dict(re.findall(r"^(synthesis|comparison): (\d+)$", result.stdout, flags=re.MULTILINE))
    if result.returncode != 0 or set(exits) != {"synthesis", "comparison"}:
        return None, None, result.stdout + result.stderr
    verdicts = [line for line in result.stdout.splitlines() if "Verdict:" in line]
    return int(exits["synthesis"]), int(exits["comparison"]), "\n".join(verdicts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--control", action="store_true")
    arguments = parser.parse_args()
    started = time.monotonic()
    if arguments.control:
        name, (synthesis, comparison, detail) = "control, q_start in every read cycle", \
            compare(arguments.out, START, START_MUTANT)
        expected, passed = "a difference", synthesis == 0 and comparison == 1
    else:
        name, (synthesis, comparison, detail) = "ring update without stage_valid[4]", \
            compare(arguments.out, RING, RING_MUTANT)
        expected, passed = "equal", synthesis == 0 and comparison == 0
    words = {0: "equal", 1: "a difference"}
    lines = ["Quantizer mutant against the RTL, quantizer and adaptive scan together, scan_en = 0,",
             "from one cycle of reset", "", name,
             f"  mutant's netlist against its RTL: {words.get(synthesis, f'no answer (exit {synthesis})')}",
             f"  mutant's netlist against the RTL: {words.get(comparison, f'no answer (exit {comparison})')}",
             "", detail, f"wall time {time.monotonic() - started:.0f} s"]
    (arguments.out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"mutant-proof: {'passed' if passed else 'failed'} ({expected} expected)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
