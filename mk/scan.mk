# Scan shift simulation

SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_DIR ?= build/scan_shift$(GRADE_SUFFIX)

# The final netlist is written beside the final DEF
$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.def

# Trace the chains and shift a pattern through each
scan-shift: $(SCAN_NETLIST)
	tests/scan/run_scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR)/run

# Check that faulty copies of the netlist fail, and that a link with an inverter passes
scan-shift-faults: $(SCAN_NETLIST)
	tests/scan/run_faults.sh $(SCAN_NETLIST) $(SCAN_DIR)/faults

.PHONY: scan-shift scan-shift-faults
