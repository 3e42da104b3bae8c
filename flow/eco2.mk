# ECO 2: end of a stride-2 layer, on Release 1.1's layout and on the 1.2 GHz grade's
#
# Both start from a released final database, which stays as it is, and write the same file
# names into folders of their own. $(1) is the targets' prefix, $(2) the variables' prefix,
# $(3) the ECO's build folder, $(4) the start's flow folder, $(5) the period file ahead of the
# functional constraints (empty at the release's period), $(6) the design list's clock
# argument, $(7) the limits that the hand-off constraints are held to, $(8) the harness check's
# arguments, $(9) the configuration's name, $(10) the target that builds the start, $(11) the
# core fill allowed, the start's routed fill and a tenth of a point for the ECO's few cells,
# $(12) the start's synthesized netlist and $(13) the target that builds it.

.PHONY: eco2-src grade-eco2-src

define eco2_layout
$(2) = $(3)
$(2)_SRC = $(3)/src
$(2)_DESIGN = $(3)/design.json
$(2)_SDC = $(3)/constraints/dsc_engine_func.sdc
$(2)_SYN_DIR = $(3)/syn
$(2)_FLOW_DIR = $(3)/flow
$(2)_HANDOFF_DIR = $(3)/handoff
$(2)_CHECKS_DIR = $(3)/checks
$(2)_NETLIST = $(3)/syn/$(TOP).syn.v

.PHONY: $(1)-syn $(1) $(1)-finish $(1)-picture $(1)-handoff $(1)-clocks $(1)-vt-report $(1)-utilization \
        $(1)-scan-check $(1)-xcheck $(1)-handoff-check $(1)-lef-pins $(1)-checks signoff-$(1)

# Patched copy of the RTL, made on every call as ECO 1's is, since a planted fault edits the
# sources in place; the flow's constraints join the period file and the functional ones
$(1)-src:
	@rm -rf $(3)/staging && mkdir -p $(3)/staging $(3)/constraints
	@cp -r rtl design.json $(3)/staging/
	@patch -s -p1 -d $(3)/staging < eco/eco1.patch
	@patch -s -p1 -d $(3)/staging < eco/eco2.patch
	@python3 scripts/patched_design.py --staging $(3)/staging --root $(3)/src --out $(3)/design.json \
	  $(6) $(if $(5),--sdc $(5) --sdc constraints/dsc_engine_func.sdc)
	@cat $(5) constraints/dsc_engine_func.sdc > $(3)/constraints/dsc_engine_func.sdc.new
	@if cmp -s $(3)/constraints/dsc_engine_func.sdc.new $(3)/constraints/dsc_engine_func.sdc; then \
	  rm $(3)/constraints/dsc_engine_func.sdc.new; \
	else mv $(3)/constraints/dsc_engine_func.sdc.new $(3)/constraints/dsc_engine_func.sdc; fi

# The ECO's netlist before layout: the start's synthesized netlist with the layout's edit made by
# the same script, without places. The final netlist is proved equal to it, and both to the
# patched RTL. A new synthesis of the patched RTL would map the pointwise multipliers anew, and
# their proof against the layout's, which keeps the start's, does not end.
$(1)-syn: $(1)-src $(13)
	@$$(MAKE) --no-print-directory $(3)/syn/$(TOP).syn.v

$$(eval $$(call hash_stamp,$(1)_syn,flow/eco2_netlist.tcl flow/eco2_edit.tcl flow/setup.tcl tools/tools.mk $(12)))
$(3)/syn/$(TOP).syn.v: $$(STAMP_DIR)/$(1)_syn.sha
	@mkdir -p $(3)/syn
	@echo "$(1)-syn: ECO 2 on $(12)"
	@FLOW_DIR=$(3)/syn ECO_START_NETLIST=$(12) ECO_NETLIST=$$@ $$(PNR_RUN) flow/eco2_netlist.tcl \
	  > $(3)/syn/eco2_netlist.log 2>&1 || { tail -n 30 $(3)/syn/eco2_netlist.log; rm -f $$@; exit 1; }
	@grep '^eco2: ' $(3)/syn/eco2_netlist.log

# Layout stages: the new gates on the start's final database, then the fill and final checks
PNR_CHECKS_$(1)_1_busy_end = $$(PNR_ROUTED_CHECKS)
PNR_CHECKS_$(1)_6_final = $$(PNR_ROUTED_CHECKS) power_grid
$(2)_PNR_ENV = FLOW_DIR=$(3)/flow ECO_START_DB=$(4)/6_final.odb ECO_FINISH_FROM=$(3)/flow/eco2_1_busy_end.odb \
  FLOW_SDC=$(3)/constraints/dsc_engine_func.sdc
$$(eval $$(call eco2_stage,$(1)_1_busy_end,eco2_1_busy_end,flow/eco2_busy_end.tcl,$(4)/6_final.odb flow/eco2_edit.tcl \
  $(3)/constraints/dsc_engine_func.sdc,$(2),$(3)))
$$(eval $$(call eco2_stage,$(1)_6_final,6_final,flow/eco_finish.tcl,$(3)/flow/eco2_1_busy_end.odb \
  $(3)/constraints/dsc_engine_func.sdc,$(2),$(3)))
$(3)/flow/6_final.def $(3)/flow/6_final.v $(3)/flow/6_final.spef: $(3)/flow/6_final.odb ;

$(1): $(1)-src $(10)
	@$$(MAKE) --no-print-directory $(3)/flow/6_final.odb

# Merged GDS, clock-pin slew and picture
$$(eval $$(call hash_stamp,$(1)_gds,scripts/gds_merge.py $(3)/flow/6_final.def))
$(3)/flow/6_final.gds: $$(STAMP_DIR)/$(1)_gds.sha
	$$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(3)/flow/6_final.def $$(GDS_MERGE_ARGS) --out $$@ \
	  > $(3)/flow/6_final.gds.log 2>&1 || { cat $(3)/flow/6_final.gds.log; rm -f $$@; exit 1; }
	@tail -1 $(3)/flow/6_final.gds.log

$$(eval $$(call hash_stamp,$(1)_clock_slew,flow/clock_slew.tcl $(3)/flow/6_final.odb $(3)/flow/6_final.spef \
  $(3)/constraints/dsc_engine_func.sdc))
$(3)/flow/6_final.clock_slew.rpt: $$(STAMP_DIR)/$(1)_clock_slew.sha
	FLOW_DIR=$(3)/flow FLOW_SDC=$(3)/constraints/dsc_engine_func.sdc $$(PNR_RUN) flow/clock_slew.tcl \
	  > $(3)/flow/6_final.clock_slew.log 2>&1 || { tail -20 $(3)/flow/6_final.clock_slew.log; rm -f $$@; exit 1; }
	@grep '^clock_slew: ' $(3)/flow/6_final.clock_slew.log

$$(eval $$(call hash_stamp,$(1)_png,flow/picture.tcl scripts/picture_labels.py $(3)/flow/6_final.def))
$(3)/flow/6_final.png: $$(STAMP_DIR)/$(1)_png.sha
	$$(subst FLOW_DIR=$$(FLOW_DIR),FLOW_DIR=$(3)/flow,$$(PICTURE_RUN)) flow/picture.tcl \
	  > $(3)/flow/6_final.png.log 2>&1 || { cat $(3)/flow/6_final.png.log; exit 1; }
	$$(KLAYOUT_PYTHON) scripts/picture_labels.py --png $(3)/flow/6_final.raw.png --area $(3)/flow/6_final.raw.area \
	  --def $(3)/flow/6_final.def $$(foreach master,$$(SRAM_MASTERS),--lef $$(PLATFORM_DIR)/lef/$$(master).lef) \
	  --out $$@ >> $(3)/flow/6_final.png.log 2>&1 || { cat $(3)/flow/6_final.png.log; exit 1; }
	@tail -1 $(3)/flow/6_final.png.log

$(1)-finish: $(1)
	@$$(MAKE) --no-print-directory $(3)/flow/6_final.gds $(3)/flow/6_final.clock_slew.rpt
$(1)-picture: $(1)
	@$$(MAKE) --no-print-directory $(3)/flow/6_final.png

# Hand-off views
$(2)_VIEWS = $$(addprefix $(3)/handoff/dsc_engine,.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc .vt_mix.txt)
$(1)-handoff: $(1)
	@$$(MAKE) --no-print-directory $$($(2)_VIEWS)
	@python3 scripts/clock_report.py $(3)/flow/6_final.clock.rpt
	@echo "$(1)-handoff: $$($(2)_VIEWS)"

$(3)/handoff/dsc_engine.gds: $(3)/flow/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(3)/handoff/dsc_engine.v: $(3)/flow/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@
$(3)/handoff/dsc_engine.spef: $(3)/flow/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(3)/handoff/dsc_engine.vt_mix.txt: $(3)/flow/6_final.v scripts/vt_mix.py
	@mkdir -p $$(@D)
	python3 scripts/vt_mix.py $$< --max-slvt 32 --min-rvt 35 > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$$(eval $$(call hash_stamp,$(1)_handoff_sdc,flow/handoff_sdc.tcl constraints/dsc_engine_func.sdc \
  constraints/dsc_engine_shift.sdc $(5) $(3)/flow/6_final.def $(3)/flow/6_final.spef))
$(3)/handoff/dsc_engine_func.sdc $(3)/handoff/dsc_engine_shift.sdc &: $$(STAMP_DIR)/$(1)_handoff_sdc.sha
	@mkdir -p $(3)/handoff
	PLATFORM_DIR='$$(PLATFORM_DIR)' FLOW_DIR=$(3)/flow HANDOFF_DIR=$(3)/handoff HANDOFF_PERIOD_SDC=$(5) \
	  openroad -threads $$(THREADS) -no_splash -exit flow/handoff_sdc.tcl > $(3)/handoff/dsc_engine_sdc.log 2>&1 \
	  || { tail -20 $(3)/handoff/dsc_engine_sdc.log; exit 1; }
	@grep '^handoff_sdc: ' $(3)/handoff/dsc_engine_sdc.log

$(3)/handoff/dsc_engine.views.sdc: $(3)/constraints/dsc_engine_func.sdc
	@mkdir -p $$(@D)
	grep -v '^\s*set_driving_cell' $$< > $$@
$$(eval $$(call hash_stamp,$(1)_handoff_lef,flow/handoff.tcl $(3)/flow/6_final.odb))
$(3)/handoff/dsc_engine.lef: $$(STAMP_DIR)/$(1)_handoff_lef.sha
	@mkdir -p $$(@D)
	HANDOFF_VIEW=lef FLOW_DIR=$(3)/flow HANDOFF_DIR=$(3)/handoff $$(PNR_RUN) flow/handoff.tcl \
	  > $(3)/handoff/dsc_engine.lef.log 2>&1 || { tail -20 $(3)/handoff/dsc_engine.lef.log; rm -f $$@; exit 1; }
	@grep '^handoff: ' $(3)/handoff/dsc_engine.lef.log
$$(eval $$(call hash_stamp,$(1)_handoff_lib,flow/handoff.tcl $(3)/flow/6_final.odb $(3)/flow/6_final.spef \
  $(3)/constraints/dsc_engine_func.sdc))
$(3)/handoff/dsc_engine_slow.lib $(3)/handoff/dsc_engine_fast.lib: $(3)/handoff/dsc_engine_%.lib: \
  $$(STAMP_DIR)/$(1)_handoff_lib.sha $(3)/handoff/dsc_engine.views.sdc
	HANDOFF_VIEW=lib HANDOFF_CORNER=$$* FLOW_DIR=$(3)/flow HANDOFF_DIR=$(3)/handoff $$(PNR_RUN) flow/handoff.tcl \
	  > $(3)/handoff/dsc_engine_$$*.log 2>&1 || { tail -20 $(3)/handoff/dsc_engine_$$*.log; rm -f $$@; exit 1; }

# Own checks, on the ECO's own files
$(1)-clocks: $(1)-finish
	@status=0; for stage in eco2_1_busy_end 6_final; do \
	  echo "== $(1) $$$$stage"; python3 scripts/clock_report.py $(3)/flow/$$$$stage.clock.rpt || status=1; \
	done; \
	echo "== $(1) 6_final, typical corner"; head -2 $(3)/flow/6_final.clock_slew.rpt; exit $$$$status

$(1)-vt-report: $(1)-handoff
	@status=0; for stage in eco2_1_busy_end 6_final; do \
	  echo "== Vt mix at $(1) $$$$stage"; python3 scripts/vt_mix.py $(3)/flow/$$$$stage.def --max-slvt 32 || status=1; \
	done; \
	echo "== Vt mix of the ECO's final netlist"; cat $(3)/handoff/dsc_engine.vt_mix.txt; exit $$$$status

$(1)-utilization: $(1)
	python3 scripts/utilization.py $(3)/flow/6_final.def --max $(11) $$(addprefix --lef ,$$(LEFS))

$(1)-scan-check: $(1)
	$$(PYTHON) scripts/scan_shift_check.py $(3)/flow/6_final.v --work $(3)/checks/scan

$(1)-xcheck: $(1)-syn
	$$(PYTHON) scripts/xcheck_reset.py --rtl --design $(3)/design.json --netlist $(3)/syn/$(TOP).syn.v \
	  --work $(3)/checks/xcheck

$(1)-handoff-check: $(1)-handoff
	$$(PYTHON) scripts/handoff_sdc_check.py $(3)/handoff/dsc_engine_func.sdc $(3)/handoff/dsc_engine_shift.sdc \
	  --netlist $(3)/handoff/dsc_engine.v --spef $(3)/handoff/dsc_engine.spef --timer "$$(HANDOFF_TIMER)" \
	  --limits $(7) --work $(3)/checks/handoff/sdc
	$$(PYTHON) scripts/harness_check.py --handoff $(3)/handoff --timer "$$(HANDOFF_TIMER)" \
	  --work $(3)/checks/handoff/harness $(8)

$(1)-lef-pins: $(1)-handoff $$(HANDOFF_DIR)/dsc_engine.lef
	python3 scripts/lef_pins.py $$(HANDOFF_DIR)/dsc_engine.lef $(3)/handoff/dsc_engine.lef

# Every own check runs, and the target fails if any did
$(1)-checks:
	@status=0; \
	for check in clocks vt-report utilization scan-check xcheck handoff-check lef-pins; do \
	  $$(MAKE) --no-print-directory $(1)-$$$$check || status=1; \
	done; \
	if [ $$$$status -ne 0 ]; then echo "$(1)-checks: some check failed"; else echo "$(1)-checks: every check passed"; fi; \
	exit $$$$status

signoff-$(1): $(1)-syn $(1)-finish $(1)-picture $(1)-handoff
	signoff run signoff/$(9).toml -j $$(THREADS) --out $$(BUILD)/signoff/$(9) $$(SIGNOFF_ARGS)
endef

# One layout stage of an ECO: $(1) stamp name, $(2) database name, $(3) script, $(4) inputs,
# $(5) the variables' prefix, $(6) the ECO's build folder
define eco2_stage
$$(eval $$(call hash_stamp,$(1),$(3) flow/setup.tcl flow/stage_reports.tcl tools/tools.mk tools/pnr_stage.tcl $(4)))
$(6)/flow/$(2).odb: $$(STAMP_DIR)/$(1).sha
	@mkdir -p $(6)/flow/logs
	@echo "$(1): running $(3)"
	@start=$$$$SECONDS; $$($(5)_PNR_ENV) $$(call pnr_run,$(6)/flow/logs/$(2).json,$(3),$$(PNR_CHECKS_$(1))) \
	  > $(6)/flow/logs/$(2).log 2>&1 || { tail -n 40 $(6)/flow/logs/$(2).log; exit 1; }; \
	  grep -E '^[a-z_0-9]+: ' $(6)/flow/logs/$(2).log | grep -v '^stage: wrote'; \
	  echo "$(1): done in $$$$((SECONDS - start)) s"
endef

# Release 1.1's routed layout fills 57.2% of the core and the grade's 58.2%
$(eval $(call eco2_layout,eco2,ECO2,$(BUILD)/eco2,$(ECO1_FLOW_DIR),,,signoff/dsc_engine.limits.toml,,$(TOP)_eco2,eco1,57.3,$(ECO1_NETLIST),eco1-syn))
$(eval $(call eco2_layout,grade-eco2,GRADE_ECO2,$(BUILD)/grade1200_eco2,$(GRADE_FLOW_DIR),$(GRADE_PERIOD_SDC),\
  --clock npu_clk=0.833,signoff/$(TOP)_1200.limits.toml,--reset-bound npu_rst_n,$(TOP)_1200_eco2,grade-finish,58.3,$(GRADE)/syn/$(TOP).syn.v,grade-syn))

# Leakage at the slow corner, and the worst setup path of each class, before and after ECO 2
ECO2_COMPARED = $(ECO1_FLOW_DIR):$(SDC) $(ECO2_FLOW_DIR):$(ECO2_SDC) $(GRADE_FLOW_DIR):$(GRADE_SDC) \
  $(GRADE_ECO2_FLOW_DIR):$(GRADE_ECO2_SDC)
.PHONY: eco2-leakage eco2-classes eco2-busy-paths
eco2-leakage: eco2-finish grade-eco2-finish
	@status=0; for pair in $(ECO2_COMPARED); do \
	  dir=$${pair%%:*}; \
	  FLOW_DIR=$$dir FLOW_SDC=$${pair#*:} $(PNR_RUN) scripts/leakage.tcl > $$dir/6_final.leakage.log 2>&1 \
	    || { tail -5 $$dir/6_final.leakage.log; status=1; }; \
	  grep '^leakage: ' $$dir/6_final.leakage.log || status=1; \
	done; exit $$status

eco2-classes: eco2-finish grade-eco2-finish
	@status=0; for pair in $(ECO2_COMPARED); do \
	  dir=$${pair%%:*}; \
	  CLASS_STAGE=6_final FLOW_DIR=$$dir FLOW_SDC=$${pair#*:} $(PNR_RUN) scripts/timing_classes.tcl \
	    > $$dir/6_final.classes.log 2>&1 || { tail -20 $$dir/6_final.classes.log; status=1; }; \
	  echo "== $$dir"; grep '^timing_classes: ' $$dir/6_final.classes.log || status=1; \
	done; exit $$status

# Setup and hold into busy, from res_tready and from the registers of the new terms
eco2-busy-paths: eco2-finish grade-eco2-finish
	@status=0; for pair in $(ECO2_COMPARED); do \
	  dir=$${pair%%:*}; \
	  FLOW_DIR=$$dir FLOW_SDC=$${pair#*:} $(PNR_RUN) scripts/busy_paths.tcl > $$dir/6_final.busy.log 2>&1 \
	    || { tail -20 $$dir/6_final.busy.log; status=1; }; \
	  echo "== $$dir"; grep '^busy_paths: ' $$dir/6_final.busy.log || status=1; \
	done; exit $$status
