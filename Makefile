# Mammoth-DFE build

THREADS ?= 8
FLOW_DIR := build/flow
STAMPS := $(FLOW_DIR)/stamps
RTL_LIST ?= rtl/files.f
RTL_PATHS = $(shell grep -v -E '^\s*(#|//|$$)' $(RTL_LIST) 2>/dev/null)
RTL_FILES = $(filter-out rtl/models/%,$(foreach file,$(RTL_PATHS),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file))))
FB_LANES ?=

# Functional constraints as the layout flow reads them
FLOW_SDC := constraints/clocks.sdc constraints/environment.sdc constraints/rx_bus.sdc \
    constraints/dec_bus.sdc constraints/reg_port.sdc constraints/scan_ports.sdc \
    constraints/resets.sdc constraints/crossings.sdc

SETTINGS := $(wildcard flow/settings/*.tcl)
LAYOUT_COMMON := flow/load.tcl flow/checks.tcl flow/summary.tcl $(SETTINGS) $(FLOW_SDC)

NETLIST := $(FLOW_DIR)/synth/mammoth_dfe.v
FLOORPLAN := $(FLOW_DIR)/floorplan.def
PLACED := $(FLOW_DIR)/place.def
CLOCKED := $(FLOW_DIR)/cts.def

include tools/tools.mk

export FLOW_DIR THREADS
export SDC_FILES := $(FLOW_SDC)

.DELETE_ON_ERROR:

all: place

# Synthesis
synth: $(NETLIST)

$(STAMPS)/synth: FORCE
	@scripts/stamp.py $@ --text "FB_LANES=$(FB_LANES)" $(RTL_LIST) $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPTS) \
	    flow/settings/platform.tcl flow/settings/synth.tcl

$(NETLIST): $(STAMPS)/synth
	@echo "synth: $(words $(RTL_FILES)) files from $(RTL_LIST), log in $(FLOW_DIR)/synth.log"
	@mkdir -p $(FLOW_DIR)/synth
	@SYNTH_DIR=$(FLOW_DIR)/synth RTL_FILES="$(RTL_FILES)" FB_LANES="$(FB_LANES)" \
	    $(SYNTHESIZE) > $(FLOW_DIR)/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	@$(CHECK_LOG) $(FLOW_DIR)/synth.log
	@grep -E '^(cells|registers|area|worst slack|synthesis:) ' $(FLOW_DIR)/synth.log

# Floorplan, scan flops, power grid and taps
floorplan: $(FLOORPLAN)

$(STAMPS)/floorplan: $(NETLIST) FORCE
	@scripts/stamp.py $@ $(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(LAYOUT_COMMON)

$(FLOORPLAN): $(STAMPS)/floorplan
	@echo "floorplan: log in $(FLOW_DIR)/floorplan.log"
	@mkdir -p $(FLOW_DIR)/reports
	@NETLIST=$(NETLIST) $(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	@$(CHECK_LOG) $(FLOW_DIR)/floorplan.log
	@grep -E '^(floorplan|check|scan):' $(FLOW_DIR)/floorplan.log

# Placement and timing repair
place: $(PLACED)

$(STAMPS)/place: $(FLOORPLAN) FORCE
	@scripts/stamp.py $@ $(FLOORPLAN) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON)

$(PLACED): $(STAMPS)/place
	@echo "place: log in $(FLOW_DIR)/place.log"
	@START_DB=$(FLOW_DIR)/floorplan.odb $(LAYOUT) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@$(CHECK_LOG) $(FLOW_DIR)/place.log
	@grep -E '^(check|summary):' $(FLOW_DIR)/place.log

# Clock trees, macro branch and repair at SS and FF
cts: $(CLOCKED)

$(STAMPS)/cts: $(PLACED) FORCE
	@scripts/stamp.py $@ $(PLACED) flow/cts.tcl flow/clock_arrivals.tcl flow/settings/cts.tcl \
	    constraints/skew_schedule.tcl $(TRUNK_LAYER_HOOK) $(LAYOUT_COMMON)

$(CLOCKED): $(STAMPS)/cts
	@echo "cts: log in $(FLOW_DIR)/cts.log"
	@START_DB=$(FLOW_DIR)/place.odb CORNERS="slow fast" $(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	@$(CHECK_LOG) $(FLOW_DIR)/cts.log
	@grep -E '^(check|summary|cts):' $(FLOW_DIR)/cts.log | grep -v ' round '

# The flow that CI runs on every landing
ci-flow: place
	@echo "ci-flow: passed, setup at SS in $(FLOW_DIR)/reports/place_setup.rpt"

ci-signoff:
	signoff run signoff/mammoth_dfe.toml --only lock,design,bench

ci: ci-signoff ci-flow equivalence early check-floorplan

# Equivalence of the placed netlist with the RTL
equivalence: $(PLACED)
	@echo "equivalence: $(FLOW_DIR)/place.v against $(RTL_LIST), log in $(EQUIV_DIR)/run.log"
	@$(call equiv_run,$(FLOW_DIR)/place.v)

# Sign-off's early checks on the placed design
early: $(PLACED)
	signoff run signoff/mammoth_dfe.toml --early $(PLACED)

# Floorplan and scan targets on the placed design, and the checker on a faulty copy
check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py $(PLACED)
	python3 scripts/faulty_def.py $(PLACED) tests/cases/floorplan_faults.txt $(FLOW_DIR)/faulty.def
	@if python3 scripts/check_floorplan.py $(FLOW_DIR)/faulty.def; then \
	    echo "check-floorplan: the faulty copy passed"; exit 1; \
	else \
	    echo "check-floorplan: the faulty copy failed as it must"; \
	fi

# Picture of the placed design
picture: $(PLACED)
	PICTURE_DEF=$(PLACED) PICTURE_PNG=$(FLOW_DIR)/place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@echo "picture: $(FLOW_DIR)/place.png"

FORCE:

.PHONY: all synth floorplan place cts ci-flow ci-signoff ci equivalence early check-floorplan picture FORCE
