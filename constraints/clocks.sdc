# Clocks and test modes

source constraints/grade_period.tcl

# Set the clocks of the mode
if {$sdc_mode eq "shift"} {
    set core_period 10000.0
    set fe_period 10000.0
    set cfg_period 10000.0
} else {
    set core_period $core_func_period
    set fe_period 5807.0
    set cfg_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fe_clk -period $fe_period [get_ports fe_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# Add uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls
if {$sdc_mode eq "shift"} {
    # Scan shift: every scan flop takes its SI pin.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: clock gates are held open through their test enable.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode: clock gates follow their enables. scan_en stays free in the layout flow so that
    # the shift paths are timed and hold-repaired, and the sign-off func mode holds it at 0.
    set_case_analysis 0 [get_ports test_mode]
}
