# Tools and their options

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Every run is pinned to this many threads
THREADS ?= 4

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_VT ?= RVT LVT
SYNTH_EFFORT ?= high
SYNTH_MACROS = fakeram_256x64 fakeram7_256x32 fakeram_256x128
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_RUN = PLATFORM_DIR='$(PLATFORM_DIR)' SYNTH_THREADS=$(THREADS) SYNTH_VT='$(SYNTH_VT)' \
            SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_MACROS='$(SYNTH_MACROS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
            $(SYNTH_TOOL) tools/synth.tcl

# Place and route: plain OpenROAD scripts, one session a stage
PNR_TOOL = laypnr
PNR_RUN = PLATFORM_DIR='$(PLATFORM_DIR)' FLOW_THREADS=$(THREADS) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# $(call pnr_run,record,script,checks) runs a stage that stops at anything the tool drops or
# guesses, such as a constraint that matches nothing, and ends it on the named checks. Four
# messages pass:
#   STA-1122  the kit's fast RVT library lacks three arcs of the slow one
#   STA-1556  reports that name no corner take the first, the slow one
#   STA-9764  only where check_setup names htrans[0] first, which the RTL leaves unread; the flow's
#             own check of the constraints then stops on any other untimed endpoint
#   DRT-9890  the kit's technology LEF gives density limits on M5 and Pad, which no step of the
#             layout tool checks; metal density is left to the sign-off decks
PNR_ALLOW = STA-1122,STA-1556,STA-9764:first htrans[0].,DRT-9890
pnr_run = PLATFORM_DIR='$(PLATFORM_DIR)' FLOW_THREADS=$(THREADS) PNR_STAGE_SCRIPT=$(2) PNR_STAGE_CHECKS='$(3)' \
          PNR_STAGE_NAME=$(basename $(notdir $(1))) \
          $(PNR_TOOL) -threads $(THREADS) -no_splash --no-guess --allow '$(PNR_ALLOW)' \
          --run-record $(1) -exit tools/pnr_stage.tcl

# Checks that end each stage. Setup and hold wait for the clock tree, and the scan inputs are
# timed only once the chains are stitched. Routed stages add the router's checks.
PNR_CHECKS_2_1_floorplan = clocked timed
PNR_CHECKS_2_2_scan_swap = clocked
PNR_CHECKS_2_3_pdn = power_grid
PNR_CHECKS_3_1_global_place = clocked
PNR_CHECKS_3_2_scan_stitch = clocked timed
PNR_CHECKS_3_place = placement clocked timed
PNR_CHECKS_4_cts = placement clocked timed setup hold limits
PNR_CHECKS_4_cts_no_setup = placement clocked timed hold limits
PNR_ROUTED_CHECKS = placement clocked timed setup hold limits routed route_violations
PNR_CHECKS_5_route = $(PNR_ROUTED_CHECKS)
PNR_CHECKS_5_3_recover = $(PNR_ROUTED_CHECKS)
PNR_CHECKS_5_4_eco = $(PNR_ROUTED_CHECKS)
PNR_CHECKS_6_final = $(PNR_ROUTED_CHECKS) power_grid

# Simulation and equivalence
SIM_TOOL = poppy
LEC_TOOL = eqcheck
