#!/usr/bin/env python3
"""Reset-domain crossings: registers that sample what a reset clears asynchronously without being cleared by it."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

RESET_PINS = ["rst_n", "hst_rst_n", "ring_rst_n"]

# Clock, asynchronous clear (pin, polarity, value) and next-state inputs of each register kind
SEQUENTIAL = {
    "$dff": ("CLK", None, ["D"]),
    "$dffe": ("CLK", None, ["D", "EN"]),
    "$sdff": ("CLK", None, ["D", "SRST"]),
    "$sdffe": ("CLK", None, ["D", "EN", "SRST"]),
    "$sdffce": ("CLK", None, ["D", "EN", "SRST"]),
    "$adff": ("CLK", ("ARST", "ARST_POLARITY", "ARST_VALUE"), ["D"]),
    "$adffe": ("CLK", ("ARST", "ARST_POLARITY", "ARST_VALUE"), ["D", "EN"]),
    "$aldff": ("CLK", ("ALOAD", "ALOAD_POLARITY", "AD"), ["D"]),
    "$aldffe": ("CLK", ("ALOAD", "ALOAD_POLARITY", "AD"), ["D", "EN"]),
}

# Kit cells that hold state: the clock gate's latch and the SRAM macros
OPAQUE = {
    "sg13g2_slgcp_1": (["CLK"], ["GCLK"]),
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (["A_CLK", "A_BIST_CLK"], ["A_DOUT"]),
    "RM_IHPSG13_1P_64x64_c2_bm_bist": (["A_CLK", "A_BIST_CLK"], ["A_DOUT"]),
}

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
IGNORED = {"$check", "$scopeinfo", "$print", "$assert", "$assume", "$cover", "$meminit", "$meminit_v2"}
MEMORY = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}


def pattern_match(pattern, name):
    """Match with * as the only wildcard, as the sign-off configuration does."""
    parts = pattern.split("*")
    if len(parts) == 1:
        return pattern == name
    if not name.startswith(parts[0]) or not name.endswith(parts[-1]):
        return False
    position = len(parts[0])
    end = len(name) - len(parts[-1])
    for part in parts[1:-1]:
        found = name.find(part, position, end)
        if found < 0:
            return False
        position = found + len(part)
    return position <= end


def register_name(cell):
    """The RTL variable behind a register cell, where the cell's name keeps it."""
    if cell.startswith("$driver$"):
        return cell[len("$driver$"):]
    found = re.fullmatch(r"\$memory\\(.+)\$\d+", cell)
    return found.group(1) if found else None


class Design:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.bit_names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                    self.bit_names[bit].append(label)

        # An input port names its net before an output port that it drives (hst_clk before code_clk)
        self.port_bits = {}
        for name, port in sorted(self.ports.items(), key=lambda item: item[1]["direction"] == "input"):
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.port_bits[bit] = name

        self.driver = {}
        self.registers = []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in IGNORED:
                continue
            unmodelled = kind not in SEQUENTIAL and re.search(r"ff|latch|^\$sr$", kind)
            if kind in MEMORY or unmodelled or not (kind in SEQUENTIAL or kind in OPAQUE or kind.startswith("$")):
                sys.exit(f"reset-crossings: no model for cell {name} of type {kind}")
            outputs = [port for port, direction in cell["port_directions"].items() if direction == "output"]
            if kind in SEQUENTIAL or kind in OPAQUE:
                self.registers.append(self.make_register(name, cell))
                for port in outputs:
                    for bit in cell["connections"][port]:
                        self.driver[bit] = ("register", len(self.registers) - 1)
            else:
                for port in outputs:
                    for index, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = ("cell", name, port, index)

    def net_name(self, bit):
        if bit in self.port_bits:
            return self.port_bits[bit]
        labels = self.bit_names.get(bit, [])
        if not labels:
            return f"net{bit}"
        return min(labels, key=lambda label: (label.count("."), len(label), label))

    def make_register(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        register = {"cell": name, "type": kind, "clear": None, "clear_active": None, "clear_value": None}
        if kind in OPAQUE:
            clocks, outputs = OPAQUE[kind]
            register["clocks"] = [connections[port][0] for port in clocks]
            register["outputs"] = [bit for port in outputs for bit in connections[port]]
            register["next"] = [[bit for port, direction in cell["port_directions"].items()
                                 if direction == "input" and port not in clocks for bit in connections[port]]]
            register["name"] = name
            return register

        clock, clear, next_ports = SEQUENTIAL[kind]
        register["clocks"] = [connections[clock][0]]
        register["outputs"] = connections["Q"]
        shared = [bit for port in next_ports if port != "D" for bit in connections[port]]
        register["next"] = [[bit] + shared for bit in connections["D"]]
        if clear and isinstance(connections[clear[0]][0], str):
            port, polarity, value = clear
            if connections[port][0] == str(int(cell["parameters"][polarity], 2) & 1):
                sys.exit(f"reset-crossings: {name} is held in its clear by a constant")
            clear = None
        if clear:
            port, polarity, value = clear
            register["clear"] = connections[port][0]
            register["clear_active"] = int(cell["parameters"][polarity], 2) & 1
            if value in connections:
                if any(isinstance(bit, int) for bit in connections[value]):
                    sys.exit(f"reset-crossings: {name} loads a variable value asynchronously")
                register["clear_value"] = connections[value]
            else:
                register["clear_value"] = list(cell["parameters"][value])[::-1]
        register["name"] = register_name(name) or self.net_name(connections["Q"][0])
        return register

    def cell_inputs(self, name, index):
        """Input bits on which one output bit of a combinational cell depends."""
        cell = self.cells[name]
        kind = cell["type"]
        inputs = {port: cell["connections"][port] for port, direction in cell["port_directions"].items()
                  if direction == "input"}
        if kind in BITWISE:
            bits = []
            for port in ("A", "B"):
                operand = inputs.get(port, [])
                if index < len(operand):
                    bits.append(operand[index])
                elif operand and int(cell["parameters"].get(f"{port}_SIGNED", "0"), 2):
                    bits.append(operand[-1])
            return bits
        if kind == "$mux":
            return [inputs["A"][index], inputs["B"][index]] + inputs["S"]
        if kind == "$bwmux":
            return [inputs["A"][index], inputs["B"][index], inputs["S"][index]]
        if kind == "$pmux":
            width = len(inputs["A"])
            return [inputs["A"][index]] + inputs["B"][index::width] + inputs["S"]
        if kind == "$bmux":
            width = len(cell["connections"]["Y"])
            return inputs["A"][index::width] + inputs["S"]
        if kind == "$demux":
            return [inputs["A"][index % len(inputs["A"])]] + inputs["S"]
        return [bit for bits in inputs.values() for bit in bits]

    def cone(self, sources):
        """A function giving, for a net bit, the sources it reaches through logic alone, as a bit set."""
        index_of = {bit: position for position, bit in enumerate(sources)}
        memo = {}

        def reach(start):
            stack = [(start, False)]
            open_bits = set()
            while stack:
                bit, expanded = stack.pop()
                if not isinstance(bit, int) or bit in memo:
                    continue
                own = (1 << index_of[bit]) if bit in index_of else 0
                driver = self.driver.get(bit)
                if driver is None or driver[0] == "register":
                    memo[bit] = own
                    continue
                inputs = [b for b in self.cell_inputs(driver[1], driver[3]) if isinstance(b, int)]
                if expanded:
                    for input_bit in inputs:
                        own |= memo[input_bit]
                    memo[bit] = own
                    open_bits.discard(bit)
                    continue
                if bit in open_bits:
                    sys.exit(f"reset-crossings: logic loop through {self.net_name(bit)}")
                open_bits.add(bit)
                stack.append((bit, True))
                stack.extend((b, False) for b in inputs if b not in memo)
            return memo.get(start, 0) if isinstance(start, int) else 0

        return reach

    def asserted_clears(self, pin):
        """Clear nets at their active level while one reset pin is low, with every other input unknown."""
        for register in self.registers:
            register["held"] = False
        while True:
            values = {bit: ("0" if name == pin else "x") for bit, name in self.port_bits.items()}
            changed = False
            for register in self.registers:
                if register["clear"] is None or register["held"]:
                    continue
                level = self.evaluate(register["clear"], values)
                if level != "x" and int(level) == register["clear_active"]:
                    register["held"] = True
                    changed = True
            if not changed:
                break
        return {register["clear"] for register in self.registers if register["held"]}

    def evaluate(self, bit, values):
        """Three-valued value of a net bit, for the gates that the clear nets pass through."""
        if not isinstance(bit, int):
            return bit if bit in "01" else "x"
        if bit in values:
            return values[bit]
        driver = self.driver.get(bit)
        if driver is None:
            return "x"
        if driver[0] == "register":
            register = self.registers[driver[1]]
            if register["held"]:
                return register["clear_value"][register["outputs"].index(bit)]
            return "x"
        _, name, _, index = driver
        cell = self.cells[name]
        kind = cell["type"]

        def operand(port):
            return [self.evaluate(b, values) for b in cell["connections"][port]]

        def truth(bits):
            return "1" if "1" in bits else ("0" if all(b == "0" for b in bits) else "x")

        result = "x"
        if kind in ("$logic_and", "$logic_or", "$and", "$or"):
            if kind.startswith("$logic"):
                a, b = truth(operand("A")), truth(operand("B"))
            else:
                a, b = operand("A")[index], operand("B")[index]
            if kind.endswith("and"):
                result = "0" if "0" in (a, b) else ("1" if a == b == "1" else "x")
            else:
                result = "1" if "1" in (a, b) else ("0" if a == b == "0" else "x")
        elif kind in ("$logic_not", "$not"):
            a = truth(operand("A")) if kind == "$logic_not" else operand("A")[index]
            result = {"0": "1", "1": "0"}.get(a, "x")
        elif kind == "$eq":
            pairs = list(zip(operand("A"), operand("B")))
            if any("x" not in (a, b) and a != b for a, b in pairs):
                result = "0"
            elif all(a == b != "x" for a, b in pairs):
                result = "1"
        if kind.startswith("$logic") or kind == "$eq":
            result = result if index == 0 else "0"
        values[bit] = result
        return result

    def clock_name(self, bit):
        """The clock at the root of a register's clock, through the clock gates."""
        driver = self.driver.get(bit)
        while driver and driver[0] == "register" and self.registers[driver[1]]["type"] == "sg13g2_slgcp_1":
            bit = self.registers[driver[1]]["clocks"][0]
            driver = self.driver.get(bit)
        return self.net_name(bit)


def find_crossings(design):
    clear_nets = sorted({r["clear"] for r in design.registers if r["clear"] is not None}, key=design.net_name)
    asserted_by = defaultdict(set)
    for pin in RESET_PINS:
        for bit in design.asserted_clears(pin):
            asserted_by[bit].add(pin)
    for bit in clear_nets:
        if not asserted_by[bit]:
            sys.exit(f"reset-crossings: no reset pin asserts {design.net_name(bit)}")

    # Sources: each clear net and the outputs of the registers it clears
    members = defaultdict(list)
    for number, register in enumerate(design.registers):
        if register["clear"] is not None:
            members[register["clear"]].append(number)
    sources = list(clear_nets)
    source_name = {bit: design.net_name(bit) for bit in clear_nets}
    for bit in clear_nets:
        for number in members[bit]:
            for output in design.registers[number]["outputs"]:
                sources.append(output)
                source_name[output] = design.registers[number]["name"]
    position_of = {bit: position for position, bit in enumerate(sources)}
    reach = design.cone(sources)
    for register in design.registers:
        register["cones"] = []
        for inputs in register["next"]:
            value = 0
            for bit in inputs:
                value |= reach(bit)
            register["cones"].append(value)
        register["reach"] = 0
        for value in register["cones"]:
            register["reach"] |= value

    nets = []
    for bit in clear_nets:
        mask = 1 << position_of[bit]
        for number in members[bit]:
            for output in design.registers[number]["outputs"]:
                mask |= 1 << position_of[output]
        net = {
            "name": design.net_name(bit),
            "pins": sorted(asserted_by[bit]),
            "cleared": sorted(design.registers[number]["name"] for number in members[bit]),
            "bits": sum(len(design.registers[number]["outputs"]) for number in members[bit]),
            "crossings": [],
        }
        for register in design.registers:
            reached = register["reach"] & mask
            if register["clear"] == bit or not reached:
                continue
            own = register["clear"]
            widest = max(bin(value & mask).count("1") for value in register["cones"])
            net["crossings"].append({
                "register": register["name"],
                "clock": design.clock_name(register["clocks"][0]),
                "own": design.net_name(own) if own is not None else "none",
                "survives": sorted(set(net["pins"]) - (asserted_by[own] if own is not None else set())),
                "inputs": "one" if widest <= 1 else "several",
                "sources": sorted({source_name[sources[position]] for position in range(reached.bit_length())
                                   if reached >> position & 1}),
            })
        net["crossings"].sort(key=lambda crossing: crossing["register"])
        nets.append(net)
    return nets


def judge(nets, judged):
    """Give each crossing the first entry that covers it, and list what is left."""
    used = [0] * len(judged)
    for net in nets:
        for crossing in net["crossings"]:
            crossing["verdict"] = "unjudged"
            crossing["reason"] = ""
            for position, entry in enumerate(judged):
                if not pattern_match(entry["reset"], net["name"]):
                    continue
                if entry.get("clock", crossing["clock"]) != crossing["clock"]:
                    continue
                if entry.get("own", crossing["own"]) != crossing["own"]:
                    continue
                if not any(pattern_match(p, crossing["register"]) for p in entry["registers"]):
                    continue
                if not all(any(pattern_match(p, s) for p in entry["from"]) for s in crossing["sources"]):
                    continue
                used[position] += 1
                crossing["verdict"] = entry["verdict"]
                crossing["reason"] = entry["reason"]
                break
    failures = []
    for net in nets:
        for crossing in net["crossings"]:
            if crossing["verdict"] != "harmless":
                failures.append(f"{crossing['verdict']}: {crossing['register']} samples "
                                f"{', '.join(crossing['sources'])}, cleared by {net['name']}")
    for position, count in enumerate(used):
        if count == 0:
            failures.append(f"entry matches nothing: {judged[position]['registers']} under {judged[position]['reset']}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="elaborated RTL, flattened, from Yosys")
    parser.add_argument("--top", default="pherkad_jxr")
    parser.add_argument("--judged", required=True, help="judgement of each crossing, TOML")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Design(args.json, args.top)
    nets = find_crossings(design)
    with open(args.judged, "rb") as handle:
        judged = tomllib.load(handle).get("judged", [])
    for entry in judged:
        if entry.get("verdict") not in ("harmless", "harmful") or not entry.get("reason"):
            sys.exit(f"reset-crossings: entry for {entry.get('registers')} needs a verdict and a reason")
    failures = judge(nets, judged)

    lines = []
    for net in nets:
        lines.append(f"clear net {net['name']}, asserted by {', '.join(net['pins'])}: "
                     f"{len(net['cleared'])} registers ({net['bits']} bits), {len(net['crossings'])} crossings")
        lines.extend(f"  cleared   {name}" for name in net["cleared"])
        for crossing in net["crossings"]:
            lines.append(f"  crossing  {crossing['register']}  clock {crossing['clock']}, clear {crossing['own']}, "
                         f"survives {'+'.join(crossing['survives']) or 'nothing'}, "
                         f"{'one source bit' if crossing['inputs'] == 'one' else 'several source bits'} per bit")
            lines.append(f"            from {', '.join(crossing['sources'])}")
            lines.append(f"            {crossing['verdict']}: {crossing['reason']}")
        lines.append("")
    with open(args.report, "w") as report:
        report.write("\n".join(lines))

    counts = defaultdict(int)
    for net in nets:
        print(f"reset-crossings: {net['name']:<28} asserted by {'+'.join(net['pins']):<17} "
              f"clears {len(net['cleared']):>4} registers, {len(net['crossings']):>4} crossings")
        for crossing in net["crossings"]:
            counts[crossing["verdict"]] += 1
    for failure in failures:
        print(f"reset-crossings: {failure}")
    print(f"reset-crossings: {sum(counts.values())} crossings, "
          + ", ".join(f"{count} {verdict}" for verdict, count in sorted(counts.items())))
    print(f"reset-crossings: {'failed' if failures else 'passed'}, report in {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
