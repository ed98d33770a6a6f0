# Scan ports

source /opt/signoff/sdc.tcl

# Chains 0 to 5 are clocked by core_clk, chain 6 by fe_clk and chain 7 by cfg_clk. In scan shift each
# chain end has the 4.0 ns budget. In functional mode the chains carry no data, and every scan port
# takes 40% of its own clock's period, so that the layout flow, which leaves scan_en free, times and
# hold-repairs the shift paths. Chain 6 and 7 ports stay on their own clocks in both modes, because
# their last flops would otherwise cross into core_clk at scan_out.
set scan_chains {core_clk {0 1 2 3 4 5} fe_clk {6} cfg_clk {7}}
set scan_share 0.4

foreach {clock chains} $scan_chains {
    set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
    set chain_inputs [get_ports [lmap chain $chains { string cat "scan_in\[" $chain "\]" }]]
    set chain_outputs [get_ports [lmap chain $chains { string cat "scan_out\[" $chain "\]" }]]

    # Budget the chain ends against the mean register arrival
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget $chain_inputs
    set_input_delay {*}$outside -min 0 $chain_inputs
    set_output_delay {*}$outside -max $budget $chain_outputs
    set_output_delay {*}$outside -min 0 $chain_outputs
}

if {$sdc_mode ne "capture"} {
    # Budget the scan enable on core_clk. Its paths into fe_clk and cfg_clk flops are crossings.
    set core_outside [at_mean_arrival core_clk]
    set_input_delay {*}$core_outside -max [expr {$scan_share * [get_property [get_clocks core_clk] period]}] [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
} else {
    # Budget the scan enable on the tester's cycle. The tester clock takes the mean core_clk register
    # arrival as its latency, early at the fastest corner loaded and late at the slowest, so that scan_en
    # counts from the same point as in the layout flow.
    set arrivals {}
    foreach scene [sta::scenes] {
        # Take the corner's name from the layout tool's scene object, or as given by the timer
        if {[catch {$scene name} corner]} {
            set corner $scene
        }
        lappend arrivals [mean_clock_arrival core_clk $corner]
    }
    if {[tcl::mathfunc::max {*}$arrivals] > 0} {
        set_clock_latency -source -early [tcl::mathfunc::min {*}$arrivals] [get_clocks tester_clk]
        set_clock_latency -source -late [tcl::mathfunc::max {*}$arrivals] [get_clocks tester_clk]
    }
    set budget [expr {$scan_share * [get_property [get_clocks tester_clk] period]}]
    set_input_delay -clock tester_clk -max $budget [get_ports scan_en]
    set_input_delay -clock tester_clk -min 0 [get_ports scan_en]
}
