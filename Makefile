# Build of dsc_engine

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all syn floorplan place ci-flow check-floorplan check-layout-selftest clean-flow FORCE

include tools/tools.mk

TOP = dsc_engine
BUILD = build
SYN_DIR = $(BUILD)/syn
FLOW_DIR = $(BUILD)/flow
STAMP_DIR = $(BUILD)/stamps
SDC = constraints/dsc_engine_func.sdc
SYN_NETLIST = $(SYN_DIR)/$(TOP).syn.v
DESIGN_FILE ?= design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null \
         || ls rtl/*.sv)
LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
       $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(SYNTH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

all: place

# Hash stamps: a stamp changes only when the content of its inputs or the settings do, so a stage
# is redone after a real change, not after a new date. $(1) stage name, $(2) inputs.
STAMP_SETTINGS = threads=$(THREADS) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) dont_use=$(SYNTH_DONT_USE) flow=$(FLOW_SETTINGS)
define hash_stamp
$(STAMP_DIR)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(2); echo '$(STAMP_SETTINGS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

# Synthesis
$(eval $(call hash_stamp,syn,tools/synth.tcl tools/tools.mk $(RTL) $(SDC)))
$(SYN_NETLIST): $(STAMP_DIR)/syn.sha
	@mkdir -p $(SYN_DIR)
	@echo "syn: synthesizing $(TOP) from $(words $(RTL)) files"
	@start=$$SECONDS; SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYN_DIR) SYNTH_RTL='$(RTL)' SYNTH_SDC=$(SDC) \
	  $(SYNTH_RUN) > $(SYN_DIR)/synth.log 2>&1 || { tail -n 30 $(SYN_DIR)/synth.log; exit 1; }; \
	  grep -E 'FLOW-04[0-9]|synth:' $(SYN_DIR)/synth.log; echo "syn: done in $$((SECONDS - start)) s"

syn: $(SYN_NETLIST)
	python3 scripts/vt_mix.py $(SYN_NETLIST)

# Layout stages, one session and one database each. A stage of a later flow (flow/backend.mk)
# can use the same call: $(1) database name, $(2) script, $(3) inputs besides the script, and
# the stage's end checks in tools/tools.mk.
# A configuration's own layout settings reach the stages as environment variables
FLOW_SETTINGS ?=
PNR_ENV = FLOW_DIR=$(FLOW_DIR) SYNTH_NETLIST=$(SYN_NETLIST) FLOW_SDC=$(SDC) $(FLOW_SETTINGS)
define layout_stage
$(eval $(call hash_stamp,$(1),$(2) flow/setup.tcl tools/tools.mk tools/pnr_stage.tcl $(3)))
$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha
	@mkdir -p $(FLOW_DIR)/logs
	@echo "$(1): running $(2)"
	@start=$$$$SECONDS; $(PNR_ENV) $$(call pnr_run,$(FLOW_DIR)/logs/$(1).json,$(2),$$(PNR_CHECKS_$(1))) \
	  > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -n 40 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	  grep -E '^[a-z_]+: ' $(FLOW_DIR)/logs/$(1).log | grep -v '^stage: wrote'; \
	  echo "$(1): done in $$$$((SECONDS - start)) s"
endef

# A layout of its own (the derivative) names its own floorplan, grid and placement scripts;
# their extra inputs go in the *_INPUTS lists
FLOOR_PLACES_DEF ?=
FLOORPLAN_TCL ?= flow/floorplan.tcl
PDN_TCL ?= flow/pdn.tcl
PLACE_REPAIR_TCL ?= flow/place_repair.tcl
FLOORPLAN_INPUTS ?=
PLACE_REPAIR_INPUTS ?=
$(eval $(call layout_stage,2_1_floorplan,$(FLOORPLAN_TCL),$(SYN_NETLIST) $(SDC) $(FLOOR_PLACES_DEF) $(FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,2_2_scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/2_1_floorplan.odb $(SDC)))
$(eval $(call layout_stage,2_3_pdn,$(PDN_TCL),$(FLOW_DIR)/2_2_scan_swap.odb))
$(eval $(call layout_stage,3_1_global_place,flow/place.tcl,$(FLOW_DIR)/2_3_pdn.odb $(SDC)))
$(eval $(call layout_stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/3_1_global_place.odb $(SDC)))
$(eval $(call layout_stage,3_place,$(PLACE_REPAIR_TCL),$(FLOW_DIR)/3_2_scan_stitch.odb $(SDC) $(PLACE_REPAIR_INPUTS)))

floorplan: $(FLOW_DIR)/2_3_pdn.odb
	python3 scripts/utilization.py $(FLOW_DIR)/2_2_scan_swap.def --target 54 $(addprefix --lef ,$(LEFS))

place: $(FLOW_DIR)/3_place.odb
	python3 scripts/vt_mix.py $(FLOW_DIR)/3_place.def

# CI runs through global placement and scan stitching. The stages stop on an untimed endpoint or
# port, a constraint that matches nothing, a macro off the core or the grid, and a supply pin
# off the grid.
ci-flow: syn $(FLOW_DIR)/3_2_scan_stitch.odb
	python3 scripts/utilization.py $(FLOW_DIR)/2_2_scan_swap.def --target 54 $(addprefix --lef ,$(LEFS))
	python3 scripts/vt_mix.py $(FLOW_DIR)/3_2_scan_stitch.def

check-floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/floorplan_check.py $(FLOW_DIR)/3_place.def --swap-def $(FLOW_DIR)/2_2_scan_swap.def \
	  $(addprefix --lef ,$(LEFS))

# Each layout check fails on a bad input made from this layout
check-layout-selftest: $(FLOW_DIR)/4_cts.odb
	python3 scripts/layout_checks_selftest.py --flow-dir $(FLOW_DIR) --work $(BUILD)/checks/layout

clean-flow:
	rm -rf $(FLOW_DIR) $(STAMP_DIR)

include tools/equivalence.mk

-include flow/backend.mk
-include flow/checks.mk
-include flow/eco1.mk
-include flow/grade1200.mk
-include flow/eco2.mk
-include flow/compact.mk

# Sign-off of release 1.6: the flows of both ECO 2 start layouts and of the derivative, ECO 2 on
# each start, the sign-off command on the three shipping configurations side by side, and the
# project's own checks of what it does not measure. Each step runs even when an earlier one
# fails, and the target fails if any did. The older configurations are signed off by name
# (signoff-release10, signoff-eco1, signoff-grade).
SIGNOFF_OUT = $(BUILD)/signoff/dsc_engine
VT_STAGES = 3_place 4_cts 5_route 6_final
.PHONY: signoff vt-report
vt-report: $(FLOW_DIR)/6_final.odb
	@status=0; for stage in $(VT_STAGES); do \
	  echo "== Vt mix at $$stage"; python3 scripts/vt_mix.py $(FLOW_DIR)/$$stage.def --max-slvt 32 || status=1; \
	done; \
	echo "== Vt mix of the final netlist"; $(MAKE) --no-print-directory $(HANDOFF_DIR)/$(TOP).vt_mix.txt || status=1; \
	cat $(HANDOFF_DIR)/$(TOP).vt_mix.txt || status=1; exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
# At most two sign-offs run at a time, six threads each, as in run R24: three side by side, five
# threads each, went past the machine's 48 GB in run R27, where the kernel stopped one.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= 6
SIGNOFF_AT_ONCE ?= 2
SHIPPING = $(TOP)_eco2 $(TOP)_1200_eco2 $(TOP)_compact
signoff: eco2-syn eco2-finish eco2-picture eco2-handoff grade-eco2-syn grade-eco2-finish grade-eco2-picture \
         grade-eco2-handoff compact-syn compact-finish compact-picture compact-handoff
	@status=0; \
	echo "== the three shipping configurations, $(SIGNOFF_AT_ONCE) at a time: $(SHIPPING)"; \
	mkdir -p $(BUILD)/signoff; \
	running=0; for name in $(SHIPPING); do \
	  if [ $$running -ge $(SIGNOFF_AT_ONCE) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	  echo "signoff: starting $$name"; \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$$name $(SIGNOFF_ARGS) \
	    > $(BUILD)/signoff/$$name.log 2>&1 & running=$$((running + 1)); \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	for name in $(SHIPPING); do cat $(BUILD)/signoff/$$name.log; done; \
	echo "== own checks of the start layouts"; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory grade-check-floorplan || status=1; \
	echo "== own checks of ECO 2 on Release 1.1's layout"; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	echo "== own checks of ECO 2 on the 1.2 GHz grade's layout"; \
	$(MAKE) --no-print-directory grade-eco2-checks || status=1; \
	echo "== own checks of the derivative"; \
	$(MAKE) --no-print-directory compact-floorplan-check || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	echo "== leakage at the slow corner, before and after ECO 2"; \
	$(MAKE) --no-print-directory eco2-leakage || status=1; \
	echo "== worst setup path of each class at the slow corner, before and after ECO 2"; \
	$(MAKE) --no-print-directory eco2-classes || status=1; \
	echo "== paths into busy by name, before and after ECO 2"; \
	$(MAKE) --no-print-directory eco2-busy-paths || status=1; \
	echo "== the derivative beside the product: leakage, setup by class placed and final, paths into busy"; \
	$(MAKE) --no-print-directory compact-leakage || status=1; \
	$(MAKE) --no-print-directory compact-place-classes || status=1; \
	$(MAKE) --no-print-directory compact-classes || status=1; \
	$(MAKE) --no-print-directory compact-busy-paths || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some step failed"; else echo "signoff: every step passed"; fi; \
	exit $$status

# Sign-off of Release 1.0's configuration
signoff-release10: finish picture handoff
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
