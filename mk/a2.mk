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
