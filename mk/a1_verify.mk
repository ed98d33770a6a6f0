# Verification of stepping A1 on the patched copies

A1_VERIFY_DIR := build/a1/verify
A1_CONFIGS := signoff/mammoth_dfe_a1.toml signoff/mammoth_dfe_1250_a1.toml

# Unit testbenches of the input stage and the register port on the A1 copies, then the register port
# bench on the A0 RTL and on faulty A1 copies, each of which must fail it
a1-unit-tests: a1-sources
	@echo "a1-unit-tests: input stage and register port at A1"
	@$(A1_SRC)/tests/unit/run_ports.sh
	@echo "a1-unit-tests: register port bench on the A0 RTL and faulty copies"
	@A0_RTL=$(CURDIR)/rtl sh $(A1_SRC)/tests/unit/run_port_faults.sh
	@echo "a1-unit-tests: passed"

# Sign-off function checks of both A1 configurations, each run in its own folder
a1-signoff-function: a1-sources
	@status=0; \
	for config in $(A1_CONFIGS); do \
	    out=build/so_$$(basename $$config .toml)_func; \
	    echo "a1-signoff-function: $$config in $$out"; \
	    signoff run $$config --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $$out || status=1; \
	done; \
	exit $$status

# The A1 checks that CI runs: the design and bench of both grades. The A1 patches are locked, so their
# coverage and mutants run in the A1 sign-off alone.
ci-a1-verify: a1-unit-tests
	@start=$$(date +%s); \
	signoff run signoff/mammoth_dfe_a1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(A1_VERIFY_DIR)/ci_1125 || exit 1; \
	signoff run signoff/mammoth_dfe_1250_a1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(A1_VERIFY_DIR)/ci_1250 || exit 1; \
	echo "ci-a1-verify: passed, sign-off in $$(( $$(date +%s) - start )) s"

.PHONY: a1-unit-tests a1-signoff-function ci-a1-verify
