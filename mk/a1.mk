# Stepping A1: the metal-only change of each grade's released layout

# Patched copies of the RTL, testbench, cases, unit testbenches and model. The A0 files stay as they
# are, and every A1 change is a patch in eco/a1 applied here.
A1_SRC := build/a1/src
A1_PATCHES := eco/a1/rtl.patch $(filter-out eco/a1/rtl.patch,$(sort $(wildcard eco/a1/*.patch)))
A1_COPIED := rtl tb model tests/cases tests/unit

$(A1_SRC)/.stamp: FORCE
	@scripts/stamp.py $@ mk/a1.mk $(A1_PATCHES) $(shell find $(A1_COPIED) -type f -not -name '*.pyc' | sort)

$(A1_SRC)/rtl/files.f: $(A1_SRC)/.stamp
	@echo "a1-sources: patching copies in $(A1_SRC)"
	@rm -rf $(A1_SRC).new && mkdir -p $(A1_SRC).new/tests
	@cp -r rtl tb model $(A1_SRC).new/
	@cp -r tests/cases tests/unit $(A1_SRC).new/tests/
	@find $(A1_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@for patch_file in $(A1_PATCHES); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(A1_SRC).new < $$patch_file \
	        || { echo "a1-sources: $$patch_file does not apply"; exit 1; }; \
	done
	@sed -i -E 's#^(rtl/)#$(A1_SRC)/\1#' $(A1_SRC).new/rtl/files.f
	@mv $(A1_SRC)/.stamp $(A1_SRC).new/.stamp && rm -rf $(A1_SRC) && mv $(A1_SRC).new $(A1_SRC)
	@touch $@

a1-sources: $(A1_SRC)/rtl/files.f

.PHONY: a1-sources

# Design descriptions of A1, from each grade's A0 description
steppings:
	python3 scripts/stepping.py design.json design_a1.json
	python3 scripts/stepping.py design_1250.json design_1250_a1.json

steppings-check:
	python3 scripts/stepping.py design.json design_a1.json --check
	python3 scripts/stepping.py design_1250.json design_1250_a1.json --check

.PHONY: steppings steppings-check

# Synthesis of the A1 RTL, the netlist that the A1 layout is proved equal to
A1_FLOW_DIR := build/flow$(GRADE_SUFFIX)_a1
A1_DESIGN := design$(GRADE_SUFFIX)_a1.json
A1_CONFIG := signoff/mammoth_dfe$(GRADE_SUFFIX)_a1.toml

a1-synth: a1-sources
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(A1_FLOW_DIR) RTL_LIST=$(A1_SRC)/rtl/files.f DESIGN_DESCRIPTION=$(A1_DESIGN)

.PHONY: a1-synth
