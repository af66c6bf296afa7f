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
export SHIFT_SDC_FILE := $(CURDIR)/constraints/shift.sdc
export SYNTH_STAGES := $(CURDIR)/$(BUILD)/synth/stages

# Synthesis maps to plain flops, which the layout swaps for scan flops, and leaves delay cells to hold repair.
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
 sg13g2_dlygate* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_* \
 sg13g2_antennanp

STAGE = BUILD=$(BUILD) flow/stage.sh
CONSTRAINTS = $(wildcard constraints/*.sdc)
LAYOUT_SCRIPTS = flow/settings.tcl flow/setup.tcl flow/lefs.tcl

SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN_TOP).v
FLOORPLAN_DB = $(BUILD)/floorplan/$(DESIGN_TOP).odb
GRID_DB = $(BUILD)/grid/$(DESIGN_TOP).odb
PLACED_DB = $(BUILD)/place/$(DESIGN_TOP).odb
PLACED_DEF = $(BUILD)/place/$(DESIGN_TOP).def
PLACED_NETLIST = $(BUILD)/place/$(DESIGN_TOP).v

CTS_DB = $(BUILD)/cts/$(DESIGN_TOP).odb
GRT_DB = $(BUILD)/grt/$(DESIGN_TOP).odb
ROUTE_DB = $(BUILD)/route/$(DESIGN_TOP).odb
ECO_DB = $(BUILD)/eco/$(DESIGN_TOP).odb
FINAL_DB = $(BUILD)/final/$(DESIGN_TOP).odb
FINAL_DEF = $(BUILD)/final/$(DESIGN_TOP).def
FINAL_NETLIST = $(BUILD)/final/$(DESIGN_TOP).v

.PHONY: signoff synth floorplan grid place cts grt route final gds eco eq early check picture ci-flow ci model-tests function xprop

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
	@$(STAGE) cts "$(PLACED_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/cts.tcl flow/scan.tcl $(wildcard tools/hooks/cts*.tcl)" "$(CTS_DB)" \
	 $(LAYOUT) flow/cts.tcl

# Global route, outside CI
grt: cts
	@$(STAGE) grt "$(CTS_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/grt.tcl $(wildcard tools/hooks/grt*.tcl)" "$(GRT_DB)" \
	 $(LAYOUT) flow/grt.tcl

# Detailed route and antenna repair, outside CI
route: grt
	@$(STAGE) route "$(GRT_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/route.tcl $(wildcard tools/hooks/route*.tcl)" "$(ROUTE_DB)" \
	 $(LAYOUT) flow/route.tcl

# ECO on the routed database: host link delay chains on extracted wires, repair of the last misses
eco: route
	@$(STAGE) eco "$(ROUTE_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/eco.tcl $(wildcard tools/hooks/eco*.tcl)" "$(ECO_DB)" \
	 $(LAYOUT) flow/eco.tcl

# Fill cells, the database, DEF and netlist for sign-off
final: eco
	@FINAL_FROM=eco $(STAGE) final "$(ECO_DB) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/final.tcl $(wildcard tools/hooks/final*.tcl)" \
	 "$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST)" $(LAYOUT) flow/final.tcl

FINAL_GDS = $(BUILD)/final/$(DESIGN_TOP).gds

# GDS with seal ring and fill
gds: final
	@$(STAGE) gds "$(FINAL_DEF) flow/gds.py flow/gds.sh flow/fill.py" "$(FINAL_GDS)" flow/gds.sh

# The final layout signed off in a whole run recorded in runs/signoff.csv, and the project's own checks: those of
# the netlist and layout beside the sign-off run, those that read its results after it
signoff: gds picture views
	@status=0; mkdir -p build/signoff; \
	 $(MAKE) --no-print-directory -k layout-checks THREADS=4 > build/signoff/layout_checks.log 2>&1 & checks=$$!; \
	 signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS) --record --out build/signoff/$(DESIGN_TOP) || status=1; \
	 wait $$checks || status=1; cat build/signoff/layout_checks.log; \
	 $(MAKE) --no-print-directory -k signoff-checks || status=1; \
	 exit $$status

# Hand-off views of the final layout, each read back
VIEWS_DIR ?= $(BUILD)/views
VIEWS_INPUT ?= $(BUILD)/final

.PHONY: views pinout spare-map extra-drc

views: gds
	@VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_DIR=$(VIEWS_DIR) LAYOUT="$(LAYOUT)" flow/views.sh

# Pinout table from the final DEF, checked against the interface's order
pinout: final
	python3 flow/pinout.py --def $(FINAL_DEF) --pad-lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	 --bondpad-lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef --interface doc/interface.rst --out doc/pinout.rst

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
	@$(STAGE) check "$(PLACED_DEF) $(SYNTH_NETLIST) $(CONSTRAINTS) $(LAYOUT_SCRIPTS) flow/check_floorplan.tcl \
	 $(BUILD)/place/reports/summary.txt $(BUILD)/grid/power_sources.toml signoff/$(DESIGN_TOP).toml" "" \
	 openroad -no_init -exit flow/check_floorplan.tcl

# Pictures of the routed chip and of the SRAM array
picture: final
	@$(STAGE) picture "$(FINAL_DEF) flow/picture.tcl flow/settings.tcl flow/lefs.tcl" \
	 "$(BUILD)/final/$(DESIGN_TOP).png $(BUILD)/final/$(DESIGN_TOP)_array.png" \
	 env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final openroad -no_init -exit flow/picture.tcl

# The kit's extra DRC rules on the final GDS, which the sign-off configuration leaves out at this size
extra-drc: gds
	@mkdir -p build/signoff
	sed '/^extra_rules = false/d' signoff/$(DESIGN_TOP).toml > build/signoff/$(DESIGN_TOP)_extra_drc.toml
	signoff run build/signoff/$(DESIGN_TOP)_extra_drc.toml --only drc -j $(THREADS) --out build/signoff/extra_drc

# Map of the spare cell groups, for the integration notes
spare-map: final
	python3 flow/spare_map.py --def $(FINAL_DEF) --lef $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS))) \
	 --out doc/images/$(DESIGN_TOP)_spares.png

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
CI_STEPS = model-tests function xprop reset-crossings reset-skew ci-flow
ci:
	@for tool in $(TOOL_COMMANDS) signoff openroad python3; do \
	  command -v $$tool >/dev/null || { echo "ci: missing command $$tool"; exit 1; }; \
	done
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done; \
	echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# Checks of the final netlist and layout that sign-off does not make
CHECKS = build/checks
CHECK_NETLIST ?= $(FINAL_NETLIST)
CHECK_DEF ?= $(FINAL_DEF)
SCAN_REPORT ?= $(BUILD)/logs/place.log $(BUILD)/logs/cts.log
SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)
SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml
ENDPOINTS ?= $(BUILD)/final/reports/endpoints.tsv
# A scan pattern may load the BIST enable register with 1, so the scan check captures that way too and fails on an
# access next to a change of A_BIST_EN. SCAN_BIST_EN_RULE=count only counts such edges.
SCAN_BIST_EN_RULE ?= fail
CLOCK_SPEF_SLOW ?= $(wildcard $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)
CLOCK_SPEF_FAST ?= $(wildcard $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef)
BIST_RUNS = "clean" \
 "bank0_ram0 +sram_fault=u_bank[0].u_ram[0],97,13,1" "bank0_ram1 +sram_fault=u_bank[0].u_ram[1],194,26,0" \
 "bank0_ram2 +sram_fault=u_bank[0].u_ram[2],291,39,1" "bank0_ram3 +sram_fault=u_bank[0].u_ram[3],388,52,0" \
 "bank0_ram4 +sram_fault=u_bank[0].u_ram[4],485,1,1" "bank0_ram5 +sram_fault=u_bank[0].u_ram[5],70,14,0" \
 "bank1_ram0 +sram_fault=u_bank[1].u_ram[0],167,27,1" "bank1_ram1 +sram_fault=u_bank[1].u_ram[1],264,40,0" \
 "bank1_ram2 +sram_fault=u_bank[1].u_ram[2],361,53,1" "bank1_ram3 +sram_fault=u_bank[1].u_ram[3],458,2,0" \
 "bank1_ram4 +sram_fault=u_bank[1].u_ram[4],43,15,1" "bank1_ram5 +sram_fault=u_bank[1].u_ram[5],140,28,0" \
 "qmap +sram_fault=64x64,37,45,1"
CELL_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef $(addsuffix .lef,$(MACROS)))

.PHONY: checks layout-checks signoff-checks scan-shift bist-netlist bist-enable xprop-netlist clock-tree em correlation \
 power-window drop-maps wide-metal-space eq-final

checks: layout-checks signoff-checks
layout-checks: check scan-shift bist-netlist xprop-netlist wide-metal-space eq-final
signoff-checks: bist-enable clock-tree em correlation power-window drop-maps

# No control output unknown after reset, on the final netlist
xprop-netlist:
	@mkdir -p $(CHECKS)
	@$(XPROP_NETLIST) > $(CHECKS)/xprop_netlist.log 2>&1; status=$$?; \
	 [ $$status -eq 0 ] && grep -q "XPROP PASS" $(CHECKS)/xprop_netlist.log || \
	 { tail -n 20 $(CHECKS)/xprop_netlist.log; echo "xprop-netlist: failed"; exit 1; }
	@grep "^xprop:" $(CHECKS)/xprop_netlist.log; echo "xprop-netlist: passed"

# Final netlist against the RTL, scan held off. It stands in for sign-off's rtl check while that check is listed
# as a fault of the command in signoff/pending.
eq-final:
	@mkdir -p $(CHECKS); rm -rf $(CHECKS)/eq_final
	@test -f $(CHECK_NETLIST) || { echo "eq-final: no netlist at $(CHECK_NETLIST)"; exit 1; }
	@$(EQUIVALENCE) $(CHECK_NETLIST) $(CHECKS)/eq_final > $(CHECKS)/eq_final.log 2>&1; status=$$?; \
	 tail -n 1 $(CHECKS)/eq_final.log; \
	 [ $$status -eq 0 ] && [ -f $(CHECKS)/eq_final/passed ] || \
	 { echo "eq-final: failed"; exit 1; }
	@echo "eq-final: passed"

# TopMetal2 space beside lines over 5 um wide (the kit's rule TM2.bR), which sign-off's DRC does not report
WIDE_METAL_GDS ?= $(FINAL_GDS)
wide-metal-space:
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/wide_metal_space.lyrdb
	@test -f $(WIDE_METAL_GDS) || { echo "wide-metal-space: no GDS at $(WIDE_METAL_GDS)"; exit 1; }
	@klayout -b -r checks/wide_metal_space.drc -rd input=$(abspath $(WIDE_METAL_GDS)) -rd top_cell=$(DESIGN_TOP) \
	 -rd report=$(CURDIR)/$(CHECKS)/wide_metal_space.lyrdb > $(CHECKS)/wide_metal_space.log 2>&1; status=$$?; \
	 cat $(CHECKS)/wide_metal_space.log; [ -s $(CHECKS)/wide_metal_space.lyrdb ] || status=1; \
	 [ $$status -eq 0 ] && grep -q "^wide-metal-space: passed" $(CHECKS)/wide_metal_space.log || \
	 { echo "wide-metal-space: failed"; exit 1; }

# Access duty and power of each SRAM in the power window that sign-off judged
power-window:
	@mkdir -p $(CHECKS)
	@python3 checks/power_window.py $(SIGNOFF_OUT) > $(CHECKS)/power_window.txt 2>&1; status=$$?; \
	 cat $(CHECKS)/power_window.txt; exit $$status

# Static drop of each core rail from the sign-off run's drop analysis, as pictures
drop-maps:
	@mkdir -p $(CHECKS)
	python3 checks/drop_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv 1.08 $(CHECKS)/drop_VDD.png
	python3 checks/drop_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv 0 $(CHECKS)/drop_VSS.png

# The flow's routed slack against sign-off's, endpoint by endpoint
correlation:
	@mkdir -p $(CHECKS)
	python3 flow/correlate.py $(ENDPOINTS) $(SIGNOFF_OUT) > $(CHECKS)/correlation.txt
	@tail -n 1 $(CHECKS)/correlation.txt

# Flush, pattern, capture and unload through every chain
scan-shift:
	@mkdir -p $(CHECKS)/scan
	python3 checks/scan_chains.py --netlist $(CHECK_NETLIST) --models $(KIT_MODELS) tb/sram_models.sv \
	 --report $(SCAN_REPORT) --out $(CHECKS)/scan --bist-en-rule $(SCAN_BIST_EN_RULE)
	@$(SCAN_SHIFT_SIM) > $(CHECKS)/scan/scan_shift.log 2>&1; status=$$?; \
	 grep -E "^(chain|note)" $(CHECKS)/scan/scan_shift.log; \
	 [ $$status -eq 0 ] && grep -q "SCAN SHIFT PASS" $(CHECKS)/scan/scan_shift.log || \
	 { tail -n 30 $(CHECKS)/scan/scan_shift.log; echo "scan-shift: failed"; exit 1; }
	@echo "scan-shift: passed"

# Memory BIST clean and with a planted stuck-at bit
bist-netlist:
	@mkdir -p $(CHECKS)/bist
	@for run in $(BIST_RUNS); do \
	  set -- $$run; name=$$1; shift; \
	  $(BIST_NETLIST_SIM) "$$@" > $(CHECKS)/bist/$$name.log 2>&1; status=$$?; \
	  grep -E "^(SRAM fault|bist: done)" $(CHECKS)/bist/$$name.log; \
	  [ $$status -eq 0 ] && grep -q "BIST NETLIST PASS" $(CHECKS)/bist/$$name.log || \
	  { tail -n 20 $(CHECKS)/bist/$$name.log; echo "bist-netlist: $$name failed"; exit 1; }; \
	done
	@echo "bist-netlist: passed"

# A_BIST_EN of every macro within one clk period in memory BIST mode, at the slow corner on sign-off's wires.
# BIST_ENABLE_UNCERTAINTY=6 leaves the farthest macros too little time, so that run must fail.
BIST_ENABLE_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
bist-enable:
	@mkdir -p $(CHECKS)
	@BIST_ENABLE_DEF=$(CHECK_DEF) BIST_ENABLE_SPEF=$(BIST_ENABLE_SPEF) openroad -no_init -exit checks/bist_enable.tcl \
	 > $(CHECKS)/bist_enable.log 2>&1; status=$$?; \
	 grep -q "^bist-enable: passed" $(CHECKS)/bist_enable.log || status=1; \
	 sed -n '/^macro /,$$p' $(CHECKS)/bist_enable.log; \
	 [ $$status -eq 0 ] || { tail -n 5 $(CHECKS)/bist_enable.log; echo "bist-enable: failed"; exit 1; }

# Insertion delay and skew of each tree, and the host link's port registers, at both corners
clock-tree:
	@mkdir -p $(CHECKS)/clock
	@failed=""; \
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(CHECK_DEF) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	   openroad -no_init -exit checks/clock_tree.tcl > $(CHECKS)/clock/$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep -q "^Clock trees" $(CHECKS)/clock/$$corner.log || tail -n 5 $(CHECKS)/clock/$$corner.log; \
	  sed -n '/^Clock trees/,$$p' $(CHECKS)/clock/$$corner.log; \
	done; \
	[ -z "$$failed" ] || { echo "clock-tree: failed at$$failed"; exit 1; }

# Supply current density from the sign-off run's drop analysis
em:
	@mkdir -p $(CHECKS)
	@python3 checks/em.py --ir $(SIGNOFF_OUT)/ir --def $(CHECK_DEF) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	 --cell-lef $(CELL_LEFS) --config $(SIGNOFF_CONFIG) --report $(SIGNOFF_OUT)/report.json \
	 > $(CHECKS)/em.log 2>&1; status=$$?; cat $(CHECKS)/em.log; exit $$status

# Reset releases of jxr_rst only on an edge of their own clock outside scan mode, by k-induction, outside CI.
# RESET_PROOF_CONTROL=1 proves the same in scan mode, where the pins act directly, so that run must fail.
.PHONY: reset-proof
reset-proof:
	@mkdir -p $(CHECKS)
	@task=$(if $(filter 1,$(RESET_PROOF_CONTROL)),control,modes); \
	 sby -f -d $(CHECKS)/reset_proof_$$task checks/reset_release.sby $$task > $(CHECKS)/reset_proof_$$task.log 2>&1; \
	 status=$$?; grep -E "summary|DONE" $(CHECKS)/reset_proof_$$task.log | tail -n 4; \
	 [ $$status -eq 0 ] || { echo "reset-proof: $$task failed"; exit 1; }; echo "reset-proof: $$task passed"

# Release 1.1's clock gating proved against release 1.0, outside CI. GATING_CONTROL=1 holds scan_en high in
# the new release, which opens every gate, so that run must fail.
.PHONY: gating-proof
gating-proof:
	@python3 checks/gating_proof.py $(if $(filter 1,$(GATING_CONTROL)),--out $(CHECKS)/gating_control --control,--out $(CHECKS)/gating)

# Two GDS files compared cell by cell and shape by shape: make gds-compare GDS_A=... GDS_B=...
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: gds-compare
gds-compare:
	@$(KLAYOUT_PYTHON) checks/gds_compare.py $(GDS_A) $(GDS_B)

# The quantizer's surviving ring mutant against the RTL, outside CI. MUTANT_CONTROL=1 takes a mutant that
# changes q_start instead, so that run must find a difference.
.PHONY: mutant-proof
mutant-proof:
	@MUTANT_EQUIVALENCE="$(MUTANT_EQUIVALENCE)" python3 checks/mutant_proof.py \
	 $(if $(filter 1,$(MUTANT_CONTROL)),--out $(CHECKS)/mutant_control --control,--out $(CHECKS)/mutant)

# Registers that sample what a reset clears asynchronously without being cleared by it, on the RTL as Yosys
# elaborates it. Each must be judged in checks/reset_crossings.toml.
RESET_CROSSINGS = $(CHECKS)/reset_crossings
.PHONY: reset-crossings
reset-crossings:
	@mkdir -p $(RESET_CROSSINGS)
	@rm -f $(RESET_CROSSINGS)/design.json
	@TMPDIR=/tmp yosys -q -l $(RESET_CROSSINGS)/yosys.log -p "read_slang --top $(DESIGN_TOP) \
	 checks/reset_crossing_cells.sv $(RTL_FILES); proc; flatten; memory_collect; memory_map; opt_clean; \
	 write_json $(RESET_CROSSINGS)/design.json" || { tail -n 20 $(RESET_CROSSINGS)/yosys.log; \
	 echo "reset-crossings: elaboration failed"; exit 1; }
	@python3 checks/reset_crossings.py --json $(RESET_CROSSINGS)/design.json --top $(DESIGN_TOP) \
	 --judged checks/reset_crossings.toml --report $(RESET_CROSSINGS)/report.txt

# Overrun must stay 0 when hst_rst_n reaches the pixel FIFO's rptr_wclk 0.5 ns before the rest of the link
.PHONY: reset-skew
reset-skew:
	@mkdir -p $(RESET_CROSSINGS)
	@$(RESET_SKEW_SIM) > $(RESET_CROSSINGS)/reset_skew.log 2>&1; status=$$?; \
	 grep "^reset-skew:" $(RESET_CROSSINGS)/reset_skew.log; \
	 [ $$status -eq 0 ] && grep -q "RESET SKEW PASS" $(RESET_CROSSINGS)/reset_skew.log || \
	 { tail -n 20 $(RESET_CROSSINGS)/reset_skew.log; echo "reset-skew: failed"; exit 1; }
	@echo "reset-skew: passed"
