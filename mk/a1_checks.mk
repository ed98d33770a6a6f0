# Checks of stepping A1: the spare cells, untimed pins and scan chains of each grade's A1 layout

A1_FLOW_DIR ?= build/flow$(GRADE_SUFFIX)_a1
A1_USED_SPARES ?= $(A1_FLOW_DIR)/reports/used_spares.tsv
A1_SCAN_DIR ?= build/scan_shift$(GRADE_SUFFIX)_a1
A1_HANDOFF_DIR ?= build/handoff$(GRADE_SUFFIX)_a1
A1_SPARE_REPORT ?= $(A1_FLOW_DIR)/reports/spare_report_a1.rst
SPARE_TABLE ?= $(FLOW_DIR)/reports/spare_cells.tsv

# Fail unless the A1 and A0 views that a check reads exist. The A1 checks never rebuild a layout.
define a1_inputs
	@for file in $(1); do \
	    [ -f $$file ] || { echo "$@: $$file is missing"; exit 1; }; \
	done
endef

# Floorplan and spare check of the A1 final DEF against the A0 floorplan and final DEF, and on faulty
# copies, the A1 cases among them
a1-check-floorplan:
	$(call a1_inputs,$(A1_FLOW_DIR)/final.def $(A1_USED_SPARES) $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/final.def)
	scripts/check_floorplan_faults.sh $(A1_FLOW_DIR)/final.def $(A1_FLOW_DIR)/floorplan_faults --used $(A1_USED_SPARES) \
	    --floorplan $(FLOW_DIR)/floorplan.def --reference $(FLOW_DIR)/final.def $(STEPPING_FAULT_CASES)

# Untimed-pin and spare checks of the A1 database, as built and on faulty copies
a1-check-untimed:
	$(call a1_inputs,$(A1_FLOW_DIR)/final.odb $(A1_USED_SPARES) $(SPARE_TABLE))
	@START_DB=$(A1_FLOW_DIR)/final.odb FLOW_DIR=$(A1_FLOW_DIR) USED_SPARES=$(A1_USED_SPARES) SPARE_TABLE=$(SPARE_TABLE) \
	    $(LAYOUT) scripts/check_untimed_faults.tcl > $(A1_FLOW_DIR)/check_untimed.log 2>&1; \
	    status=$$?; grep -E '^(check-untimed:|    )' $(A1_FLOW_DIR)/check_untimed.log; exit $$status

# Untimed pins of the A1 hand-off views in both modes: as built no untimed pin may be reported, and a
# used spare flip-flop with a tied clock or a free one with a clock must be
A1_HANDOFF_CHECK_WORK := $(A1_FLOW_DIR)/handoff_untimed

a1-handoff-untimed:
	$(call a1_inputs,$(A1_HANDOFF_DIR)/mammoth_dfe.v $(A1_USED_SPARES))
	@rm -rf $(A1_HANDOFF_CHECK_WORK) && mkdir -p $(A1_HANDOFF_CHECK_WORK)
	@wrong=0; \
	for mode in $(HANDOFF_MODES); do \
	    for fault in as_built used_clock_tied free_clocked; do \
	        log=$(A1_HANDOFF_CHECK_WORK)/$${mode}_$$fault.log; \
	        env HANDOFF_DIR=$(A1_HANDOFF_DIR) HANDOFF_WORK=$(A1_HANDOFF_CHECK_WORK) HANDOFF_MODE=$$mode \
	            HANDOFF_USED_SPARES=$(A1_USED_SPARES) $$([ $$fault = as_built ] || echo HANDOFF_FAULT=$$fault) \
	            openroad -no_init -threads $(THREADS) -exit scripts/handoff_check_timing.tcl > $$log 2>&1; \
	        untimed=$$(grep -c -E '^handoff-check: FAULT .*(unclocked register|spare flip-flops are free)' $$log); \
	        if ! grep -q 'free spare flip-flop clock pins held by a tie' $$log; then verdict=broken; \
	        elif [ $$untimed -gt 0 ]; then verdict=fail; else verdict=pass; fi; \
	        expected=$$([ $$fault = as_built ] && echo pass || echo fail); \
	        echo "a1-handoff-untimed: $$mode $$fault $$verdict (must $$expected), log in $$log"; \
	        grep -E '^handoff-check: (FAULT|fault put)' $$log | sed 's/^/    /'; \
	        [ $$verdict = $$expected ] || wrong=$$((wrong + 1)); \
	    done; \
	done; \
	[ $$wrong -eq 0 ] || { echo "a1-handoff-untimed: $$wrong cases got the wrong verdict"; exit 1; }; \
	echo "a1-handoff-untimed: every case got its verdict"

# Chains of the A1 netlist with the used spare flops on them, each chain's length and polarity against
# the A0 netlist's, and a pattern shifted through every chain
A1_SCAN_ENV = SCAN_USED_SPARES=$(A1_USED_SPARES) SCAN_REFERENCE=$(A1_SCAN_DIR)/reference/chains.json

$(A1_SCAN_DIR)/reference/chains.json: FORCE
	$(call a1_inputs,$(FLOW_DIR)/final.v)
	@mkdir -p $(dir $@)
	@domains=$$(echo 'source flow/settings/scan.tcl; foreach {clock chains} $$scan_chains { lappend words $$clock:[join $$chains ,] }; \
	    puts [join $$words]' | tclsh); \
	python3 tests/scan/trace_chains.py $(FLOW_DIR)/final.v --domains "$${SCAN_DOMAINS:-$$domains}" --json $@ \
	    > $(A1_SCAN_DIR)/reference/trace.log || { tail -5 $(A1_SCAN_DIR)/reference/trace.log; exit 1; }
	@echo "a1-scan-shift: A0 chains of $(FLOW_DIR)/final.v in $@"

a1-scan-shift: $(A1_SCAN_DIR)/reference/chains.json
	$(call a1_inputs,$(A1_FLOW_DIR)/final.v $(A1_USED_SPARES))
	$(A1_SCAN_ENV) tests/scan/run_scan_shift.sh $(A1_FLOW_DIR)/final.v $(A1_SCAN_DIR)/run

a1-scan-shift-faults: $(A1_SCAN_DIR)/reference/chains.json
	$(call a1_inputs,$(A1_FLOW_DIR)/final.v $(A1_USED_SPARES))
	$(A1_SCAN_ENV) tests/scan/run_faults.sh $(A1_FLOW_DIR)/final.v $(A1_SCAN_DIR)/faults

# Spare report of the A1 layout: used and free spares, and the reach of the free ones as a figure of its
# own. The report goes into the A1 build folder; a1-spare-report-record renews both grades' in runs/.
a1-spare-report:
	$(call a1_inputs,$(A1_FLOW_DIR)/final.def $(A1_USED_SPARES))
	python3 scripts/spare_report.py $(A1_FLOW_DIR)/final.def --max-reach $(SPARE_MAX_REACH) --used $(A1_USED_SPARES) \
	    $(if $(LAYOUT_NAME),--layout "$(LAYOUT_NAME)") -o $(A1_SPARE_REPORT)

a1-spare-report-record:
	@for grade in $(GRADES); do \
	    suffix=$$([ $$grade = 1125 ] || echo _$$grade); \
	    $(MAKE) --no-print-directory a1-spare-report GRADE=$$grade A1_SPARE_REPORT=runs/spare_report$${suffix}_a1.rst || exit 1; \
	done

.PHONY: a1-check-floorplan a1-check-untimed a1-handoff-untimed a1-scan-shift a1-scan-shift-faults a1-spare-report \
    a1-spare-report-record
