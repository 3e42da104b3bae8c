# ECO 1: SRAM clock gates on the released layout
#
# The release's layout is still built from rtl/ by the stages above. The ECO patches a copy of
# the RTL, synthesizes it for the equivalence checks, and edits the release's final database
# into a folder of its own, which holds the same file names as the release's flow folder.

ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_DESIGN = $(ECO1)/design.json
ECO1_SYN_DIR = $(ECO1)/syn
ECO1_FLOW_DIR = $(ECO1)/flow
ECO1_HANDOFF_DIR = $(ECO1)/handoff
ECO1_SIGNOFF_OUT = $(BUILD)/signoff/dsc_engine_eco1
ECO1_NETLIST = $(ECO1_SYN_DIR)/$(TOP).syn.v
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: eco1-src eco1-syn eco1 eco1-finish eco1-picture eco1-handoff eco1-clocks eco1-vt-report \
        eco1-checks eco1-handoff-check signoff-eco1

# Patched copy of the RTL
# It is checked on every call, because a planted fault edits rtl/ in place, and only files whose
# content changed are written. Its design list names the patched RTL, and the bench at its own
# place, which the ECO does not change.
eco1-src:
	@rm -rf $(ECO1)/staging && mkdir -p $(ECO1)/staging
	@cp -r rtl design.json $(ECO1)/staging/
	@patch -s -p1 -d $(ECO1)/staging < eco/eco1.patch
	@python3 scripts/patched_design.py --staging $(ECO1)/staging --root $(ECO1_SRC) --out $(ECO1_DESIGN)

# Synthesis of the patched RTL, with the release's script and settings
eco1-syn: eco1-src
	@$(MAKE) --no-print-directory $(ECO1_NETLIST)

ifneq ($(ECO1_RTL),)
$(eval $(call hash_stamp,eco1_syn,tools/synth.tcl tools/tools.mk $(ECO1_RTL) $(SDC)))
$(ECO1_NETLIST): $(STAMP_DIR)/eco1_syn.sha
	@mkdir -p $(ECO1_SYN_DIR)
	@echo "eco1-syn: synthesizing the patched $(TOP) from $(words $(ECO1_RTL)) files"
	@start=$$SECONDS; SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO1_SYN_DIR) SYNTH_RTL='$(ECO1_RTL)' SYNTH_SDC=$(SDC) \
	  $(SYNTH_RUN) > $(ECO1_SYN_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO1_SYN_DIR)/synth.log; exit 1; }; \
	  grep -E 'FLOW-04[0-9]|synth:' $(ECO1_SYN_DIR)/synth.log; echo "eco1-syn: done in $$((SECONDS - start)) s"
endif

# Layout stages of the ECO: $(1) stamp name, $(2) database name, $(3) script, $(4) inputs
ECO1_PNR_ENV = FLOW_DIR=$(ECO1_FLOW_DIR) ECO_START_DB=$(FLOW_DIR)/6_final.odb ECO_FINISH_FROM=$(ECO1_FLOW_DIR)/eco1_2_hold.odb \
  FLOW_SDC=$(SDC)
define eco1_stage
$(eval $(call hash_stamp,$(1),$(3) flow/setup.tcl flow/stage_reports.tcl tools/tools.mk tools/pnr_stage.tcl $(4)))
$(ECO1_FLOW_DIR)/$(2).odb: $(STAMP_DIR)/$(1).sha
	@mkdir -p $(ECO1_FLOW_DIR)/logs
	@echo "$(1): running $(3)"
	@start=$$$$SECONDS; $(ECO1_PNR_ENV) $$(call pnr_run,$(ECO1_FLOW_DIR)/logs/$(2).json,$(3),$$(PNR_CHECKS_$(1))) \
	  > $(ECO1_FLOW_DIR)/logs/$(2).log 2>&1 || { tail -n 40 $(ECO1_FLOW_DIR)/logs/$(2).log; exit 1; }; \
	  grep -E '^[a-z_0-9]+: ' $(ECO1_FLOW_DIR)/logs/$(2).log | grep -v '^stage: wrote'; \
	  echo "$(1): done in $$$$((SECONDS - start)) s"
endef

PNR_CHECKS_eco1_1_gates = $(PNR_ROUTED_CHECKS)
PNR_CHECKS_eco1_2_hold = $(PNR_ROUTED_CHECKS)
PNR_CHECKS_eco1_6_final = $(PNR_ROUTED_CHECKS) power_grid

$(eval $(call eco1_stage,eco1_1_gates,eco1_1_gates,flow/eco1_clock_gates.tcl,$(FLOW_DIR)/6_final.odb $(SDC)))
$(eval $(call eco1_stage,eco1_2_hold,eco1_2_hold,flow/eco1_hold.tcl,$(ECO1_FLOW_DIR)/eco1_1_gates.odb $(SDC)))
$(eval $(call eco1_stage,eco1_6_final,6_final,flow/eco_finish.tcl,$(ECO1_FLOW_DIR)/eco1_2_hold.odb $(SDC)))
$(ECO1_FLOW_DIR)/6_final.def $(ECO1_FLOW_DIR)/6_final.v $(ECO1_FLOW_DIR)/6_final.spef: $(ECO1_FLOW_DIR)/6_final.odb ;

eco1: $(ECO1_FLOW_DIR)/6_final.odb

# Merged GDS, clock-pin slew and picture of the ECO's layout, as for the release
$(eval $(call hash_stamp,eco1_gds,scripts/gds_merge.py $(ECO1_FLOW_DIR)/6_final.def))
$(ECO1_FLOW_DIR)/6_final.gds: $(STAMP_DIR)/eco1_gds.sha
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(ECO1_FLOW_DIR)/6_final.def $(GDS_MERGE_ARGS) --out $@ \
	  > $(ECO1_FLOW_DIR)/6_final.gds.log 2>&1 || { cat $(ECO1_FLOW_DIR)/6_final.gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO1_FLOW_DIR)/6_final.gds.log

$(eval $(call hash_stamp,eco1_clock_slew,flow/clock_slew.tcl $(ECO1_FLOW_DIR)/6_final.odb $(ECO1_FLOW_DIR)/6_final.spef $(SDC)))
$(ECO1_FLOW_DIR)/6_final.clock_slew.rpt: $(STAMP_DIR)/eco1_clock_slew.sha
	FLOW_DIR=$(ECO1_FLOW_DIR) FLOW_SDC=$(SDC) $(PNR_RUN) flow/clock_slew.tcl > $(ECO1_FLOW_DIR)/6_final.clock_slew.log 2>&1 \
	  || { tail -20 $(ECO1_FLOW_DIR)/6_final.clock_slew.log; rm -f $@; exit 1; }
	@grep '^clock_slew: ' $(ECO1_FLOW_DIR)/6_final.clock_slew.log

$(eval $(call hash_stamp,eco1_png,flow/picture.tcl scripts/picture_labels.py $(ECO1_FLOW_DIR)/6_final.def))
$(ECO1_FLOW_DIR)/6_final.png: $(STAMP_DIR)/eco1_png.sha
	$(subst FLOW_DIR=$(FLOW_DIR),FLOW_DIR=$(ECO1_FLOW_DIR),$(PICTURE_RUN)) flow/picture.tcl \
	  > $(ECO1_FLOW_DIR)/6_final.png.log 2>&1 || { cat $(ECO1_FLOW_DIR)/6_final.png.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/picture_labels.py --png $(ECO1_FLOW_DIR)/6_final.raw.png --area $(ECO1_FLOW_DIR)/6_final.raw.area \
	  --def $(ECO1_FLOW_DIR)/6_final.def $(foreach master,$(SRAM_MASTERS),--lef $(PLATFORM_DIR)/lef/$(master).lef) --out $@ \
	  >> $(ECO1_FLOW_DIR)/6_final.png.log 2>&1 || { cat $(ECO1_FLOW_DIR)/6_final.png.log; exit 1; }
	@tail -1 $(ECO1_FLOW_DIR)/6_final.png.log

eco1-finish: $(ECO1_FLOW_DIR)/6_final.gds $(ECO1_FLOW_DIR)/6_final.clock_slew.rpt
eco1-picture: $(ECO1_FLOW_DIR)/6_final.png

# Hand-off views of release 1.1, from the ECO's layout
ECO1_HANDOFF_VIEWS = $(addprefix $(ECO1_HANDOFF_DIR)/dsc_engine,.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc .vt_mix.txt)
ECO1_HANDOFF_RUN = FLOW_DIR=$(ECO1_FLOW_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) $(PNR_RUN) flow/handoff.tcl
eco1-handoff: $(ECO1_HANDOFF_VIEWS) $(HANDOFF_DIR)/dsc_engine.lef
	@python3 scripts/clock_report.py $(ECO1_FLOW_DIR)/6_final.clock.rpt
	@echo "eco1-handoff: comparing the abstract with release 1.0's"
	cmp $(HANDOFF_DIR)/dsc_engine.lef $(ECO1_HANDOFF_DIR)/dsc_engine.lef
	@echo "eco1-handoff: $(ECO1_HANDOFF_VIEWS)"

$(ECO1_HANDOFF_DIR)/dsc_engine.gds: $(ECO1_FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO1_HANDOFF_DIR)/dsc_engine.v: $(ECO1_FLOW_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(ECO1_HANDOFF_DIR)/dsc_engine.spef: $(ECO1_FLOW_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@
$(ECO1_HANDOFF_DIR)/dsc_engine.vt_mix.txt: $(ECO1_FLOW_DIR)/6_final.v scripts/vt_mix.py
	@mkdir -p $(@D)
	python3 scripts/vt_mix.py $< --max-slvt 32 --min-rvt 35 > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(eval $(call hash_stamp,eco1_handoff_sdc,flow/handoff_sdc.tcl constraints/dsc_engine_func.sdc constraints/dsc_engine_shift.sdc \
  $(ECO1_FLOW_DIR)/6_final.def $(ECO1_FLOW_DIR)/6_final.spef))
$(ECO1_HANDOFF_DIR)/dsc_engine_func.sdc $(ECO1_HANDOFF_DIR)/dsc_engine_shift.sdc &: $(STAMP_DIR)/eco1_handoff_sdc.sha
	@mkdir -p $(@D)
	$(subst FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR),FLOW_DIR=$(ECO1_FLOW_DIR) HANDOFF_DIR=$(ECO1_HANDOFF_DIR),$(HANDOFF_SDC_RUN)) \
	  > $(ECO1_HANDOFF_DIR)/dsc_engine_sdc.log 2>&1 || { tail -20 $(ECO1_HANDOFF_DIR)/dsc_engine_sdc.log; exit 1; }
	@grep '^handoff_sdc: ' $(ECO1_HANDOFF_DIR)/dsc_engine_sdc.log

$(ECO1_HANDOFF_DIR)/dsc_engine.views.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@
$(eval $(call hash_stamp,eco1_handoff_lef,flow/handoff.tcl $(ECO1_FLOW_DIR)/6_final.odb))
$(ECO1_HANDOFF_DIR)/dsc_engine.lef: $(STAMP_DIR)/eco1_handoff_lef.sha
	@mkdir -p $(@D)
	HANDOFF_VIEW=lef $(ECO1_HANDOFF_RUN) > $(ECO1_HANDOFF_DIR)/dsc_engine.lef.log 2>&1 \
	  || { tail -20 $(ECO1_HANDOFF_DIR)/dsc_engine.lef.log; rm -f $@; exit 1; }
	@grep '^handoff: ' $(ECO1_HANDOFF_DIR)/dsc_engine.lef.log
$(eval $(call hash_stamp,eco1_handoff_lib,flow/handoff.tcl $(ECO1_FLOW_DIR)/6_final.odb $(ECO1_FLOW_DIR)/6_final.spef $(SDC)))
$(ECO1_HANDOFF_DIR)/dsc_engine_slow.lib $(ECO1_HANDOFF_DIR)/dsc_engine_fast.lib: $(ECO1_HANDOFF_DIR)/dsc_engine_%.lib: $(STAMP_DIR)/eco1_handoff_lib.sha $(ECO1_HANDOFF_DIR)/dsc_engine.views.sdc
	HANDOFF_VIEW=lib HANDOFF_CORNER=$* $(ECO1_HANDOFF_RUN) > $(ECO1_HANDOFF_DIR)/dsc_engine_$*.log 2>&1 \
	  || { tail -20 $(ECO1_HANDOFF_DIR)/dsc_engine_$*.log; rm -f $@; exit 1; }

# Own checks of the ECO, on its own files
ECO1_CHECKS_DIR = $(ECO1)/checks
ECO1_VT_STAGES = eco1_1_gates eco1_2_hold 6_final

eco1-clocks: $(ECO1_FLOW_DIR)/6_final.clock_slew.rpt
	@status=0; for stage in eco1_1_gates 6_final; do \
	  echo "== eco1 $$stage"; python3 scripts/clock_report.py $(ECO1_FLOW_DIR)/$$stage.clock.rpt || status=1; \
	done; \
	echo "== eco1 6_final, typical corner"; head -2 $(ECO1_FLOW_DIR)/6_final.clock_slew.rpt; exit $$status

eco1-vt-report: $(ECO1_FLOW_DIR)/6_final.odb $(ECO1_HANDOFF_DIR)/dsc_engine.vt_mix.txt
	@status=0; for stage in $(ECO1_VT_STAGES); do \
	  echo "== Vt mix at eco1 $$stage"; python3 scripts/vt_mix.py $(ECO1_FLOW_DIR)/$$stage.def --max-slvt 32 || status=1; \
	done; \
	echo "== Vt mix of the ECO's final netlist"; cat $(ECO1_HANDOFF_DIR)/dsc_engine.vt_mix.txt; exit $$status

# The release's routed layout fills 57.2% of the core, and the ECO's cells may add half a point
eco1-utilization: $(ECO1_FLOW_DIR)/6_final.odb
	python3 scripts/utilization.py $(ECO1_FLOW_DIR)/6_final.def --max 57.7 $(addprefix --lef ,$(LEFS))

eco1-scan-check: $(ECO1_FLOW_DIR)/6_final.odb
	$(PYTHON) scripts/scan_shift_check.py $(ECO1_FLOW_DIR)/6_final.v --work $(ECO1_CHECKS_DIR)/scan

eco1-xcheck: eco1-syn
	$(PYTHON) scripts/xcheck_reset.py --rtl --design $(ECO1_DESIGN) --netlist $(ECO1_NETLIST) --work $(ECO1_CHECKS_DIR)/xcheck

eco1-handoff-check: eco1-handoff
	$(PYTHON) scripts/handoff_sdc_check.py $(ECO1_HANDOFF_DIR)/dsc_engine_func.sdc $(ECO1_HANDOFF_DIR)/dsc_engine_shift.sdc \
	  --netlist $(ECO1_HANDOFF_DIR)/dsc_engine.v --spef $(ECO1_HANDOFF_DIR)/dsc_engine.spef --timer "$(HANDOFF_TIMER)" \
	  --work $(ECO1_CHECKS_DIR)/handoff/sdc
	$(PYTHON) scripts/harness_check.py --handoff $(ECO1_HANDOFF_DIR) --timer "$(HANDOFF_TIMER)" \
	  --work $(ECO1_CHECKS_DIR)/handoff/harness

# Every own check of the ECO runs, and the target fails if any did
eco1-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco1-clocks || status=1; \
	$(MAKE) --no-print-directory eco1-vt-report || status=1; \
	$(MAKE) --no-print-directory eco1-utilization || status=1; \
	$(MAKE) --no-print-directory eco1-scan-check || status=1; \
	$(MAKE) --no-print-directory eco1-xcheck || status=1; \
	$(MAKE) --no-print-directory eco1-handoff-check || status=1; \
	if [ $$status -ne 0 ]; then echo "eco1-checks: some check failed"; else echo "eco1-checks: every check passed"; fi; \
	exit $$status

# Sign-off of the ECO's configuration, after the release's
signoff-eco1: eco1-syn eco1-finish eco1-picture eco1-handoff
	signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Workload power over the layer's own window, on the release's layout and on the ECO's
# The workload run of the bench ends its SRAM loads and starts the layer at 31,956.332 ns, and
# sees the layer done at 55,938.832 ns (its own log). Each configuration is read unchanged,
# through an include that adds only the sign-off command's power window.
POWER_WINDOW_NS = 31956.332 55938.832
POWER_WINDOW_DIR = $(BUILD)/power_window
.PHONY: power-window
power-window: eco1-syn eco1-finish finish
	@mkdir -p $(POWER_WINDOW_DIR)
	@status=0; for config in $(TOP) $(TOP)_eco1; do \
	  printf 'include = "signoff/%s.toml"\n\n[power]\nfrom_ns = %s\nto_ns = %s\n' $$config $(POWER_WINDOW_NS) \
	    > $(POWER_WINDOW_DIR)/$${config}_layer.toml; \
	  signoff run $(POWER_WINDOW_DIR)/$${config}_layer.toml --only power -j $(THREADS) \
	    --out $(BUILD)/signoff/$${config}_layer || status=1; \
	done; exit $$status

# Power by part for each run above: the whole workload and the layer's window, before and after
POWER_LIBS = $(foreach master,$(SRAM_MASTERS),--lib $(PLATFORM_DIR)/lib/NLDM/$(master).lib)
.PHONY: power-parts
power-parts:
	@status=0; \
	for run in $(TOP):$(FLOW_DIR) $(TOP)_layer:$(FLOW_DIR) $(TOP)_eco1:$(ECO1_FLOW_DIR) $(TOP)_eco1_layer:$(ECO1_FLOW_DIR); do \
	  python3 scripts/power_parts.py $(BUILD)/signoff/$${run%%:*} --netlist $${run#*:}/6_final.v $(POWER_LIBS) \
	    --label $${run%%:*} --json $(BUILD)/signoff/$${run%%:*}.power_parts.json || status=1; \
	done; exit $$status
