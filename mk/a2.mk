# Stepping A2: the flush race mended in metal on each grade's A1 layout

# Patched copies of the RTL, testbench, cases, unit testbenches and model, with the A1 patches
# applied first and then A2's
A2_SRC := build/a2/src
A2_PATCHES := eco/a2/rtl.patch $(filter-out eco/a2/rtl.patch,$(sort $(wildcard eco/a2/*.patch)))

$(A2_SRC)/.stamp: FORCE
	@scripts/stamp.py $@ mk/a2.mk $(A1_PATCHES) $(A2_PATCHES) $(shell find $(A1_COPIED) -type f -not -name '*.pyc' | sort)

$(A2_SRC)/rtl/files.f: $(A2_SRC)/.stamp
	@echo "a2-sources: patching copies in $(A2_SRC)"
	@rm -rf $(A2_SRC).new && mkdir -p $(A2_SRC).new/tests
	@cp -r rtl tb model $(A2_SRC).new/
	@cp -r tests/cases tests/unit $(A2_SRC).new/tests/
	@find $(A2_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@for patch_file in $(A1_PATCHES) $(A2_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(A2_SRC).new < $$patch_file \
	        || { echo "a2-sources: $$patch_file does not apply"; exit 1; }; \
	done
	@sed -i -E 's#^(rtl/)#$(A2_SRC)/\1#' $(A2_SRC).new/rtl/files.f
	@mv $(A2_SRC)/.stamp $(A2_SRC).new/.stamp && rm -rf $(A2_SRC) && mv $(A2_SRC).new $(A2_SRC)
	@touch $@

a2-sources: $(A2_SRC)/rtl/files.f

.PHONY: a2-sources

# Design descriptions that run the A2 testbench on the A1 RTL, for the erratum's evidence
A2_ON_A1_DESIGN := build/a2/design$(GRADE_SUFFIX)_a2_on_a1.json

$(A2_ON_A1_DESIGN): $(DESIGN_DESCRIPTION) scripts/stepping.py
	@mkdir -p $(dir $@)
	@python3 scripts/stepping.py $(DESIGN_DESCRIPTION) $@ --stepping a2-on-a1

# Synthesis of the A2 RTL, the netlist that the A2 layout is proved equal to
A2_FLOW_DIR := build/flow$(GRADE_SUFFIX)_a2
A2_DESIGN := design$(GRADE_SUFFIX)_a2.json
A2_CONFIG := signoff/mammoth_dfe$(GRADE_SUFFIX)_a2.toml

a2-synth: a2-sources
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(A2_FLOW_DIR) RTL_LIST=$(A2_SRC)/rtl/files.f DESIGN_DESCRIPTION=$(A2_DESIGN)

.PHONY: a2-synth

# The metal-only change on the grade's A1 routed layout: edit the netlist at the issue term and the
# revision bit, rewire the spares, cut the moved wire ends, route the changed nets with every other
# net held, and splice the new wires in
ifeq ($(filter %_a1 %_a2,$(FLOW_DIR)),)
A2_PATCH := $(A2_FLOW_DIR)/patch
A2_FINAL_DEF := $(A2_FLOW_DIR)/final.def
A2_FINAL_GDS := $(A2_FLOW_DIR)/final.gds
A2_ECO_SCRIPTS := eco/a2/edit_netlist.py eco/a1/apply_patch.tcl eco/a1/route_prep.py eco/a1/route_patch.tcl eco/a1/splice.py \
    eco/a1/repair_patch.tcl eco/a1/read_routed.tcl eco/a2/final_a2.tcl eco/a2/change_timing.tcl eco/a2/layout.sh

$(A2_FLOW_DIR)/stamps/layout: a2-synth $(A1_FINAL_DEF) FORCE
	@scripts/stamp.py $@ $(A1_FINAL_DEF) $(A1_FLOW_DIR)/final.odb $(A1_FLOW_DIR)/reports/used_spares.tsv \
	    $(FLOW_DIR)/reports/spare_cells.tsv $(A2_ECO_SCRIPTS) $(LAYOUT_COMMON)

$(A2_FINAL_DEF): $(A2_FLOW_DIR)/stamps/layout
	@echo "a2-layout: log in $(A2_PATCH)/*.log"
	@rm -rf $(A2_PATCH) && mkdir -p $(A2_PATCH) $(A2_FLOW_DIR)/reports
	@A2_PATCH=$(A2_PATCH) A2_FLOW_DIR=$(A2_FLOW_DIR) A1_FINAL_DEF=$(A1_FINAL_DEF) A1_FINAL_DB=$(A1_FLOW_DIR)/final.odb \
	    A1_USED_SPARES=$(A1_FLOW_DIR)/reports/used_spares.tsv SPARE_TABLE=$(FLOW_DIR)/reports/spare_cells.tsv \
	    LEF_OPTIONS="$(addprefix --lef ,$(CELL_LEFS))" GRADE_NAME="$(if $(GRADE_SUFFIX),1.25 GHz,1.125 GHz)" \
	    DESIGN_DESCRIPTION=$(A2_DESIGN) LAYOUT_COMMAND="$(LAYOUT)" eco/a2/layout.sh

$(A2_FINAL_GDS): $(A2_FINAL_DEF) scripts/stream_gds.py flow/settings/platform.tcl
	@echo "a2-gds: log in $(A2_FLOW_DIR)/gds.log"
	@klayout -zz -r scripts/stream_gds.py -rd def_file=$(A2_FINAL_DEF) -rd gds_file=$@ > $(A2_FLOW_DIR)/gds.log 2>&1 \
	    || { tail -20 $(A2_FLOW_DIR)/gds.log; exit 1; }
	@grep '^stream:' $(A2_FLOW_DIR)/gds.log

a2-layout: $(A2_FINAL_GDS)

.PHONY: a2-layout

endif

# The grade's A2 sign-off and the project's own checks on the A2 layout. The A2 views are used as
# built, and the A1 checks run on them with the A2 folders and the table of spares of A1 and A2.
A2_SUBMAKE = $(MAKE) --no-print-directory -o $(A2_FLOW_DIR)/final.def -o $(A2_FLOW_DIR)/final.gds -o $(A2_FLOW_DIR)/final.v \
    FLOW_DIR=$(A2_FLOW_DIR) CONFIG=$(A2_CONFIG) DESIGN_DESCRIPTION=$(A2_DESIGN)
A2_HANDOFF_DIR := build/handoff$(GRADE_SUFFIX)_a2
A2_USED_SPARES := $(A2_FLOW_DIR)/reports/used_spares.tsv
A2_SCAN_DIR := build/scan_shift$(GRADE_SUFFIX)_a2
A2_CHECKS = $(MAKE) --no-print-directory A1_FLOW_DIR=$(A2_FLOW_DIR) A1_USED_SPARES=$(A2_USED_SPARES) A1_SCAN_DIR=$(A2_SCAN_DIR) \
    A1_HANDOFF_DIR=$(A2_HANDOFF_DIR) STEPPING_FAULT_CASES="--cases tests/cases/a2_spare_faults"

a2-handoff: a2-layout
	@$(A2_SUBMAKE) handoff HANDOFF_DIR=$(A2_HANDOFF_DIR) HANDOFF_MODES="$(A2_HANDOFF_MODES)"
	@cp $(A2_USED_SPARES) $(A2_HANDOFF_DIR)/used_spares.tsv
	@$(MAKE) --no-print-directory a2-test-handoff

a2-handoff-check:
	@status=0; \
	HANDOFF_USED_SPARES=$(A2_USED_SPARES) $(A2_SUBMAKE) handoff-check HANDOFF_DIR=$(A2_HANDOFF_DIR) \
	    HANDOFF_MODES="$(A2_HANDOFF_MODES)" || status=1; \
	$(MAKE) --no-print-directory a2-test-handoff-check || status=1; \
	exit $$status

a2-clock-report:
	@$(A2_SUBMAKE) clock-report CLOCK_REPORT_USED=$(A2_USED_SPARES)

a2-four-state-netlist:
	@SCAN_USED_SPARES=$(A2_USED_SPARES) SCAN_REFERENCE=$(A2_SCAN_DIR)/reference/chains.json \
	    $(A2_SUBMAKE) four-state-netlist SCAN_DIR=$(A2_SCAN_DIR)

a2-check-v0:
	@$(A2_SUBMAKE) check-v0

a2-check-floorplan:
	@$(A2_CHECKS) a1-check-floorplan

a2-check-untimed:
	@$(A2_CHECKS) a1-check-untimed

a2-handoff-untimed:
	@$(A2_CHECKS) a1-handoff-untimed

a2-scan-shift:
	@$(A2_CHECKS) a1-scan-shift

a2-scan-shift-faults:
	@$(A2_CHECKS) a1-scan-shift-faults

A2_SPARE_REPORT ?= $(A2_FLOW_DIR)/reports/spare_report_a2.rst

a2-spare-report:
	@$(A2_CHECKS) a1-spare-report A1_SPARE_REPORT=$(A2_SPARE_REPORT)

a2-spare-report-record:
	@for grade in $(GRADES); do \
	    suffix=$$([ $$grade = 1125 ] || echo _$$grade); \
	    $(MAKE) --no-print-directory a2-spare-report GRADE=$$grade A2_SPARE_REPORT=runs/spare_report$${suffix}_a2.rst || exit 1; \
	done

a2-signoff: a2-layout
	@status=0; \
	signoff run $(A2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in a2-scan-shift a2-four-state-netlist a2-clock-report a2-check-v0 a2-check-floorplan a2-check-untimed \
	    a2-spare-report a2-handoff a2-change-report a2-masks a2-unknowns a2-patterns a2-patterns-faults a2-handoff-check; do \
	    $(MAKE) --no-print-directory $$check || { echo "a2-signoff: make $$check failed"; status=1; }; \
	done; \
	exit $$status

.PHONY: a2-handoff a2-handoff-check a2-clock-report a2-four-state-netlist a2-check-v0 a2-check-floorplan a2-check-untimed \
    a2-handoff-untimed a2-scan-shift a2-scan-shift-faults a2-spare-report a2-spare-report-record a2-signoff

# Picture of the A2 layout with the changed nets and the spares of A1 and A2 marked
a2-picture:
	@PICTURE_DEF=$(A2_FLOW_DIR)/final.def PICTURE_PNG=$(A2_FLOW_DIR)/a2.png USED_SPARES=$(A2_USED_SPARES) \
	    PATCH_JOBS=$(A2_FLOW_DIR)/patch/jobs.tsv QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit eco/a1/picture_a1.tcl \
	    > $(A2_FLOW_DIR)/picture.log 2>&1 || { tail -5 $(A2_FLOW_DIR)/picture.log; exit 1; }
	@grep '^picture:' $(A2_FLOW_DIR)/picture.log
	@echo "a2-picture: $(A2_FLOW_DIR)/a2.png"

# Excerpt of the A2 clock report for the run records
a2-clock-report-excerpt:
	@python3 scripts/clock_report_rst.py $(A2_FLOW_DIR)/reports/clock_report_slow.tsv \
	    $(A2_FLOW_DIR)/reports/clock_report_fast.tsv $(if $(LAYOUT_NAME),--layout "$(LAYOUT_NAME)") \
	    -o runs/clock_report$(GRADE_SUFFIX)_a2.rst

.PHONY: a2-picture a2-clock-report-excerpt

# Timing of every endpoint of the changed issue term and of the paths into it, one corner a run
a2-change-report:
	@for corner in slow fast; do \
	    log=$(A2_FLOW_DIR)/change_$$corner.log; \
	    START_DB=$(A2_FLOW_DIR)/final.odb FLOW_DIR=$(A2_FLOW_DIR) CORNERS=$$corner $(LAYOUT) eco/a2/change_report.tcl \
	        > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^change_timing:' $$log; \
	done
	@echo "a2-change-report: endpoint tables in $(A2_FLOW_DIR)/reports/change_slow.tsv and change_fast.tsv"

# Masks that differ between the A1 and A2 layouts
a2-masks: $(A1_FINAL_GDS) $(A2_FINAL_GDS)
	@klayout -zz -r scripts/mask_diff.py -rd before=$(A1_FLOW_DIR)/final.gds -rd after=$(A2_FLOW_DIR)/final.gds \
	    -rd report=$(A2_FLOW_DIR)/reports/changed_masks.tsv > $(A2_FLOW_DIR)/masks.log 2>&1 \
	    || { tail -20 $(A2_FLOW_DIR)/masks.log; exit 1; }
	@grep 'layers differ' $(A2_FLOW_DIR)/masks.log

.PHONY: a2-change-report a2-masks
