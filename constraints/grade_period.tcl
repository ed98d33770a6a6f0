# Grade period

# Read the functional core_clk period from the grade's design description, where each grade states it
# once. The clocks, the crossing and reset bounds, and through them the scan port budgets follow it.
set design_file [open $::env(DESIGN_DESCRIPTION)]
set design_text [read $design_file]
close $design_file
if {![regexp {"port":\s*"core_clk",\s*"period_ns":\s*([0-9.]+)} $design_text -> core_period_ns]} {
    error "grade_period.tcl: no core_clk period in $::env(DESIGN_DESCRIPTION)"
}
set core_func_period [expr {round(1.0e6 * $core_period_ns) / 1000.0}]
