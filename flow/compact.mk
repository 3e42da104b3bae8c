# Derivative dsc_engine_compact: Release 1.5's product function in a square slot
#
# ECO 2's product RTL is synthesized anew at npu_clk 943 ps and laid out in a core of 155.52 x
# 155.52 um, with floorplan, grid and placement scripts of the derivative's own and spare cells
# for metal-only ECOs. The other stages are the product's. A second call of make takes the
# derivative's folders, RTL and settings, so that compact-NAME builds what NAME builds for the
# product.

COMPACT = $(BUILD)/compact
COMPACT_DESIGN = $(COMPACT)/design.json
COMPACT_FLOW_DIR = $(COMPACT)/flow
COMPACT_HANDOFF_DIR = $(COMPACT)/handoff
COMPACT_SIGNOFF_OUT = $(BUILD)/signoff/dsc_engine_compact

# Layout settings of the derivative, read by its own scripts: the slot from the locked limits and
# the product's pins by edge and order (flow/compact_pins.tsv, made by scripts/pin_order.py from
# Release 1.0's floorplan)
COMPACT_LIMITS = signoff/dsc_engine_compact.limits.toml
COMPACT_PINS = flow/compact_pins.tsv
COMPACT_FLOW_SETTINGS = COMPACT_LIMITS=$(COMPACT_LIMITS) COMPACT_PINS=$(COMPACT_PINS)

# The routing and leakage recovery stages check every routed figure but hold, which the timing
# ECO repairs on the extracted wires and its end check holds, as the final stage's does. On the
# derivative's first routed layout, hold at the fast corner read +10.1 ps on global routes and
# -4.8 ps extracted, on the removal check from scan_mode into the reset synchronizer, a path
# that the sign-off's modes hold constant.
COMPACT_ROUTED_CHECKS = placement clocked timed setup limits routed route_violations

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT) DESIGN_FILE=$(COMPACT_DESIGN) \
  PNR_CHECKS_5_route='$(COMPACT_ROUTED_CHECKS)' PNR_CHECKS_5_3_recover='$(COMPACT_ROUTED_CHECKS)' \
  FLOW_SETTINGS="$(COMPACT_FLOW_SETTINGS)" FLOORPLAN_TCL=flow/compact_floorplan.tcl PDN_TCL=flow/compact_pdn.tcl \
  PLACE_REPAIR_TCL=flow/compact_place.tcl FLOORPLAN_INPUTS='$(COMPACT_LIMITS) $(COMPACT_PINS)' \
  PLACE_REPAIR_INPUTS='flow/place_repair.tcl flow/spares.tcl' \
  CHECKS_DIR=$(COMPACT)/checks SCAN_NETLIST=$(COMPACT_FLOW_DIR)/6_final.v \
  XCHECK_NETLIST=$(COMPACT)/syn/$(TOP).syn.v XCHECK_DESIGN=$(COMPACT_DESIGN)

.PHONY: compact-src compact-file

# ECO 2's product RTL: rtl/ with ECO 1's and ECO 2's patches applied to a copy, made on every
# call, since a planted fault edits the sources in place
compact-src:
	@rm -rf $(COMPACT)/staging && mkdir -p $(COMPACT)/staging
	@cp -r rtl design.json $(COMPACT)/staging/
	@patch -s -p1 -d $(COMPACT)/staging < eco/eco1.patch
	@patch -s -p1 -d $(COMPACT)/staging < eco/eco2.patch
	@python3 scripts/patched_design.py --staging $(COMPACT)/staging --root $(COMPACT)/src --out $(COMPACT_DESIGN)

# Any other compact-NAME runs NAME on the derivative
compact-%: compact-src
	@$(COMPACT_MAKE) $*

# Any file of the derivative's flow: make compact-file COMPACT_FILE=build/compact/flow/NAME
COMPACT_FILE ?=
compact-file: compact-src
	@$(COMPACT_MAKE) $(COMPACT_FILE)

# Own checks of the derivative
# The floorplan check holds the derivative's targets: the specification's starting utilization on
# the scan netlist with the spares, the slot's square die, the product's pins by edge and order,
# the macros' arrangement, routing within M7, the chains and the spares; it reports the fill of
# the free rows west and east of the banks.
COMPACT_START_UTILIZATION = 60.5
COMPACT_FLOORPLAN_CHECK = python3 scripts/compact_floorplan_check.py --swap-def $(COMPACT_FLOW_DIR)/2_2_scan_swap.def \
  --limits $(COMPACT_LIMITS) --pins $(COMPACT_PINS) --target $(COMPACT_START_UTILIZATION) $(addprefix --lef ,$(LEFS))
COMPACT_SPARE_CHECK = python3 scripts/spare_check.py $(addprefix --lef ,$(LEFS))
COMPACT_OFF_CHAIN = --off-chain 'spare_*' --off-chain-reason \
  'spare flops for metal-only ECOs stand on no chain until an ECO stitches one in with metal'

.PHONY: compact-floorplan-check compact-floorplan-check-selftest \
        compact-spare-check compact-spare-check-selftest compact-scan-check compact-lef-pins compact-checks \
        compact-leakage compact-classes compact-busy-paths compact-place-classes compact-stage-pictures compact-early \
        signoff-compact

# On the placed database, with the spares, as CI runs it. The chains of the final netlist, whose
# repairs put other cells into them, are traced and shifted by the scan check.
compact-floorplan-check: compact-place
	$(COMPACT_FLOORPLAN_CHECK) $(COMPACT_FLOW_DIR)/3_place.def

# See the floorplan check fail on copies with a macro mirrored, two pins swapped and a wider die
compact-floorplan-check-selftest: compact-place
	@mkdir -p $(COMPACT)/checks/floorplan
	@for fault in macro pins outline; do \
	  python3 scripts/compact_floorplan_check.py $(COMPACT_FLOW_DIR)/3_place.def --swap-def $(COMPACT_FLOW_DIR)/2_2_scan_swap.def \
	    --limits $(COMPACT_LIMITS) --pins $(COMPACT_PINS) --target $(COMPACT_START_UTILIZATION) $(addprefix --lef ,$(LEFS)) \
	    --self-test $$fault --work $(COMPACT)/checks/floorplan | tail -2 || exit 1; \
	done

# Spares on the final database, unmoved since placement; and the check failing on planted faults
compact-spare-check: compact-finish
	$(COMPACT_SPARE_CHECK) $(COMPACT_FLOW_DIR)/6_final.def --unmoved-from $(COMPACT_FLOW_DIR)/3_place.def

compact-spare-check-selftest: compact-place
	@for fault in output cluster; do \
	  $(COMPACT_SPARE_CHECK) $(COMPACT_FLOW_DIR)/3_place.def --self-test $$fault --work $(COMPACT)/checks/spares \
	    | tail -1 || exit 1; \
	done

# Scan shift through every chain of the final netlist, the spares left out by name
compact-scan-check: compact-finish
	$(PYTHON) scripts/scan_shift_check.py $(COMPACT_FLOW_DIR)/6_final.v --work $(COMPACT)/checks/scan $(COMPACT_OFF_CHAIN)

# The abstract's pins against Release 1.0's: names, edges, layers, sizes and order
compact-lef-pins: compact-handoff $(HANDOFF_DIR)/dsc_engine.lef
	python3 scripts/lef_pins.py --order $(HANDOFF_DIR)/dsc_engine.lef $(COMPACT_HANDOFF_DIR)/dsc_engine.lef

# Every own check of the derivative runs, and the target fails if any did
compact-checks: compact-src
	@status=0; \
	for check in clocks vt-report floorplan-check spare-check scan-check xcheck handoff-check lef-pins; do \
	  $(MAKE) --no-print-directory compact-$$check || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "compact-checks: some check failed"; else echo "compact-checks: every check passed"; fi; \
	exit $$status

# Leakage at the slow corner, and the worst setup path of each class, beside the product's
# (Release 1.5's layout, ECO 2 on Release 1.1's)
COMPACT_COMPARED = $(ECO2_FLOW_DIR):$(ECO2_SDC) $(COMPACT_FLOW_DIR):$(SDC)
compact-leakage: compact-finish eco2-finish
	@status=0; for pair in $(COMPACT_COMPARED); do \
	  dir=$${pair%%:*}; \
	  FLOW_DIR=$$dir FLOW_SDC=$${pair#*:} $(PNR_RUN) scripts/leakage.tcl > $$dir/6_final.leakage.log 2>&1 \
	    || { tail -5 $$dir/6_final.leakage.log; status=1; }; \
	  grep '^leakage: ' $$dir/6_final.leakage.log || status=1; \
	done; exit $$status

compact-classes: compact-finish eco2-finish
	@status=0; for pair in $(COMPACT_COMPARED); do \
	  dir=$${pair%%:*}; \
	  CLASS_STAGE=6_final FLOW_DIR=$$dir FLOW_SDC=$${pair#*:} $(PNR_RUN) scripts/timing_classes.tcl \
	    > $$dir/6_final.classes.log 2>&1 || { tail -20 $$dir/6_final.classes.log; status=1; }; \
	  echo "== $$dir"; grep '^timing_classes: ' $$dir/6_final.classes.log || status=1; \
	done; exit $$status

# Setup and hold into busy, from res_tready and from the registers of ECO 2's terms, beside the
# product's
compact-busy-paths: compact-finish eco2-finish
	@status=0; for pair in $(COMPACT_COMPARED); do \
	  dir=$${pair%%:*}; \
	  FLOW_DIR=$$dir FLOW_SDC=$${pair#*:} $(PNR_RUN) scripts/busy_paths.tcl > $$dir/6_final.busy.log 2>&1 \
	    || { tail -20 $$dir/6_final.busy.log; status=1; }; \
	  echo "== $$dir"; grep '^busy_paths: ' $$dir/6_final.busy.log || status=1; \
	done; exit $$status

# Placed timing by class, the derivative's beside the product's placement (Release 1.0's flow)
compact-place-classes: compact-place place
	@status=0; for dir in $(FLOW_DIR) $(COMPACT_FLOW_DIR); do \
	  CLASS_STAGE=3_place FLOW_DIR=$$dir FLOW_SDC=$(SDC) $(PNR_RUN) scripts/timing_classes.tcl \
	    > $$dir/3_place.classes.log 2>&1 || { tail -20 $$dir/3_place.classes.log; status=1; }; \
	  echo "== $$dir"; grep '^timing_classes: ' $$dir/3_place.classes.log || status=1; \
	done; exit $$status

# Pictures of the global route stage: placement and congestion map
compact-stage-pictures: compact-route
	PLATFORM_DIR='$(PLATFORM_DIR)' FLOW_DIR=$(COMPACT_FLOW_DIR) PICTURE_STAGE=5_1_global_route QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -no_splash -exit flow/stage_picture.tcl > $(COMPACT_FLOW_DIR)/5_1_global_route.png.log 2>&1 \
	  || { tail -20 $(COMPACT_FLOW_DIR)/5_1_global_route.png.log; exit 1; }
	@grep '^stage_picture: ' $(COMPACT_FLOW_DIR)/5_1_global_route.png.log

# The sign-off command's early run on the placed database: constraints, exceptions and taps
compact-early: compact-place
	signoff run signoff/$(TOP)_compact.toml --early $(COMPACT_FLOW_DIR)/3_place.def -j $(THREADS)

# Sign-off of the derivative's configuration
signoff-compact: compact-syn compact-finish compact-picture compact-handoff
	signoff run signoff/$(TOP)_compact.toml -j $(THREADS) --out $(COMPACT_SIGNOFF_OUT) $(SIGNOFF_ARGS)
