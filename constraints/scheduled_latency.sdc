# Skew schedule before the clock tree

source constraints/skew_schedule.tcl

# Give each scheduled clock pin its written offset as ideal latency, so that placement and its repair
# time the macro paths against the arrivals that the tree will build. The registers stay at 0, which
# is their mean arrival while the clocks are ideal.
#
# Drop the latency again once the tree is built. A latency on a pin makes the clock ideal from that pin
# on, which would hide the realized offset. Sign-off does not read this file.
set scheduled_latency [expr {![info exists ::clock_tree_built] || !$::clock_tree_built}]
dict for {group entry} $skew_schedule {
    set pins [get_pins [dict get $entry pins]]
    if {$scheduled_latency} {
        set_clock_latency [dict get $entry offset_ps] $pins
    } else {
        unset_clock_latency $pins
    }
}
