# Hand-off views of the routed block

HANDOFF_DIR ?= build/handoff$(GRADE_SUFFIX)
HANDOFF_WORK := $(FLOW_DIR)/handoff
HANDOFF_CONFIG := $(CONFIG)
HANDOFF_MODES ?= func shift
HANDOFF_EXTRA_MODES := constraints/atspeed.toml
HANDOFF_CORNERS := slow typical fast

# Abstract and netlists, parasitics, the constraints of each mode, then each corner's model in a
# session of its own, so that no model takes another corner's delays
handoff: $(FINAL_GDS)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@echo "handoff: abstract and netlists, log in $(HANDOFF_WORK)/views.log"
	@START_DB=$(FLOW_DIR)/final.odb SDC_FILES= HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(LAYOUT) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/views.log
	@echo "handoff: parasitics, log in $(HANDOFF_WORK)/spef.log"
	@FINAL_DEF=$(FINAL_DEF) HANDOFF_DIR=$(HANDOFF_DIR) openroad -no_init -threads $(THREADS) -exit flow/handoff_spef.tcl \
	    > $(HANDOFF_WORK)/spef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/spef.log
	@for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_WORK)/sdc_$$mode.log; \
	    echo "handoff: $$mode constraints, log in $$log"; \
	    python3 scripts/mode_sdc.py $(HANDOFF_CONFIG) $$mode $(HANDOFF_EXTRA_MODES) > $(HANDOFF_WORK)/mode_$$mode.tcl || exit 1; \
	    START_DB=$(FLOW_DIR)/final.odb SDC_FILES= CORNERS="$(HANDOFF_CORNERS)" MODE_SCRIPT=$(HANDOFF_WORK)/mode_$$mode.tcl \
	        HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(LAYOUT) flow/handoff_sdc.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    $(CHECK_LOG) $$log || exit 1; \
	    grep '^handoff:' $$log; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_WORK)/model_$$corner.log; \
	    echo "handoff: $$corner model, log in $$log"; \
	    START_DB=$(FLOW_DIR)/final.odb SDC_FILES= CORNERS=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	        $(LAYOUT) flow/handoff_model.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    $(CHECK_LOG) $$log || exit 1; \
	    grep '^handoff:' $$log; \
	done
	@cp $(FINAL_GDS) $(HANDOFF_DIR)/mammoth_dfe.gds
	@cp doc/handoff.rst $(HANDOFF_DIR)/README.rst
	@echo "handoff: $$(ls $(HANDOFF_DIR) | wc -l) files in $(HANDOFF_DIR)"

# Read each view back in the tool that consumes it: the abstract, models and physical netlist, then
# the netlist, parasitics and constraints of each mode in openroad, and the GDS in KLayout. Every part
# runs, and the target fails if any found a fault.
HANDOFF_CHECK_WORK := $(FLOW_DIR)/handoff_check

handoff-check:
	@rm -rf $(HANDOFF_CHECK_WORK)
	@mkdir -p $(HANDOFF_CHECK_WORK)
	@status=0; \
	log=$(HANDOFF_CHECK_WORK)/abstract.log; \
	echo "handoff-check: abstract, models and physical netlist, log in $$log"; \
	HANDOFF_DIR=$(HANDOFF_DIR) openroad -no_init -threads $(THREADS) -exit scripts/handoff_check_abstract.tcl > $$log 2>&1 \
	    || { grep -E '^Error|\[ERROR' $$log; status=1; }; \
	grep '^handoff-check:' $$log; \
	for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_CHECK_WORK)/timing_$$mode.log; \
	    echo "handoff-check: $$mode netlist, parasitics and constraints, log in $$log"; \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_CHECK_WORK) HANDOFF_MODE=$$mode \
	        openroad -no_init -threads $(THREADS) -exit scripts/handoff_check_timing.tcl > $$log 2>&1 \
	        || { grep -E '^Error|\[ERROR' $$log; status=1; }; \
	    sed -n '/^handoff-check: reading/,$$p' $$log > $$log.sdc; \
	    $(CHECK_LOG) $$log.sdc || status=1; \
	    grep '^handoff-check:' $$log; \
	done; \
	log=$(HANDOFF_CHECK_WORK)/gds.log; \
	echo "handoff-check: GDS, log in $$log"; \
	klayout -zz -r scripts/handoff_check_gds.py -rd handoff_dir=$(HANDOFF_DIR) > $$log 2>&1 \
	    || { grep -A2 '^ERROR' $$log; status=1; }; \
	grep '^handoff-check:' $$log; \
	if [ $$status -eq 0 ]; then echo "handoff-check: every view read back clean"; \
	else echo "handoff-check: FAILED"; fi; \
	exit $$status

.PHONY: handoff handoff-check
