# Scan capture views of stepping A2

# The chain file, the test procedure and the table of registers behind macro read data are written from
# the grade's A2 final netlist, and checked by use: the pattern simulation loads, captures and unloads
# through them, and the procedure is compared with the case values of the capture and at-speed SDCs.
A2_TEST_DIR := build/test$(GRADE_SUFFIX)_a2
A2_CHAIN_FILE := $(A2_TEST_DIR)/mammoth_dfe_chains.txt
A2_STIL := $(A2_TEST_DIR)/mammoth_dfe.stil
A2_UNKNOWNS := $(A2_TEST_DIR)/macro_unknowns.rst
A2_UNKNOWNS_RECORD := doc/generated/macro_unknowns$(GRADE_SUFFIX)_a2.rst
A2_HANDOFF_MODES := func shift capture atspeed
SCAN_DOMAIN_LIST = $$(echo 'source flow/settings/scan.tcl; foreach {clock chains} $$scan_chains { lappend words $$clock:[join $$chains ,] }; \
    puts [join $$words]' | tclsh)
GRADE_PERIOD_NS = $$(python3 -c 'import json, sys; print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] \
    if clock["port"] == "core_clk"))' $(1))

# Chain file of the A2 netlist, traced with the table of used spares against the A0 chains
a2-chain-file:
	@$(A2_CHECKS) $(A2_SCAN_DIR)/reference/chains.json
	@mkdir -p $(A2_TEST_DIR)
	@python3 tests/scan/trace_chains.py $(A2_FLOW_DIR)/final.v --domains "$(SCAN_DOMAIN_LIST)" \
	    --used $(A2_USED_SPARES) --reference $(A2_SCAN_DIR)/reference/chains.json \
	    --json $(A2_TEST_DIR)/chains.json --chain-file $(A2_CHAIN_FILE) > $(A2_TEST_DIR)/trace.log \
	    || { tail -5 $(A2_TEST_DIR)/trace.log; exit 1; }
	@echo "a2-chain-file: $(A2_CHAIN_FILE)"

# Test procedure of the grade
a2-stil: a2-chain-file
	@python3 scripts/write_stil.py $(A2_CHAIN_FILE) --grade-period-ns $(call GRADE_PERIOD_NS,$(A2_DESIGN)) --out $(A2_STIL)
	@echo "a2-stil: $(A2_STIL)"

# Pattern simulation through the chain file and the procedure, and its faulty cases
a2-patterns: a2-stil
	@tests/patterns/run_patterns.sh $(A2_FLOW_DIR)/final.v $(A2_CHAIN_FILE) $(A2_STIL) $(A2_TEST_DIR)/patterns

a2-patterns-faults: a2-stil
	@tests/patterns/run_faults.sh $(A2_FLOW_DIR)/final.v $(A2_CHAIN_FILE) $(A2_STIL) $(A2_TEST_DIR)/pattern_faults \
	    $(A2_HANDOFF_DIR)/mammoth_dfe_capture.sdc $(A2_HANDOFF_DIR)/mammoth_dfe_atspeed.sdc

# Registers whose capture takes a macro read bit, against the committed table of the grade
a2-unknowns:
	@mkdir -p $(A2_TEST_DIR)
	@python3 scripts/macro_unknowns.py $(A2_FLOW_DIR)/final.v --out $(A2_UNKNOWNS)
	@diff -q $(A2_UNKNOWNS_RECORD) $(A2_UNKNOWNS) > /dev/null \
	    || { echo "a2-unknowns: $(A2_UNKNOWNS) differs from $(A2_UNKNOWNS_RECORD), renew it with make a2-unknowns-record"; exit 1; }
	@echo "a2-unknowns: equal to $(A2_UNKNOWNS_RECORD)"

a2-unknowns-record:
	@for grade in $(GRADES); do \
	    suffix=$$([ $$grade = 1125 ] || echo _$$grade); \
	    python3 scripts/macro_unknowns.py build/flow$${suffix}_a2/final.v --out doc/generated/macro_unknowns$${suffix}_a2.rst || exit 1; \
	done

# The chain file and the procedure beside the hand-off views, read back against a fresh trace of the
# hand-off netlist and against the hand-off SDCs
a2-test-handoff: a2-stil
	@cp $(A2_CHAIN_FILE) $(A2_STIL) $(A2_HANDOFF_DIR)/
	@echo "a2-test-handoff: $(notdir $(A2_CHAIN_FILE)) and $(notdir $(A2_STIL)) in $(A2_HANDOFF_DIR)"

a2-test-handoff-check:
	@$(A2_CHECKS) $(A2_SCAN_DIR)/reference/chains.json
	@tests/scan/run_chain_file_check.sh $(A2_HANDOFF_DIR)/mammoth_dfe.v $(A2_HANDOFF_DIR)/mammoth_dfe_chains.txt \
	    $(A2_TEST_DIR)/chain_file_check --domains "$(SCAN_DOMAIN_LIST)" --used $(A2_HANDOFF_DIR)/used_spares.tsv \
	    --reference $(A2_SCAN_DIR)/reference/chains.json
	@python3 tests/patterns/check_procedure.py $(A2_HANDOFF_DIR)/mammoth_dfe.stil $(A2_HANDOFF_DIR)/mammoth_dfe_capture.sdc \
	    $(A2_HANDOFF_DIR)/mammoth_dfe_atspeed.sdc

.PHONY: a2-chain-file a2-stil a2-patterns a2-patterns-faults a2-unknowns a2-unknowns-record a2-test-handoff a2-test-handoff-check

# The same views and checks on the placed netlist, for CI. The capture and at-speed SDCs are written on
# the placed design, before the clock tree, which changes none of their case values.
CI_TEST_DIR = $(FLOW_DIR)/test
CI_PATTERN_COUNT ?= 6

ci-patterns: $(PLACED)
	@mkdir -p $(CI_TEST_DIR)
	@python3 tests/scan/trace_chains.py $(FLOW_DIR)/place.v --domains "$(SCAN_DOMAIN_LIST)" --json $(CI_TEST_DIR)/chains.json \
	    --chain-file $(CI_TEST_DIR)/mammoth_dfe_chains.txt > $(CI_TEST_DIR)/trace.log || { tail -5 $(CI_TEST_DIR)/trace.log; exit 1; }
	@python3 scripts/write_stil.py $(CI_TEST_DIR)/mammoth_dfe_chains.txt --grade-period-ns $(call GRADE_PERIOD_NS,$(DESIGN_DESCRIPTION)) \
	    --out $(CI_TEST_DIR)/mammoth_dfe.stil
	@for mode in capture atspeed; do \
	    log=$(CI_TEST_DIR)/sdc_$$mode.log; \
	    python3 scripts/mode_sdc.py $(A2_CONFIG) $$mode $(HANDOFF_EXTRA_MODES) > $(CI_TEST_DIR)/mode_$$mode.tcl || exit 1; \
	    START_DB=$(FLOW_DIR)/place.odb SDC_FILES= MODE_SCRIPT=$(CI_TEST_DIR)/mode_$$mode.tcl MODE_SDC=$(CI_TEST_DIR)/mammoth_dfe_$$mode.sdc \
	        $(LAYOUT) flow/mode_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    $(CHECK_LOG) $$log || exit 1; \
	    grep '^mode_sdc:' $$log; \
	done
	@PATTERN_COUNT=$(CI_PATTERN_COUNT) tests/patterns/run_faults.sh $(FLOW_DIR)/place.v $(CI_TEST_DIR)/mammoth_dfe_chains.txt \
	    $(CI_TEST_DIR)/mammoth_dfe.stil $(CI_TEST_DIR)/pattern_faults \
	    $(CI_TEST_DIR)/mammoth_dfe_capture.sdc $(CI_TEST_DIR)/mammoth_dfe_atspeed.sdc

.PHONY: ci-patterns
