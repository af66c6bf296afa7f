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

PAIR = """module jxr_pair (
  input  logic                  clk,
  input  logic                  clk_rst_n,
  input  logic                  clk_flush,
  input  logic                  scan_en,
  input  logic                  q_may_start,
  output logic                  q_start,
  output logic                  q_done,
  output logic                  q_comp_done,
  input  logic [1:0][3:0][7:0]  slot_qp,
  input  logic [1:0][15:0][1:0] qidx_set,
  output logic                  q_re,
  output logic                  q_we,
  output logic                  q_bank,
  output logic [2:0]            q_ram,
  output logic [8:0]            q_addr,
  output logic [63:0]           q_wdata,
  input  logic [63:0]           q_rdata,
  input  logic                  c_si_parity,
  output logic [2:0][63:0]      c_nzword,
  output logic [2:0][15:0]      c_cbp
);

  logic        sc_valid;
  logic [1:0]  sc_comp;
  logic [3:0]  sc_block;
  logic        sc_first;
  logic        sc_parity;
  logic [14:0] sc_nz;
  logic [59:0] sc_order;
  logic        si_we;
  logic        si_parity;
  logic [1:0]  si_comp;
  logic [5:0]  si_word;
  logic        si_nonzero;

  jxr_quant u_quant (.*);
  jxr_ascan u_ascan (.*);
endmodule
"""


def write_sources(folder, quant):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "jxr_pair.sv").write_text(PAIR)
    (folder / "jxr_quant.sv").write_text(quant)
    for name in ("jxr_ascan.sv", "jxr_icg.sv"):
        (folder / name).write_text((pathlib.Path("rtl") / name).read_text())


def compare(out, old, new):
    """Writes the pair with the RTL and with the mutant, and returns both exits of the equivalence tool"""
    quant = (pathlib.Path("rtl") / "jxr_quant.sv").read_text()
    if quant.count(old) != 1:
        sys.exit(f"mutant-proof: the text to mutate is not found once in rtl/jxr_quant.sv: {old.strip()[:60]}")
    write_sources(out / "src" / "rtl", quant)
    write_sources(out / "src" / "mutant", quant.replace(old, new))
    command = shlex.split(os.environ.get("MUTANT_EQUIVALENCE", "tools/mutant_equivalence.sh"))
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
