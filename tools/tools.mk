# Tool commands

# Synthesis
SYNTH_TOOL := gatesyn
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_SCRIPTS := tools/synth.tcl

# Layout
LAYOUT_TOOL := laypnr
LAYOUT = $(LAYOUT_TOOL) -threads $(THREADS) -exit -no_splash
export TRUNK_LAYER_HOOK := tools/trunk_layers.tcl

# Constraint faults in the logs
CHECK_LOG := tools/check_log.sh

# Equivalence of a layout netlist with the RTL. eqcheck refuses paths through a link and inputs in its
# working folder, so the job runs in the real build folder with its inputs one folder below. The scan
# outputs are taken off both sides, and scan_en is held at 0.
EQUIV_TOOL := eqcheck
EQUIV_BUDGET_S ?= 1200
EQUIV_DIR = $(realpath build)/flow$(GRADE_SUFFIX)/eqcheck
SLOW_LIBS = $(shell echo 'source flow/settings/platform.tcl; puts [concat [cell_libs SS] $$macro_libs]' | tclsh)

define equiv_run
	$(if $(realpath build),,$(error the build folder is missing))
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	tools/strip_ports.py $(1) $(EQUIV_DIR)/in/net.v scan_out
	$(SYNTH_TOOL) ref --top mammoth_dfe $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    $(if $(FB_LANES),-G FB_LANES=$(FB_LANES)) \
	    --threads $(THREADS) --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	    > $(FLOW_DIR)/eqcheck_ref.log 2>&1
	tclsh tools/eqcheck_job.tcl $(EQUIV_DIR)/job.yaml $(EQUIV_BUDGET_S) $(THREADS)
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict' run.log; exit $$status
endef

# Four-state simulation
BENCH_FOUR_STATE := tools/bench_poppy.sh
FOUR_STATE_SIM := tools/four_state_sim.sh

# Versions for the run records
tool-versions:
	@$(SYNTH_TOOL) --version | head -1
	@$(LAYOUT_TOOL) -version
	@$(EQUIV_TOOL) --version
	@poppy --version 2>&1 | head -1

.PHONY: tool-versions

# Patch logic of stepping A1 onto the spare cell types
A1_PATCH_SYNTH = $(SYNTH_TOOL) tools/a1_patch_synth.tcl
