# Pherkad-JXR build

DESIGN_TOP := pherkad_jxr
BUILD := build/flow
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

include tools/tools.mk

# RTL as design.json lists it
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export DESIGN_TOP BUILD PLATFORM_DIR MACROS THREADS RTL_FILES
export FLOW_BUILD := $(CURDIR)/$(BUILD)
export SDC_FILE := $(CURDIR)/constraints/flow.sdc
export SYNTH_STAGES := $(CURDIR)/$(BUILD)/synth/stages

# Synthesis maps to plain flops, which the layout swaps for scan flops, and leaves delay cells to hold repair.
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
 sg13g2_dlygate* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_* \
 sg13g2_antennanp

STAGE = BUILD=$(BUILD) flow/stage.sh
CONSTRAINTS = $(wildcard constraints/*.sdc)
LAYOUT_SCRIPTS = flow/settings.tcl flow/setup.tcl

SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN_TOP).v
FLOORPLAN_DB = $(BUILD)/floorplan/$(DESIGN_TOP).odb
GRID_DB = $(BUILD)/grid/$(DESIGN_TOP).odb
PLACED_DB = $(BUILD)/place/$(DESIGN_TOP).odb
PLACED_DEF = $(BUILD)/place/$(DESIGN_TOP).def
PLACED_NETLIST = $(BUILD)/place/$(DESIGN_TOP).v

CTS_DB = $(BUILD)/cts/$(DESIGN_TOP).odb

.PHONY: synth floorplan grid place cts eq early check picture ci-flow ci model-tests function xprop

# Flow through placement, as CI runs it
ci-flow: synth floorplan grid place eq early check

synth:
	@SYNTH_DIR=$(CURDIR)/$(BUILD)/synth DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	 $(STAGE) synth "$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk" "$(SYNTH_NETLIST)" $(SYNTHESIZE)

floorplan: synth
	@$(STAGE) floorplan "$(SYNTH_NETLIST) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/scan.tcl" \
	 "$(FLOORPLAN_DB)" $(LAYOUT) flow/floorplan.tcl

grid: floorplan
	@$(STAGE) grid "$(FLOORPLAN_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/grid.tcl" "$(GRID_DB)" $(LAYOUT) flow/grid.tcl

place: grid
	@$(STAGE) place "$(GRID_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/place.tcl flow/scan.tcl $(wildcard tools/hooks/place*.tcl)" \
	 "$(PLACED_DB) $(PLACED_DEF) $(PLACED_NETLIST)" $(LAYOUT) flow/place.tcl

# Clock trees, outside CI
cts: place
	@$(STAGE) cts "$(PLACED_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/cts.tcl $(wildcard tools/hooks/cts*.tcl)" "$(CTS_DB)" \
	 $(LAYOUT) flow/cts.tcl

# Placed netlist against the RTL, scan held off
eq: place
	@$(STAGE) eq "$(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/equivalence.sh" "$(BUILD)/eq/passed" \
	 $(EQUIVALENCE) $(PLACED_NETLIST) $(BUILD)/eq

# Constraints and taps of every mode on the placed design
early: place
	@$(STAGE) early "$(PLACED_DEF) $(CONSTRAINTS) $(wildcard signoff/*.toml) design.json" "" \
	 signoff run signoff/$(DESIGN_TOP).toml --early $(PLACED_DEF) --out $(BUILD)/early

# Floorplan and scan targets on the placed design
check: place
	@$(STAGE) check "$(PLACED_DEF) $(SYNTH_NETLIST) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/check_floorplan.tcl" "" \
	 openroad -no_init -exit flow/check_floorplan.tcl

picture: place
	@$(STAGE) picture "$(PLACED_DEF) flow/picture.tcl" "$(BUILD)/place/$(DESIGN_TOP).png" \
	 env QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl

# Reference model's own tests
model-tests:
	cd model && python3 -m unittest -q test_model

# Bench, coverage and mutants on the RTL
function:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# No control output unknown after reset, in four states
xprop:
	@mkdir -p build/xprop
	$(XPROP) > build/xprop/xprop.log 2>&1 || { tail -n 20 build/xprop/xprop.log; exit 1; }
	@grep -q "XPROP PASS" build/xprop/xprop.log || { echo "xprop: no XPROP PASS line"; tail -n 20 build/xprop/xprop.log; exit 1; }
	@echo "xprop: passed"

# Everything CI runs, in order; make stops at the first failure
CI_STEPS = model-tests function xprop ci-flow
ci:
	@for tool in $(TOOL_COMMANDS) signoff openroad python3; do \
	  command -v $$tool >/dev/null || { echo "ci: missing command $$tool"; exit 1; }; \
	done
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done; \
	echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
