# Asynchronous resets

source constraints/grade_period.tcl

set reset_inputs [get_ports {core_rst_n fe_rst_n cfg_rst_n}]

# Each reset pin is asynchronous to every clock and enters its domain through a two-flop synchronizer,
# so it has no clock. Bound its wire and buffer delay to one core_clk period instead, and check no hold
# against an unrelated clock.
set_max_delay $core_func_period -ignore_clock_latency -from $reset_inputs
# The reset pins have no clock to hold against (see above).
set_false_path -hold -from $reset_inputs
