# Clock tree, routing, sign-off preparation and hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_RUN ?= PLATFORM_DIR='$(PLATFORM_DIR)' FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

SRAM_MASTERS = fakeram_256x64 fakeram7_256x32 fakeram_256x128
CELL_FLAVOURS = R L SL

.PHONY: cts route recover eco finish picture handoff clocks

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
recover: $(FLOW_DIR)/5_3_recover.odb
eco: $(FLOW_DIR)/5_4_eco.odb
finish: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.clock_slew.rpt
picture: $(FLOW_DIR)/6_final.png

# Clock tree, routing, leakage recovery, timing ECO, and fill with the final checks
$(eval $(call layout_stage,4_cts,flow/cts.tcl,flow/stage_reports.tcl $(FLOW_DIR)/3_place.odb $(SDC)))
$(eval $(call layout_stage,5_route,flow/route.tcl,flow/stage_reports.tcl $(FLOW_DIR)/4_cts.odb $(SDC)))
$(eval $(call layout_stage,5_3_recover,flow/vt_recover.tcl,flow/stage_reports.tcl $(FLOW_DIR)/5_route.odb $(SDC)))
$(eval $(call layout_stage,5_4_eco,flow/eco.tcl,flow/stage_reports.tcl $(FLOW_DIR)/5_3_recover.odb $(SDC)))
$(eval $(call layout_stage,6_final,flow/finish.tcl,flow/stage_reports.tcl $(FLOW_DIR)/5_4_eco.odb $(SDC)))
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

# Merged GDS: the cells' layouts placed as instances, the SRAMs as abstract cells
GDS_MERGE_ARGS = --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(CELL_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef \
    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(foreach master,$(SRAM_MASTERS),--lef $(PLATFORM_DIR)/lef/$(master).lef --abstract $(master))
$(eval $(call hash_stamp,6_final_gds,scripts/gds_merge.py $(FLOW_DIR)/6_final.def))
$(FLOW_DIR)/6_final.gds: $(STAMP_DIR)/6_final_gds.sha
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FLOW_DIR)/6_final.def $(GDS_MERGE_ARGS) --out $@ > $(FLOW_DIR)/6_final.gds.log 2>&1 \
	  || { cat $(FLOW_DIR)/6_final.gds.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW_DIR)/6_final.gds.log

# Clock-pin slew of the final layout at the typical corner, in a session of its own
$(eval $(call hash_stamp,6_final_clock_slew,flow/clock_slew.tcl $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(SDC)))
$(FLOW_DIR)/6_final.clock_slew.rpt: $(STAMP_DIR)/6_final_clock_slew.sha
	FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(SDC) $(PNR_RUN) flow/clock_slew.tcl > $(FLOW_DIR)/6_final.clock_slew.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/6_final.clock_slew.log; rm -f $@; exit 1; }
	@grep '^clock_slew: ' $(FLOW_DIR)/6_final.clock_slew.log

# Picture of the final layout, drawn from the DEF, with each SRAM labelled by its use
$(eval $(call hash_stamp,6_final_png,flow/picture.tcl scripts/picture_labels.py $(FLOW_DIR)/6_final.def))
$(FLOW_DIR)/6_final.png: $(STAMP_DIR)/6_final_png.sha
	$(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/6_final.png.log 2>&1 || { cat $(FLOW_DIR)/6_final.png.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/picture_labels.py --png $(FLOW_DIR)/6_final.raw.png --area $(FLOW_DIR)/6_final.raw.area \
	  --def $(FLOW_DIR)/6_final.def $(foreach master,$(SRAM_MASTERS),--lef $(PLATFORM_DIR)/lef/$(master).lef) --out $@ \
	  >> $(FLOW_DIR)/6_final.png.log 2>&1 || { cat $(FLOW_DIR)/6_final.png.log; exit 1; }
	@tail -1 $(FLOW_DIR)/6_final.png.log

# Insertion delay and skew of npu_clk at the slow corner, macros included, at each stage built,
# and the final clock-pin slew at the typical corner
clocks:
	@status=0; for stage in 4_cts 5_1_global_route 5_route 6_final; do \
	  if [ -f $(FLOW_DIR)/$$stage.odb ]; then \
	    echo "== $$stage"; python3 scripts/clock_report.py $(FLOW_DIR)/$$stage.clock.rpt || status=1; \
	  fi; \
	done; \
	if [ -f $(FLOW_DIR)/6_final.clock_slew.rpt ]; then \
	  echo "== 6_final, typical corner"; head -2 $(FLOW_DIR)/6_final.clock_slew.rpt; \
	fi; exit $$status

# Hand-off views
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/dsc_engine,.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc .vt_mix.txt)
handoff: $(HANDOFF_VIEWS)
	@python3 scripts/clock_report.py $(FLOW_DIR)/6_final.clock.rpt
	@echo "handoff: $(HANDOFF_VIEWS)"

HANDOFF_RUN = FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff.tcl
$(HANDOFF_DIR)/dsc_engine.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/dsc_engine.v: $(FLOW_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/dsc_engine.spef: $(FLOW_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Vt mix of the final netlist, held to the specification's SLVT ceiling and RVT floor
$(HANDOFF_DIR)/dsc_engine.vt_mix.txt: $(FLOW_DIR)/6_final.v scripts/vt_mix.py
	@mkdir -p $(@D)
	python3 scripts/vt_mix.py $< --max-slvt 32 --min-rvt 35 > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# Constraints of each mode that stand alone, with the port budgets resolved on the final layout.
# They are resolved in OpenROAD, which reads the DEF, as flow/handoff_sdc.tcl explains.
# A speed grade reads its period file ahead of each mode's constraints.
HANDOFF_PERIOD_SDC ?=
HANDOFF_SDC_RUN = PLATFORM_DIR='$(PLATFORM_DIR)' FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_PERIOD_SDC=$(HANDOFF_PERIOD_SDC) openroad -threads $(THREADS) -no_splash -exit flow/handoff_sdc.tcl
$(eval $(call hash_stamp,handoff_sdc,flow/handoff_sdc.tcl constraints/dsc_engine_func.sdc constraints/dsc_engine_shift.sdc \
  $(HANDOFF_PERIOD_SDC) $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef))
$(HANDOFF_DIR)/dsc_engine_func.sdc $(HANDOFF_DIR)/dsc_engine_shift.sdc &: $(STAMP_DIR)/handoff_sdc.sha
	@mkdir -p $(@D)
	$(HANDOFF_SDC_RUN) > $(HANDOFF_DIR)/dsc_engine_sdc.log 2>&1 || { tail -20 $(HANDOFF_DIR)/dsc_engine_sdc.log; exit 1; }
	@grep '^handoff_sdc: ' $(HANDOFF_DIR)/dsc_engine_sdc.log

# The views are timed without the inputs' driving cell, which a top would count twice
$(HANDOFF_DIR)/dsc_engine.views.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $< > $@
$(eval $(call hash_stamp,handoff_lef,flow/handoff.tcl $(FLOW_DIR)/6_final.odb))
$(HANDOFF_DIR)/dsc_engine.lef: $(STAMP_DIR)/handoff_lef.sha
	@mkdir -p $(@D)
	HANDOFF_VIEW=lef $(HANDOFF_RUN) > $(HANDOFF_DIR)/dsc_engine.lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/dsc_engine.lef.log; rm -f $@; exit 1; }
	@grep '^handoff: ' $(HANDOFF_DIR)/dsc_engine.lef.log
$(eval $(call hash_stamp,handoff_lib,flow/handoff.tcl $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(SDC)))
$(HANDOFF_DIR)/dsc_engine_slow.lib $(HANDOFF_DIR)/dsc_engine_fast.lib: $(HANDOFF_DIR)/dsc_engine_%.lib: $(STAMP_DIR)/handoff_lib.sha $(HANDOFF_DIR)/dsc_engine.views.sdc
	HANDOFF_VIEW=lib HANDOFF_CORNER=$* $(HANDOFF_RUN) > $(HANDOFF_DIR)/dsc_engine_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/dsc_engine_$*.log; rm -f $@; exit 1; }

# Worst setup path of each class of the timing plan on one stage's database
CLASS_STAGE ?= 4_cts
.PHONY: timing-classes
timing-classes: $(FLOW_DIR)/$(CLASS_STAGE).odb
	CLASS_STAGE=$(CLASS_STAGE) FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(SDC) $(PNR_RUN) scripts/timing_classes.tcl \
	  > $(FLOW_DIR)/$(CLASS_STAGE).classes.log 2>&1 || { tail -20 $(FLOW_DIR)/$(CLASS_STAGE).classes.log; exit 1; }
	@grep '^timing_classes: ' $(FLOW_DIR)/$(CLASS_STAGE).classes.log
