# Miter of one module's two releases, written as an AIG
import re
import sys

from pyosys import libyosys as ys

name, old_file, rtl, cell_file, aig, scan_enable = sys.argv[-6:]
top = f"jxr_{name}"
design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def port(cell, pin):
    return cell.getPort(ys.IdString("\\" + pin))


def identifier(text):
    return ys.IdString(text)


# Both releases, without their own assertions
run(f"read_slang --top {top}_old --top {top} {old_file} {rtl}/{top}.sv {rtl}/jxr_icg.sv {rtl}/jxr_sync.sv "
    f"{cell_file}")
run("chformal -remove")

# Miter on the new release's ports
module = design.module(identifier("\\" + top))
ports = sorted((wire for wire in module.wires_.values() if wire.port_id), key=lambda wire: wire.port_id)
inputs = [wire for wire in ports if wire.port_input and wire.name.str() not in ("\\clk", "\\clk_rst_n", "\\scan_en")]
outputs = [wire for wire in ports if wire.port_output]


def declared(wire):
    return f"[{wire.width - 1}:0] " if wire.width > 1 else ""


lines = [f"module miter_{name} (", "  input clk,", "  input reset_n"]
lines += [f"  , input {declared(wire)}{wire.name.str()[1:]}" for wire in inputs]
lines += [");", ""]

# The reset is asserted in the first cycle and free after it.
lines += ["  reg started = 1'b0;", "  always @(posedge clk) started <= 1'b1;",
          "  wire clk_rst_n = started & reset_n;", ""]
for wire in outputs:
    lines += [f"  wire {declared(wire)}old_{wire.name.str()[1:]};", f"  wire {declared(wire)}new_{wire.name.str()[1:]};"]
for side, instance in (("old", f"{top}_old"), ("new", top)):
    connections = [".clk(clk)", ".clk_rst_n(clk_rst_n)"]
    if side == "new":
        connections.append(f".scan_en(1'b{scan_enable})")
    connections += [f".{wire.name.str()[1:]}({wire.name.str()[1:]})" for wire in inputs]
    connections += [f".{wire.name.str()[1:]}({side}_{wire.name.str()[1:]})" for wire in outputs]
    lines += [f"  {instance} u_{side} (", "    " + ",\n    ".join(connections), "  );", ""]
lines += ["  always @* begin"]
lines += [f"    assert (old_{wire.name.str()[1:]} == new_{wire.name.str()[1:]});" for wire in outputs]
lines += ["  end", "endmodule", ""]
miter_file = aig.replace(".aig", ".sv")
with open(miter_file, "w") as handle:
    handle.write("\n".join(lines))
run(f"read_verilog -formal {miter_file}")
run(f"hierarchy -top miter_{name}; proc; flatten; memory -nomap; memory_map; opt_clean")
module = design.top_module()

# Gated flops onto the core clock
# The latch of the gate holds GATE | SCE through the low phase, so under one rising-edge clock a flop on
# GCLK loads exactly in the cycles where that term was high before the edge. It becomes a flop on CLK
# with that term as its enable.
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\sg13g2_slgcp_1":
        output = port(cell, "GCLK").to_sigbit_vector()[0]
        gates[(output.wire.name.str(), output.offset)] = cell
enables = {}
with_enable = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
converted = 0
for cell in list(module.cells_.values()):
    if not cell.hasPort(identifier("\\CLK")):
        continue
    clock = port(cell, "CLK").to_sigbit_vector()[0]
    if clock.wire is None or (clock.wire.name.str(), clock.offset) not in gates:
        continue
    gate = gates[(clock.wire.name.str(), clock.offset)]
    gate_name = gate.name.str()
    if gate_name not in enables:
        enables[gate_name] = module.Or(identifier(gate_name + "_enable"), port(gate, "GATE"), port(gate, "SCE"))
    kind = cell.type.str()
    if kind in with_enable:
        cell.type = identifier(with_enable[kind])
        cell.setParam(identifier("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(identifier("\\EN"), enables[gate_name])
    elif kind in with_enable.values():
        own = port(cell, "EN")
        if not cell.getParam(identifier("\\EN_POLARITY")).as_bool():
            own = module.Not(identifier(cell.name.str() + "_enable_low"), own)
            cell.setParam(identifier("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(identifier("\\EN"), module.And(identifier(cell.name.str() + "_enable"), own, enables[gate_name]))
    else:
        sys.exit(f"gating_miter: gated cell {cell.name.str()} of type {kind} not handled")
    cell.setPort(identifier("\\CLK"), port(gate, "CLK"))
    converted += 1
for gate in gates.values():
    module.remove(gate)
run("opt_clean")
print(f"gating_miter: {name}: {len(gates)} clock gates, {converted} gated flop cells moved to the core clock")

# Unreset flops of the same name start from one shared free value
# A bit is known by the public wire on its Q pin, else by its cell name without the number that
# elaboration appends.
for cell in module.cells_.values():
    if cell.type.str() in ("$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"):
        sys.exit(f"gating_miter: flop {cell.name.str()} of type {cell.type.str()} not handled")


def bit_name(text):
    return re.sub(r"\$\d+$", "", text.replace("u_new.", "u_old."))


places = {"old": {}, "new": {}}
for cell in module.cells_.values():
    if cell.type.str() not in ("$dff", "$dffe") or "u_" not in cell.name.str():
        continue
    for index, bit in enumerate(port(cell, "Q").to_sigbit_vector()):
        public = bit.wire is not None and bit.wire.name.str().startswith("\\")
        where = (bit_name(bit.wire.name.str()), bit.offset) if public else (bit_name(cell.name.str()), index)
        side = "new" if "u_new." in cell.name.str() or (public and "u_new." in bit.wire.name.str()) else "old"
        places[side][where] = (cell.name.str(), index)
pairs = [(place, places["old"][where]) for where, place in places["new"].items() if where in places["old"]]
unpaired = len(places["new"]) + len(places["old"]) - 2 * len(pairs)
if unpaired:
    sys.exit(f"gating_miter: {unpaired} unreset flop bits without a namesake in the other release")
if pairs:
    shared = module.Anyconst(identifier("\\start_value"), len(pairs)).to_sigbit_vector()
    first_cycle = module.Initstate(identifier("\\first_cycle"))
    start = {}
    for index, (new_place, old_place) in enumerate(pairs):
        start[new_place] = shared[index]
        start[old_place] = shared[index]
    for cell_name in sorted({place[0] for place in start}):
        cell = module.cell(identifier(cell_name))
        q = port(cell, "Q")
        raw = ys.SigSpec(module.addWire(identifier(cell_name + "_raw"), q.size()))
        cell.setPort(identifier("\\Q"), raw)
        initial = ys.SigSpec()
        for index, bit in enumerate(raw.to_sigbit_vector()):
            initial.append(start.get((cell_name, index), bit))
        module.addMux(identifier(cell_name + "_start"), raw, initial, first_cycle, q)

        # An enable flop would hold its raw value, so the hold goes into its data path.
        if cell.type.str() == "$dffe":
            enable = port(cell, "EN")
            if not cell.getParam(identifier("\\EN_POLARITY")).as_bool():
                enable = module.Not(identifier(cell_name + "_hold_low"), enable)
            data = ys.SigSpec(module.addWire(identifier(cell_name + "_next"), q.size()))
            module.addMux(identifier(cell_name + "_hold"), q, port(cell, "D"), enable, data)
            cell.setPort(identifier("\\D"), data)
            cell.unsetPort(identifier("\\EN"))
            cell.unsetParam(identifier("\\EN_POLARITY"))
            cell.type = identifier("$dff")
print(f"gating_miter: {name}: {len(pairs)} unreset flop bits start equal")

# Constant x bits and out-of-range selects read as zero in both releases
run("chtype -map $shiftx $shift; setundef -zero")

# A gated clock left on any other cell is undriven now, which fails here.
run("opt_clean; check -assert")

# AIG with one step a clock cycle
run("async2sync; opt_clean")
run("formalff -setundef -clk2ff -ff2anyinit")
run("setundef -undriven -anyseq; opt -fast")
run("delete -output; opt -full; techmap; opt -fast; simplemap; dffunmap; aigmap; opt_clean")
run("stat")
run(f"write_aiger -I -B -zinit -no-startoffset {aig}")
