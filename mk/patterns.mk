# Scan patterns

PATTERN_NETLIST ?= $(A2_FLOW_DIR)/final.v
PATTERN_DIR ?= build/patterns/a2$(GRADE_SUFFIX)
PATTERN_CHAINS ?= $(A2_HANDOFF_DIR)/mammoth_dfe_chains.txt
PATTERN_STIL ?= $(PATTERN_DIR)/mammoth_dfe.stil
PATTERN_CAPTURE_SDC ?= $(A2_FLOW_DIR)/handoff/mammoth_dfe_capture.sdc
PATTERN_ATSPEED_SDC ?= $(A2_FLOW_DIR)/handoff/mammoth_dfe_atspeed.sdc
PATTERN_COUNT ?= 24
PATTERN_SEED ?= 1

# The grade's core_clk period, read as the constraints read it
PATTERN_PERIOD = $(shell echo 'source constraints/grade_period.tcl; puts $$core_period_ns' | \
    DESIGN_DESCRIPTION=$(DESIGN_DESCRIPTION) tclsh)

# Write the test procedure from the chain file
stil:
	python3 scripts/write_stil.py $(PATTERN_CHAINS) --grade-period-ns "$(PATTERN_PERIOD)" --out $(PATTERN_STIL)

# Load, capture and unload random patterns through the procedure, against directly set flops
patterns:
	tests/patterns/run_patterns.sh $(PATTERN_NETLIST) $(PATTERN_CHAINS) $(PATTERN_STIL) $(PATTERN_DIR)/run \
	    --patterns $(PATTERN_COUNT) --seed $(PATTERN_SEED)

# Check test_mode and scan_en of the procedure against the capture and at-speed constraints
procedure-check:
	python3 tests/patterns/check_procedure.py $(PATTERN_STIL) $(PATTERN_CAPTURE_SDC) $(PATTERN_ATSPEED_SDC)

# Show that faulty chain files and procedures fail, and that the real ones pass
patterns-faults:
	PATTERN_COUNT=$(PATTERN_COUNT) PATTERN_SEED=$(PATTERN_SEED) tests/patterns/run_faults.sh $(PATTERN_NETLIST) \
	    $(PATTERN_CHAINS) $(PATTERN_STIL) $(PATTERN_DIR)/faults $(PATTERN_CAPTURE_SDC) $(PATTERN_ATSPEED_SDC)

.PHONY: stil patterns procedure-check patterns-faults
