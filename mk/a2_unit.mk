# Unit testbenches of stepping A2 on the patched copies

A2_UNIT_DIR := build/a2/unit
A2_UNIT_PERIODS = $$(python3 scripts/grade.py period design_a2.json) $$(python3 scripts/grade.py period design_1250_a2.json)

# The flush race bench at A2 at each grade's core_clk period, then on the A1 scheduler and with trials
# left out, each of which must fail it
a2-flush-race: a1-sources a2-sources
	@echo "a2-flush-race: input stage and scheduler at A2"
	@UNIT_BUILD=$(CURDIR)/$(A2_UNIT_DIR) PERIOD_NS="$(A2_UNIT_PERIODS)" sh $(A2_SRC)/tests/unit/run_flush_race.sh
	@echo "a2-flush-race: the bench on the A1 scheduler and with trials left out"
	@UNIT_BUILD=$(CURDIR)/$(A2_UNIT_DIR) PERIOD_NS="$(A2_UNIT_PERIODS)" A1_RTL=$(CURDIR)/$(A1_SRC)/rtl \
	    sh $(A2_SRC)/tests/unit/run_flush_race_faults.sh

# The flush race checks, the input stage and register port benches at A2, and the register port bench
# on the A0 and A1 RTL and on faulty copies, each of which must fail it
a2-unit-tests: a2-flush-race
	@echo "a2-unit-tests: input stage and register port at A2"
	@UNIT_BUILD=$(CURDIR)/$(A2_UNIT_DIR) $(A2_SRC)/tests/unit/run_ports.sh
	@echo "a2-unit-tests: register port bench on the A0 and A1 RTL and faulty copies"
	@UNIT_BUILD=$(CURDIR)/$(A2_UNIT_DIR) A0_RTL=$(CURDIR)/rtl A1_RTL=$(CURDIR)/$(A1_SRC)/rtl \
	    sh $(A2_SRC)/tests/unit/run_port_faults.sh
	@echo "a2-unit-tests: passed"

.PHONY: a2-flush-race a2-unit-tests
