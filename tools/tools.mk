# Command lines of the synthesis, layout, simulation and equivalence tools

THREADS ?= 8

# Synthesis: flat netlist at the slow corner, with the inner stages that guide the equivalence check
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: one session for each stage script, which sources tools/hooks/<step>.tcl where one exists
LAYOUT = laypnr -exit
export TOOL_HOOKS := $(CURDIR)/tools/hooks

# Equivalence of a netlist to the RTL
EQUIVALENCE = tools/equivalence.sh

# A mutant of the RTL against the RTL, after reset
MUTANT_EQUIVALENCE = tools/mutant_equivalence.sh

# Simulation, four-state
SIMULATE = poppy sim

# Four-state run of the whole chip from reset, with the kit's cell and pad models
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
XPROP = $(SIMULATE) $(RTL_FILES) tb/sram_models.sv tb/xprop_tb.sv $(addprefix -v ,$(KIT_MODELS)) \
 -nospecify --top xprop_tb --seed 1 --timescale 1ns/1ps

# Commands that the targets above need on PATH
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

# Checks on the final netlist in the simulator: scan shift through every chain, and memory BIST with and
# without a planted fault. CHECK_NETLIST and CHECKS are set by the make targets that use these.
SCAN_SHIFT_SIM = $(SIMULATE) $(addprefix -v ,$(KIT_MODELS)) tb/sram_models.sv $(CHECK_NETLIST) \
 $(CHECKS)/scan/scan_chain_taps.sv checks/scan_shift_tb.sv -nospecify --top scan_shift_tb --timescale 1ns/1ps \
 --seed 1 --threads $(THREADS)
BIST_NETLIST_SIM = $(SIMULATE) $(addprefix -v ,$(KIT_MODELS)) tb/sram_models.sv $(CHECK_NETLIST) \
 checks/bist_netlist_tb.sv -nospecify --top bist_netlist_tb --timescale 1ns/1ps --seed 1 --threads $(THREADS)
XPROP_NETLIST = $(SIMULATE) $(addprefix -v ,$(KIT_MODELS)) tb/sram_models.sv $(CHECK_NETLIST) tb/xprop_tb.sv \
 -nospecify --top xprop_tb --seed 1 --timescale 1ns/1ps --threads $(THREADS)

# Overrun across a skewed hst_rst_n, on the RTL
RESET_SKEW_SIM = $(SIMULATE) $(RTL_FILES) tb/sram_models.sv checks/reset_skew_tb.sv $(addprefix -v ,$(KIT_MODELS)) \
 -nospecify --top reset_skew_tb --seed 1 --timescale 1ns/1ps
