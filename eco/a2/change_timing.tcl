# Timing of the nets that stepping A2 changes

# The corner option, left out in a run that reads one corner alone
proc corner_option {corner} {
    set object [sta::find_corner $corner]
    return [expr {$object eq "NULL" ? {} : [list -corner $object]}]
}

proc pin_slack {pin corner delay} {
    set path [find_timing_paths -to $pin {*}[corner_option $corner] -path_delay $delay]
    if {$path eq ""} {
        error "change_timing: no $delay path ends at [get_full_name $pin]"
    }
    return [get_property $path slack]
}

# Write every endpoint of the changed term with its setup and hold slack, then the paths into the
# term and the moved revision bits
proc report_change {corner out_path} {
    set term [get_pins -of_objects [get_nets a2_issue_flush] -filter "direction == output"]
    if {[llength $term] != 1} {
        error "change_timing: net a2_issue_flush has no single driver"
    }
    set out [open $out_path w]
    puts $out "endpoint\tkind\tsetup_ps\thold_ps"
    set counts [dict create register 0 clock_gate 0]
    set worst [dict create]
    foreach pin [get_pins [get_fanout -from $term -endpoints_only]] {
        set name [get_full_name $pin]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} {
            set kind clock_gate
        } elseif {[string match SDFH* $master] && [get_property $pin lib_pin_name] eq "D"} {
            set kind register
        } else {
            error "change_timing: $name is neither a register D pin nor a clock-gate enable"
        }
        set setup [pin_slack $pin $corner max]
        set hold [pin_slack $pin $corner min]
        puts $out [format "%s\t%s\t%.1f\t%.1f" $name $kind $setup $hold]
        dict incr counts $kind
        foreach {check slack} [list setup $setup hold $hold] {
            if {![dict exists $worst $kind,$check] || $slack < [lindex [dict get $worst $kind,$check] 0]} {
                dict set worst $kind,$check [list $slack $name]
            }
        }
    }
    close $out
    puts [format "change_timing: %s %d endpoints, %d register D pins and %d clock-gate enables" $corner \
        [expr {[dict get $counts register] + [dict get $counts clock_gate]}] [dict get $counts register] [dict get $counts clock_gate]]
    foreach kind {register clock_gate} {
        foreach check {setup hold} {
            if {[dict exists $worst $kind,$check]} {
                lassign [dict get $worst $kind,$check] slack name
                puts [format "change_timing: %s %s %s worst %.1f ps at %s" $corner $kind $check $slack $name]
            }
        }
    }

    # Paths into the term from each register behind it
    set cell [get_cells -of_objects $term]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        foreach start [get_pins [get_fanin -to $input -startpoints_only]] {
            set path [find_timing_paths -from $start -through $input {*}[corner_option $corner] -path_delay max]
            if {$path eq ""} continue
            puts [format "change_timing: %s through %s from %s setup %.1f ps" $corner [get_full_name $input] \
                [get_full_name $start] [get_property $path slack]]
        }
    }

    # The revision bits
    foreach bit {8 9} {
        set pin [get_pins "u_register_port.read_hold\[$bit\]*/D"]
        puts [format "change_timing: %s %s setup %.1f ps hold %.1f ps" $corner [get_full_name $pin] \
            [pin_slack $pin $corner max] [pin_slack $pin $corner min]]
    }
}
