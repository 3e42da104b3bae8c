# Scan shift and reset X checks

PYTHON ?= python3
SCAN_NETLIST ?= build/flow/6_final.v
XCHECK_NETLIST ?= build/syn/dsc_engine.syn.v
CHECKS_DIR ?= build/checks
SCAN_SELFTEST_CHAIN ?= 3

.PHONY: scan-check scan-check-selftest xcheck xcheck-selftest

# Trace every chain of the stitched netlist and shift patterns through it
scan-check: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan

# Break one chain in a copy, by a cut and by a clock gate held off, and see the check fail on it
scan-check-selftest: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan \
	  --self-test $(SCAN_SELFTEST_CHAIN) --fault cut
	$(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan \
	  --self-test $(SCAN_SELFTEST_CHAIN) --fault gate

# Start the RTL and the synthesized netlist from X, reset them and check the control outputs
xcheck: $(XCHECK_NETLIST)
	$(PYTHON) scripts/xcheck_reset.py --rtl --netlist $(XCHECK_NETLIST) --work $(CHECKS_DIR)/xcheck

# Run the same harness without reset and see unknown outputs
xcheck-selftest: $(XCHECK_NETLIST)
	$(PYTHON) scripts/xcheck_reset.py --rtl --netlist $(XCHECK_NETLIST) --work $(CHECKS_DIR)/xcheck \
	  --self-test
