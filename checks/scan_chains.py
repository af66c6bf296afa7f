#!/usr/bin/env python3
"""Trace the scan chains of the chip's netlist and write the taps that the scan shift testbench reads."""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*[(;#]", re.M)
SCAN_REPORT = re.compile(r"scan: chain (\d+) has (\d+) flops, from (\S+) to (\S+)")
MACRO_PINS = ("A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN")

# Registers that the capture read loads or unloads: the quantizer's port into the coefficient buffer, the
# enables of the buffer's other ports, the BIST enable, and the read capture register of one coefficient RAM.
# Bits 0 to 63 of queue_data are the head entry of the quantizer's write queue, which drives q_wdata.
READ_RAM = "u_core.u_cbuf.u_bank[1].u_ram[3]"
READ_SITES = (
    ("Q_WE", "u_core.u_quant.q_we", 1),
    ("Q_RE", "u_core.u_quant.q_re", 1),
    ("Q_BANK", "u_core.u_quant.q_bank", 1),
    ("Q_RAM", "u_core.u_quant.q_ram", 3),
    ("Q_ADDR", "u_core.u_quant.q_addr", 9),
    ("Q_WDATA", "u_core.u_quant.queue_data", 64),
    ("P1H_WE", "u_core.u_pct.p1h_we", 1),
    ("P1L_WE", "u_core.u_pct.u_dc.p1l_we", 1),
    ("C_RE", "u_core.u_vlc.c_re", 1),
    ("BIST_EN", "u_core.u_tac.bist_en", 1),
    ("DOUT", READ_RAM + ".dout", 64),
)


def cell_outputs(model_files):
    """Output pins of every cell, from the kit's and the macros' Verilog models."""
    outputs = {}
    for path in model_files:
        text = open(path, errors="replace").read()
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            stop = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            pins = set()
            for match in DIRECTION.finditer(text, start, stop):
                if match.group(1) == "output":
                    declared = re.sub(r"\[[^\]]*\]", " ", match.group(2))
                    declared = re.sub(r"\b(logic|wire|reg)\b", " ", declared)
                    pins.update(word for word in re.split(r"[\s,]+", declared) if word)
            outputs[name] = pins
    return outputs


def parse_netlist(path, top):
    """Instances of the top module as (master, name, {pin: net})."""
    text = open(path).read()
    match = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not match:
        sys.exit("scan_chains: no module %s in %s" % (top, path))
    body = text[match.end():text.index("endmodule", match.end())]
    instances = []
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens or tokens[0] in ("input", "output", "inout"):
            continue
        if tokens[0] in ("wire", "assign", "reg", "supply0", "supply1") or tokens[0] == "(":
            if tokens[0] == "assign":
                sys.exit("scan_chains: assign statements are not traced: %s" % statement.strip()[:80])
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            continue
        master, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                pin = tokens[position + 1]
                depth = 0
                net = []
                position += 3
                while position < len(tokens) and not (tokens[position] == ")" and depth == 0):
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    net.append(tokens[position])
                    position += 1
                pins[pin] = "".join(net)
            position += 1
        instances.append((master, name, pins))
    return instances


def read_report(paths):
    counts = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        for match in SCAN_REPORT.finditer(open(path, errors="replace").read()):
            ends = [name.replace("\\", "") for name in match.group(3, 4)]
            counts[int(match.group(1))] = (int(match.group(2)), ends)
    return counts


def sv_name(name):
    return name + " " if name.startswith("\\") else name


def register_name(name):
    """RTL name of a flop, without the escape and the cell suffix that synthesis adds."""
    return re.sub(r"\$_\w+$", "", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pherkad_jxr")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro Verilog models")
    parser.add_argument("--report", nargs="+", required=True, help="layout logs with the scan report lines")
    parser.add_argument("--out", required=True, help="folder for the taps module and the chain list")
    parser.add_argument("--tb-path", default="scan_shift_tb.dut")
    parser.add_argument("--chains", type=int, default=3)
    parser.add_argument("--bist-en-rule", choices=("count", "fail"), default="fail",
                        help="capture with the BIST enable register at 1 too and fail on an access next to a change"
                             " of A_BIST_EN, or only count them")
    args = parser.parse_args()

    outputs = cell_outputs(args.models)
    instances = parse_netlist(args.netlist, args.top)
    unknown = sorted({master for master, _, _ in instances if master not in outputs})
    if unknown:
        sys.exit("scan_chains: no model for %s" % ", ".join(unknown))

    driver = {}
    by_name = {}
    for master, name, pins in instances:
        by_name[name] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    def is_buffer(master):
        return re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master)

    def is_inverter(master):
        return re.match(r"sg13g2_inv_\d+$", master)

    # Clock of a flop: back through buffers, inverters and clock gates to a pad
    clock_cache = {}

    def clock_of(net):
        seen = []
        while True:
            if net in clock_cache:
                result = clock_cache[net]
                break
            seen.append(net)
            if net not in driver:
                result = "undriven %s" % net
                break
            name, pin = driver[net]
            master, pins = by_name[name]
            if is_buffer(master) or is_inverter(master):
                net = pins.get("A")
            elif master == "sg13g2_slgcp_1" or master == "sg13g2_lgcp_1":
                net = pins.get("CLK")
            elif master == "sg13g2_IOPadIn":
                result = pins.get("pad")
                break
            else:
                result = "logic %s (%s)" % (name, master)
                break
        for item in seen:
            clock_cache[item] = result
        return result

    # Scan predecessor of every flop and latch: back from SCD (or D of a lockup latch) through buffers
    scan_cells = {name for master, name, pins in instances if "SCD" in pins}
    lockups = {name for master, name, pins in instances if master.startswith("sg13g2_dllrq") and name.startswith("scan_lockup")}

    def source_of(net):
        inverted = 0
        while True:
            if net not in driver:
                return ("undriven", net, inverted)
            name, pin = driver[net]
            master, pins = by_name[name]
            if is_buffer(master):
                net = pins["A"]
            elif is_inverter(master):
                net = pins["A"]
                inverted ^= 1
            else:
                return (name, pin, inverted)

    successor = {}
    problems = []
    for name in sorted(scan_cells | lockups):
        master, pins = by_name[name]
        net = pins.get("SCD") if name in scan_cells else pins.get("D")
        source = source_of(net)
        key = source[0] if source[1] in ("Q", "p2c") else None
        if key is None:
            problems.append("%s: scan input comes from %s.%s" % (name, source[0], source[1]))
            continue
        if key in successor:
            problems.append("%s and %s share the scan source %s" % (successor[key][0], name, key))
        successor[key] = (name, source[2])

    # Walk each chain from its scan_in pad to the scan_out mux
    pads = {pins.get("pad"): name for master, name, pins in instances if master.startswith("sg13g2_IOPad") and "pad" in pins}
    expected = read_report(args.report)
    chains = []
    on_chain = set()
    for index in range(args.chains):
        pad = pads.get("scan_in[%d]" % index)
        if pad is None:
            problems.append("chain %d: no pad on scan_in[%d]" % (index, index))
            chains.append(None)
            continue
        cells = []
        inverted = 0
        current = pad
        while current in successor:
            name, flip = successor[current]
            if name in on_chain:
                problems.append("chain %d: loop at %s" % (index, name))
                break
            inverted ^= flip
            cells.append((name, inverted))
            on_chain.add(name)
            current = name

        # The chain's end reaches scan_out through the mux that scan_en selects, then buffers
        out_pad = pads.get("scan_out[%d]" % index)
        end_ok = False
        end_inverted = inverted
        if out_pad is not None:
            source = source_of(by_name[out_pad][1]["c2p"])
            mux_name = source[0]
            if mux_name in by_name and by_name[mux_name][0].startswith("sg13g2_mux2"):
                chain_end = source_of(by_name[mux_name][1]["A1"])
                end_inverted = inverted ^ chain_end[2] ^ source[2]
                end_ok = chain_end[0] == current
                if not end_ok:
                    problems.append("chain %d: scan_out mux reads %s, the chain ends at %s" % (index, chain_end[0], current))
            else:
                problems.append("chain %d: scan_out[%d] is not driven by a scan mux" % (index, index))
        chains.append({"cells": cells, "end_inverted": end_inverted, "end_ok": end_ok})

    orphans = scan_cells - on_chain
    if orphans:
        problems.append("%d scan flops on no chain, such as %s" % (len(orphans), sorted(orphans)[0]))

    # Clock domains along each chain
    print("%-6s %-8s %-11s %8s %8s %8s  %s" % ("chain", "in", "out", "flops", "report", "inverts", "clocks along the chain"))
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        flops = [(name, inverted) for name, inverted in chain["cells"] if name in scan_cells]
        runs = []
        for name, _ in chain["cells"]:
            master, pins = by_name[name]
            clock = clock_of(pins["CLK"]) if name in scan_cells else "lockup(%s)" % clock_of(pins["GATE_N"])
            if runs and runs[-1][0] == clock:
                runs[-1][1] += 1
            else:
                runs.append([clock, 1])
        inverts = sum(1 for i in range(1, len(chain["cells"])) if chain["cells"][i][1] != chain["cells"][i - 1][1])
        report, ends = expected.get(index, (None, None))
        print("%-6d %-8s %-11s %8d %8s %8d  %s" % (index, "scan_in[%d]" % index, "scan_out[%d]" % index, len(flops),
                                                 report if report is not None else "none", inverts,
                                                 ", ".join("%s x%d" % (clock, count) for clock, count in runs)))
        chain["flops"] = flops
        chain["runs"] = runs
        if report is None:
            problems.append("chain %d: the layout's scan report gives no length" % index)
        elif report != len(flops):
            problems.append("chain %d: %d flops traced, the layout's scan report says %d" % (index, len(flops), report))
        elif [flops[0][0].lstrip("\\"), flops[-1][0].lstrip("\\")] != ends:
            problems.append("chain %d runs from %s to %s, the layout's scan report says %s to %s"
                            % (index, flops[0][0], flops[-1][0], ends[0], ends[1]))
        if flops and "sync_stage1" in flops[-1][0]:
            problems.append("chain %d ends on a synchronizer's first stage" % index)
        clocks = [clock for clock, _ in runs]
        if index < 2 and clocks != ["clk"]:
            problems.append("chain %d: clocks %s, expected clk alone" % (index, clocks))
        if index == 2 and clocks != ["hst_clk", "lockup(hst_clk)", "ring_clk"]:
            problems.append("chain 2: clocks %s, expected hst_clk, a lockup latch, ring_clk" % clocks)

    # Chain and position of each flop by its RTL name
    place = {}
    for index, chain in enumerate(chains):
        for position, (name, _) in enumerate(chain["flops"] if chain and "flops" in chain else []):
            place[register_name(name)] = (index, position)

    # Taps for the testbench, position 0 next to scan_in
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_chain_taps.sv"), "w") as taps:
        taps.write("// Written by checks/scan_chains.py from %s\n\n" % os.path.basename(args.netlist))
        taps.write("module scan_chain_taps;\n\n")
        for index, chain in enumerate(chains):
            flops = chain["flops"] if chain and "flops" in chain else []
            length = max(len(flops), 1)
            taps.write("  localparam int LENGTH_%d = %d;\n" % (index, len(flops)))
            mask = "".join(str(inverted) for _, inverted in reversed(flops))
            mask = "%d'b%s" % (length, mask) if "1" in mask else "'0"
            taps.write("  localparam int REPORT_%d = %d;\n" % (index, expected.get(index, (-1, None))[0]))
            taps.write("  localparam logic [%d:0] INVERTED_%d = %s;\n" % (length - 1, index, mask))
            taps.write("  localparam bit END_INVERTED_%d = %d;\n" % (index, chain["end_inverted"] if chain else 0))
            for pin, wire in (("Q", "q"), ("D", "d"), ("CLK", "clock")):
                taps.write("  wire [%d:0] %s_%d;\n" % (length - 1, wire, index))
                for position, (name, _) in enumerate(flops):
                    taps.write("  assign %s_%d[%d] = %s.%s.%s;\n" % (wire, index, position, args.tb_path, sv_name(name), pin))
                if not flops:
                    taps.write("  assign %s_%d = 1'b0;\n" % (wire, index))
            taps.write("\n")

        # The SRAM model's BIST_EN rule is held off here, and the testbench counts the breaks itself, so that a
        # layout whose capture cycles can change A_BIST_EN (release 1.2) still gets its chains checked.
        macros = [name for master, name, pins in instances if master.startswith("RM_")]
        if len(macros) > 32:
            sys.exit("scan_chains: the testbench follows at most 32 macros")
        taps.write("  localparam int MACROS = %d;\n" % len(macros))
        taps.write("  localparam bit BIST_EN_RULE_FAILS = %d;\n" % (args.bist_en_rule == "fail"))
        taps.write("  wire [31:0] macro_bist_en;\n  wire [31:0] macro_enabled;\n")
        taps.write("  wire [%d:0] macro_pins [32];\n" % (len(MACRO_PINS) - 1))
        if len(macros) < 32:
            taps.write("  assign macro_bist_en[31:%d] = '0;\n" % len(macros))
            taps.write("  assign macro_enabled[31:%d] = '0;\n" % len(macros))
        for index, name in enumerate(macros):
            path = "%s.%s" % (args.tb_path, sv_name(name))
            taps.write("  assign macro_bist_en[%d] = %s.A_BIST_EN;\n" % (index, path))
            taps.write("  assign macro_enabled[%d] = %s.A_MEN | %s.A_BIST_MEN;\n" % (index, path, path))
            pins = ", ".join("%s.%s" % (path, pin) for pin in reversed(MACRO_PINS))
            taps.write("  assign macro_pins[%d] = {%s};\n" % (index, pins))
            taps.write("  initial force %s.u_array.edges = 0;\n" % path)
        for index in range(len(macros), 32):
            taps.write("  assign macro_pins[%d] = '0;\n" % index)

        # Names for the testbench's messages
        taps.write("\n  function automatic string macro_name(int index);\n    case (index)\n")
        for index, name in enumerate(macros):
            taps.write("      %d: return \"%s\";\n" % (index, name.lstrip("\\")))
        taps.write("      default: return \"none\";\n    endcase\n  endfunction\n")
        taps.write("\n  function automatic string macro_pin_name(int index);\n    case (index)\n")
        for index, pin in enumerate(MACRO_PINS):
            taps.write("      %d: return \"%s\";\n" % (index, pin))
        taps.write("      default: return \"none\";\n    endcase\n  endfunction\n")

        # Chain and position of every register bit of the capture read
        bank, number = re.search(r"u_bank\[(\d+)\]\.u_ram\[(\d+)\]$", READ_RAM).groups()
        taps.write("\n  localparam string READ_RAM = \"%s\";\n" % READ_RAM)
        taps.write("  localparam int READ_BANK = %s;\n  localparam int READ_NUMBER = %s;\n" % (bank, number))
        for key, base, width in READ_SITES:
            names = [base] if width == 1 else ["%s[%d]" % (base, bit) for bit in range(width)]
            found = [place.get(name) for name in names]
            for name, site in zip(names, found):
                if site is None:
                    problems.append("capture read: no flop %s on a chain" % name)
            found = [site or (0, 0) for site in found]
            taps.write("  localparam int %s_CHAIN [%d] = '{%s};\n" % (key, width, ", ".join(str(c) for c, _ in found)))
            taps.write("  localparam int %s_POSITION [%d] = '{%s};\n" % (key, width, ", ".join(str(p) for _, p in found)))
        if READ_RAM + ".u_macro" not in [name.lstrip("\\") for name in macros]:
            problems.append("capture read: no macro %s.u_macro" % READ_RAM)
        taps.write("\nendmodule\n")
    with open(os.path.join(args.out, "chains.txt"), "w") as listing:
        for index, chain in enumerate(chains):
            for position, (name, inverted) in enumerate(chain["cells"] if chain else []):
                listing.write("%d %d %s%s\n" % (index, position, name, " inverted" if inverted else ""))

    for problem in problems:
        print("scan_chains: %s" % problem)
    if problems:
        print("SCAN TRACE FAIL")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
