# Clocks and test modes

source constraints/grade_period.tcl

# Set the clocks of the mode
if {$sdc_mode in {shift capture}} {
    set core_period 10000.0
    set fe_period 10000.0
    set cfg_period 10000.0
} elseif {$sdc_mode eq "atspeed"} {
    # At-speed capture: core_clk pulses at the grade's period from the chip's clock controller. fe_clk and
    # cfg_clk have no at-speed source, so the tester pulses them at 10 ns.
    set core_period $core_func_period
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
if {$sdc_mode eq "capture"} {
    # Capture: the tester's cycle, on which scan_en switches. It is a virtual clock timed with all three
    # domains, so that scan_en reaches each of them as a synchronous input and never as a crossing.
    create_clock -name tester_clk -period 10000.0
}

# Add uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls
if {$sdc_mode eq "shift"} {
    # Scan shift: every scan flop takes its SI pin.
    set_case_analysis 1 [get_ports scan_en]
    # Scan shift: clock gates are held open through their test enable.
    set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode in {capture atspeed}} {
    # Capture: the macro clock gates stay open as in shift. The inferred gates follow their enables, and
    # scan_en is free in capture and held at 0 by scan_hold.sdc in atspeed.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode: clock gates follow their enables. scan_en stays free in the layout flow so that
    # the shift paths are timed and hold-repaired, and the sign-off func mode holds it at 0.
    set_case_analysis 0 [get_ports test_mode]
}
