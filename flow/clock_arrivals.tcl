# Clock arrivals

# Return the clock pins of the rising-edge registers of a clock, without macros and clock gates
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [string match fakeregfile* $master]} continue
        lappend pins $pin
    }
    return $pins
}

# Return the rising arrival of a clock at a pin in ps, midway between early and late
proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Return the mean, least and greatest arrival over a list of pins
proc arrival_spread {pins clock corner} {
    set values [lmap pin $pins { pin_arrival $pin $clock $corner }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
