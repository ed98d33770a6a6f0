# Verification targets

VERIFY_DIR := build/verify
FOUR_STATE_FILES ?=

# Reference model
model-tests:
	@echo "model-tests: unit tests of the reference model in tests/model"
	@mkdir -p $(VERIFY_DIR)
	@python3 -m unittest discover -s tests/model -v > $(VERIFY_DIR)/model_tests.log 2>&1 \
	    || { tail -n 30 $(VERIFY_DIR)/model_tests.log; echo "model-tests: failed"; exit 1; }
	@grep -E '^Ran [1-9][0-9]* tests? ' $(VERIFY_DIR)/model_tests.log \
	    || { echo "model-tests: no test ran"; exit 1; }
	@echo "model-tests: passed"

# Unit testbenches
unit-tests:
	@echo "unit-tests: equalizer core"
	@tests/unit/run_equalizer.sh
	@echo "unit-tests: trellis decoder"
	@tests/unit/run_trellis_decoder.sh
	@echo "unit-tests: input stage and register port"
	@tests/unit/run_ports.sh
	@echo "unit-tests: passed"

# Top-level testbench, every run
bench:
	@tests/bench/run_verilator.sh

bench-four-state:
	$(if $(BENCH_FOUR_STATE),,$(error BENCH_FOUR_STATE is not set, include tools/tools.mk))
	@echo "bench-four-state: every run of the testbench in four states"
	@$(BENCH_FOUR_STATE)

# Four-state reset check on the RTL, or on the files that FOUR_STATE_FILES lists
four-state:
	$(if $(FOUR_STATE_SIM),,$(error FOUR_STATE_SIM is not set, include tools/tools.mk))
	@echo "four-state: outputs after reset from unknown state$(if $(FOUR_STATE_FILES), on $(FOUR_STATE_FILES))"
	@FOUR_STATE_FILES="$(FOUR_STATE_FILES)" FOUR_STATE_ARGS="$(FOUR_STATE_ARGS)" FOUR_STATE_BUILD="$(or $(FOUR_STATE_BUILD),build/four_state)" $(FOUR_STATE_SIM)

# Four-state reset check on the final netlist, with the cell models that the scan shift run writes
four-state-netlist: scan-shift
	@mkdir -p build/four_state_netlist$(GRADE_SUFFIX)
	@{ echo $(SCAN_DIR)/run/cells.v; ls rtl/models/*.sv; echo $(FLOW_DIR)/final.v; } > build/four_state_netlist$(GRADE_SUFFIX)/files.f
	@$(MAKE) --no-print-directory four-state FOUR_STATE_FILES=build/four_state_netlist$(GRADE_SUFFIX)/files.f \
	    FOUR_STATE_ARGS=-nospecify FOUR_STATE_BUILD=build/four_state_netlist$(GRADE_SUFFIX)

# Test cases from the reference model
cases:
	@echo "cases: regenerating tests/cases"
	@python3 -m model.generate --out tests/cases
	@echo "cases: done, $$(git status --short tests/cases | wc -l) files differ from the last commit"

# The checks that CI runs on every landing
ci-verify: model-tests unit-tests bench-four-state four-state
	@echo "ci-verify: passed"

.PHONY: model-tests unit-tests bench bench-four-state four-state four-state-netlist cases ci-verify
