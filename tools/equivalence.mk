# Equivalence of the stitched netlist with the RTL

.PHONY: equivalence equivalence-selftest

EQUIV_DIR = $(BUILD)/equivalence
EQUIV_ODB = $(FLOW_DIR)/3_2_scan_stitch.odb

# Bound the search so that the CI step ends within 10 minutes
EQUIV_WALL_S ?= 420

# Read every flavour, since the layout adds SLVT cells
EQUIV_VT = RVT LVT SLVT

EQUIV_RUN = PLATFORM_DIR='$(PLATFORM_DIR)' EQUIV_TOP=$(TOP) EQUIV_ODB=$(EQUIV_ODB) \
            EQUIV_STAGES=$(SYN_DIR)/stages EQUIV_DIR=$(EQUIV_DIR) EQUIV_MACROS='$(SYNTH_MACROS)' \
            EQUIV_VT='$(EQUIV_VT)' EQUIV_THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
            SYNTH_TOOL=$(SYNTH_TOOL) PNR_TOOL=$(PNR_TOOL) LEC_TOOL=$(LEC_TOOL) tools/equivalence.sh

# Prove the stitched netlist equal to the RTL with scan held off
equivalence: $(EQUIV_ODB)
	@$(EQUIV_RUN) prove $(RTL)

# Change one gate in a copy of the netlist and see the proof fail
equivalence-selftest: $(EQUIV_ODB)
	@$(EQUIV_RUN) selftest $(RTL)
