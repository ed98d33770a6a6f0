# Slack of the scheduled loops

source flow/load.tcl
source constraints/skew_schedule.tcl

set corner [lindex $corners 0]
set tag [dict get $corner_tags $corner]
set block [ord::get_db_block]
puts "skew loops: [file tail $::env(START_DB)] at $tag"

# Time a routed design as sign-off's func mode does: extracted wires first, then the constraints with the
# trees propagated and scan_en held at 0. A design without a tree is timed as placement times it, on
# placement estimates with ideal clocks.
set built [expr {[$block findInst core_clk_tap] ne "NULL"}]
if {$built} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    set ::clock_tree_built 1
    foreach sdc [concat $sdc_files constraints/scan_hold.sdc] {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    puts "skew loops: extracted wires, propagated clocks"
} else {
    estimate_parasitics -placement
    puts "skew loops: placement estimates, ideal clocks"
}

# Collect the instances of each end
proc cells_named {pattern} {
    set found {}
    foreach cell [get_cells *] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}
proc lane_registers {name} {
    cells_named [string cat {^u_equalizer\.g_(ff|fb)_lane\\?\[[0-9]+\\?\]\.u_(ff|fb)_lane\.} $name {(\\?\[|\$)}]
}
set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
set coefficient_macros [cells_named {^u_(ff|fb)_coef[0-9]*\.u_macro$}]
set coefficient_reads [lane_registers coef_q]
set coefficient_delays [lane_registers {coef_delay_[a-z]+}]
set coefficient_writes [lane_registers coef_write_q]
set accumulators [lane_registers sum_q]

# Return the D pins of registers. The scan chains also link loop registers through SI, and those paths
# belong to the chain, not to the loop.
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}
puts [format "skew loops: %d macros, %d coefficient macros, %d read, %d delay, %d write and %d accumulator registers" \
    [llength $macros] [llength $coefficient_macros] [llength $coefficient_reads] [llength $coefficient_delays] \
    [llength $coefficient_writes] [llength $accumulators]]

# Return the worst slack of the paths between two sets, and its endpoint
proc worst {side from to} {
    set options [list -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $from]} {
        lappend options -from $from
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    set least ""
    set end ""
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$least eq "" || $slack < $least} {
            set least $slack
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    if {$least eq ""} {
        error "skew loops: no $side path from [llength $from] to [llength $to] objects"
    }
    list $least $end
}

# Worst setup and hold of each group, with the scheduled offsets of its launching and capturing ends
set macro_offset [dict get $skew_schedule macro_clocks offset_ps]
set groups [list \
    [list "coefficient loop" "macro read to lane" $macro_offset 0 $coefficient_macros [data_pins $coefficient_reads]] \
    [list "coefficient loop" "coefficient delay" 0 0 [concat $coefficient_reads $coefficient_delays] \
        [data_pins $coefficient_delays]] \
    [list "coefficient loop" "update adder" 0 0 {} [data_pins $coefficient_writes]] \
    [list "coefficient loop" "write back to macro" 0 $macro_offset $coefficient_writes $coefficient_macros] \
    [list "accumulator loop" "lane sum to itself" 0 0 $accumulators [data_pins $accumulators]] \
    [list "SRAM clock pins" "out of the macros" $macro_offset 0 $macros {}] \
    [list "SRAM clock pins" "into the macros" 0 $macro_offset {} $macros] \
]
set report [file join $flow_dir reports skew_loops_$corner.tsv]
set out [open $report w]
puts $out [join {group paths launch_ps capture_ps setup_ps setup_end hold_ps hold_end} \t]
foreach group $groups {
    lassign $group name paths launch capture from to
    lassign [worst max $from $to] setup setup_end
    lassign [worst min $from $to] hold hold_end
    puts $out [join [list $name $paths $launch $capture [format %.1f $setup] $setup_end [format %.1f $hold] $hold_end] \t]
    puts [format "skew loops: %-16s %-20s setup %7.1f ps at %s" $name $paths $setup $setup_end]
    puts [format "skew loops: %-16s %-20s hold  %7.1f ps at %s" $name $paths $hold $hold_end]
}
close $out
puts "skew loops: $report written"
