# 1.2 GHz grade: Release 1.1's RTL laid out again at npu_clk 833 ps
#
# The grade patches its own copy of the RTL as ECO 1 does, and runs the stages of the flow above
# on it in build folders of its own. A second call of make takes the grade's folders, RTL,
# constraints and settings, so that grade-NAME builds what NAME builds for the release.

GRADE = $(BUILD)/grade1200
GRADE_SRC = $(GRADE)/src
GRADE_DESIGN = $(GRADE)/design.json
GRADE_PERIOD_SDC = constraints/dsc_engine_1200.sdc
GRADE_SDC = $(GRADE)/constraints/dsc_engine_func.sdc
GRADE_FLOW_DIR = $(GRADE)/flow
GRADE_HANDOFF_DIR = $(GRADE)/handoff
GRADE_SIGNOFF_OUT = $(BUILD)/signoff/dsc_engine_1200

# Layout settings of the grade
# The core, the macros and the pins keep their released places, which the released floorplan
# holds. scan_en gets a tree of SLVT cells with a spine level and its root at the pin, leaves of
# at most 12 flops, and no leakage recovery, since its budget inside the block falls to 472 ps.
# The clock tree's leaves aim at 55 ps at the slow corner: at 60 ps, one layout's typical edges
# reached 55 ps, past the final check's guard band.
GRADE_PLACES_DEF = $(FLOW_DIR)/2_1_floorplan.def
GRADE_FLOW_SETTINGS = FLOOR_CORE_UM='187.488 144.180' FLOOR_PLACES_DEF=$(GRADE_PLACES_DEF) \
  SCAN_ENABLE_VT=SL SCAN_ENABLE_SPINE_FANOUT=4 SCAN_ENABLE_LEAF_FANOUT=12 \
  RECOVER_KEEP='scan_enable_*' CTS_LEAF_SLEW_PS=55

# The clock tree stage checks hold but not setup. Its estimates from placement read the paths
# from scan_en to the hclk registers, 150 um from the pin within the crossing bound, 30 to 50 ps
# worse than the routed layout does, and setup is judged from global routing on.
GRADE_CTS_CHECKS = $(PNR_CHECKS_4_cts_no_setup)

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) DESIGN_FILE=$(GRADE_DESIGN) SDC=$(GRADE_SDC) \
  HANDOFF_PERIOD_SDC=$(GRADE_PERIOD_SDC) FLOW_SETTINGS="$(GRADE_FLOW_SETTINGS)" FLOOR_PLACES_DEF=$(GRADE_PLACES_DEF) \
  CHECKS_DIR=$(GRADE)/checks SCAN_NETLIST=$(GRADE_FLOW_DIR)/6_final.v \
  XCHECK_NETLIST=$(GRADE)/syn/$(TOP).syn.v XCHECK_DESIGN=$(GRADE_DESIGN) HARNESS_ARGS='--reset-bound npu_rst_n' \
  HANDOFF_LIMITS=signoff/$(TOP)_1200.limits.toml \
  PNR_CHECKS_4_cts='$(GRADE_CTS_CHECKS)'

.PHONY: grade-src grade-checks grade-lef-pins signoff-grade

# Patched copy of the RTL, its design list at the grade's clock, and the flow's constraints
# It is checked on every call, as ECO 1's copy is, since a planted fault edits rtl/ in place.
# Synthesis and the layout stages read one file, so the period file and the functional
# constraints are joined; the sign-off command reads the two in turn.
grade-src:
	@rm -rf $(GRADE)/staging && mkdir -p $(GRADE)/staging $(GRADE)/constraints
	@cp -r rtl design.json $(GRADE)/staging/
	@patch -s -p1 -d $(GRADE)/staging < eco/eco1.patch
	@python3 scripts/patched_design.py --staging $(GRADE)/staging --root $(GRADE_SRC) --out $(GRADE_DESIGN) \
	  --clock npu_clk=0.833 --sdc $(GRADE_PERIOD_SDC) --sdc constraints/dsc_engine_func.sdc
	@cat $(GRADE_PERIOD_SDC) constraints/dsc_engine_func.sdc > $(GRADE_SDC).new
	@if cmp -s $(GRADE_SDC).new $(GRADE_SDC); then rm $(GRADE_SDC).new; else mv $(GRADE_SDC).new $(GRADE_SDC); fi

# The abstract's pins against Release 1.0's
grade-lef-pins: grade-handoff $(HANDOFF_DIR)/dsc_engine.lef
	python3 scripts/lef_pins.py $(HANDOFF_DIR)/dsc_engine.lef $(GRADE_HANDOFF_DIR)/dsc_engine.lef

# Every own check of the grade, on its own files; the target fails if any did
grade-checks: grade-src
	@status=0; \
	$(GRADE_MAKE) clocks || status=1; \
	$(GRADE_MAKE) vt-report || status=1; \
	python3 scripts/utilization.py $(GRADE_FLOW_DIR)/2_2_scan_swap.def --target 54 $(addprefix --lef ,$(LEFS)) || status=1; \
	$(GRADE_MAKE) check-floorplan || status=1; \
	$(GRADE_MAKE) scan-check || status=1; \
	$(GRADE_MAKE) xcheck || status=1; \
	$(GRADE_MAKE) handoff-check || status=1; \
	$(MAKE) --no-print-directory grade-lef-pins || status=1; \
	if [ $$status -ne 0 ]; then echo "grade-checks: some check failed"; else echo "grade-checks: every check passed"; fi; \
	exit $$status

# Sign-off of the grade's configuration
signoff-grade: grade-syn grade-finish grade-picture grade-handoff
	signoff run signoff/$(TOP)_1200.toml -j $(THREADS) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Any other grade-NAME runs NAME on the grade, after the released floorplan that gives its places
grade-%: grade-src $(GRADE_PLACES_DEF)
	@$(GRADE_MAKE) $*

$(FLOW_DIR)/2_1_floorplan.def: $(FLOW_DIR)/2_1_floorplan.odb ;

# Workload power of the grade over the layer's own window, and by part
# The workload run at 833 ps starts the layer at 31,881.332 ns and sees it done at 53,788.832 ns
# (its own log). The configuration is read unchanged, through an include that adds the window.
GRADE_POWER_WINDOW_NS = 31881.332 53788.832
.PHONY: grade-power-window grade-power-parts grade-leakage
grade-power-window: grade-syn grade-finish
	@mkdir -p $(POWER_WINDOW_DIR)
	@printf 'include = "signoff/%s.toml"\n\n[power]\nfrom_ns = %s\nto_ns = %s\n' $(TOP)_1200 $(GRADE_POWER_WINDOW_NS) \
	  > $(POWER_WINDOW_DIR)/$(TOP)_1200_layer.toml
	signoff run $(POWER_WINDOW_DIR)/$(TOP)_1200_layer.toml --only power -j $(THREADS) --out $(BUILD)/signoff/$(TOP)_1200_layer

grade-power-parts:
	@status=0; for run in $(TOP)_1200 $(TOP)_1200_layer; do \
	  python3 scripts/power_parts.py $(BUILD)/signoff/$$run --netlist $(GRADE_FLOW_DIR)/6_final.v $(POWER_LIBS) \
	    --label $$run --json $(BUILD)/signoff/$$run.power_parts.json || status=1; \
	done; exit $$status

# Leakage at the slow corner of Release 1.1's layout and of the grade's
grade-leakage: grade-finish eco1-finish
	@status=0; for dir in $(ECO1_FLOW_DIR) $(GRADE_FLOW_DIR); do \
	  FLOW_DIR=$$dir FLOW_SDC=$$([ $$dir = $(GRADE_FLOW_DIR) ] && echo $(GRADE_SDC) || echo $(SDC)) \
	    $(PNR_RUN) scripts/leakage.tcl > $$dir/6_final.leakage.log 2>&1 || { tail -5 $$dir/6_final.leakage.log; status=1; }; \
	  grep '^leakage: ' $$dir/6_final.leakage.log || status=1; \
	done; exit $$status
