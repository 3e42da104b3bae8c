# Scan shift and reset X checks

PYTHON ?= python3
SCAN_NETLIST ?= build/flow/6_final.v
XCHECK_NETLIST ?= build/syn/dsc_engine.syn.v
XCHECK_DESIGN ?= design.json
CHECKS_DIR ?= build/checks
SCAN_SELFTEST_CHAIN ?= 3

.PHONY: scan-check scan-check-selftest scan-exit-probe scan-exit-probe-selftest xcheck xcheck-selftest handoff-check handoff-check-selftest

# Trace every chain of the stitched netlist and shift patterns through it
scan-check: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan

# Break one chain in a copy, by a cut and by a clock gate held off, and see the check fail on it
scan-check-selftest: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan \
	  --self-test $(SCAN_SELFTEST_CHAIN) --fault cut
	$(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan \
	  --self-test $(SCAN_SELFTEST_CHAIN) --fault gate

# Shift random data, leave the shift in each order and count the SRAM accesses; fails on any
# access during the shift, and reports the writes while leaving it
SCAN_EXIT_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
scan-exit-probe: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_exit_probe.py $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_exit \
	  --order documented --seeds $(SCAN_EXIT_SEEDS)
	$(PYTHON) scripts/scan_exit_probe.py $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_exit \
	  --order resets_first --seeds $(SCAN_EXIT_SEEDS)

# Hold the parameter SRAM's chip enable high in a copy and see the shift check fail
scan-exit-probe-selftest: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_exit_probe.py $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan_exit \
	  --self-test u_ctrl.u_param_sram.u_macro

# Start the RTL and the synthesized netlist from X, reset them and check the control outputs
xcheck: $(XCHECK_NETLIST)
	$(PYTHON) scripts/xcheck_reset.py --rtl --design $(XCHECK_DESIGN) --netlist $(XCHECK_NETLIST) --work $(CHECKS_DIR)/xcheck

# Run the same harness without reset and see unknown outputs
xcheck-selftest: $(XCHECK_NETLIST)
	$(PYTHON) scripts/xcheck_reset.py --rtl --design $(XCHECK_DESIGN) --netlist $(XCHECK_NETLIST) --work $(CHECKS_DIR)/xcheck \
	  --self-test

# Read each delivered SDC alone on the delivered netlist and SPEF, then place, supply, route and
# time a top-level harness from the abstract and the timing views, against the flat timing
HANDOFF_TIMER = env $(PNR_RUN)
HANDOFF_LIMITS ?= signoff/dsc_engine.limits.toml
HARNESS_ARGS ?=
handoff-check: handoff
	$(PYTHON) scripts/handoff_sdc_check.py $(HANDOFF_DIR)/dsc_engine_func.sdc $(HANDOFF_DIR)/dsc_engine_shift.sdc \
	  --netlist $(HANDOFF_DIR)/dsc_engine.v --spef $(HANDOFF_DIR)/dsc_engine.spef --timer "$(HANDOFF_TIMER)" \
	  --limits $(HANDOFF_LIMITS) --work $(CHECKS_DIR)/handoff/sdc
	$(PYTHON) scripts/harness_check.py --handoff $(HANDOFF_DIR) --timer "$(HANDOFF_TIMER)" \
	  --work $(CHECKS_DIR)/handoff/harness $(HARNESS_ARGS)

# See the constraints check refuse the source constraints, which need a procedure of the sign-off
# command, and a delivered file with one budget lowered, and the harness check refuse timing views
# with one arc made slower and one faster
handoff-check-selftest: handoff
	$(PYTHON) scripts/handoff_sdc_check.py --self-test constraints/dsc_engine_func.sdc $(HANDOFF_DIR)/dsc_engine_func.sdc \
	  --netlist $(HANDOFF_DIR)/dsc_engine.v --spef $(HANDOFF_DIR)/dsc_engine.spef --timer "$(HANDOFF_TIMER)" \
	  --limits $(HANDOFF_LIMITS) --work $(CHECKS_DIR)/handoff/sdc_selftest
	$(PYTHON) scripts/harness_check.py --self-test --handoff $(HANDOFF_DIR) --timer "$(HANDOFF_TIMER)" \
	  --work $(CHECKS_DIR)/handoff/harness_selftest $(HARNESS_ARGS)
