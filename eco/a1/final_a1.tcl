# Final views of stepping A1

source flow/load.tcl
source flow/settings/route.tcl
set block [ord::get_db_block]

# Mark again what the A0 layout held do-not-touch, less the rewired spares and tie nets
set marked 0
set marks [open $flow_dir/patch/dont_touch.tsv]
while {[gets $marks line] >= 0} {
    lassign [split $line \t] kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "final_a1: $kind $name is missing"
    }
    $object setDoNotTouch 1
    incr marked
}
close $marks
puts "final_a1: $marked do-not-touch marks set again"

# Time on extracted wires, with the constraints read once the tree stands
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach corner $corners {
    puts [format "final_a1: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -corner [sta::find_corner $corner]] [sta::worst_slack -min -corner [sta::find_corner $corner]]]
}

# New and changed paths: the used spare flops and the changed read data bits
set used [open $::env(USED_SPARES)]
gets $used
gets $used
set endpoints {}
while {[gets $used line] >= 0} {
    lassign [split $line \t] cell master
    if {[string match SDFH* $master]} {
        lappend endpoints $cell/D
    }
}
close $used
lappend endpoints {u_register_port.read_hold[6]$_DFFE_PP_/D} {u_register_port.read_hold[8]$_DFFE_PP_/D}
foreach corner $corners {
    foreach pin $endpoints {
        set setup [find_timing_paths -to [get_pins $pin] -corner [sta::find_corner $corner] -path_delay max]
        set hold [find_timing_paths -to [get_pins $pin] -corner [sta::find_corner $corner] -path_delay min]
        puts [format "final_a1: %s %s setup %.1f ps hold %.1f ps" $corner $pin [get_property $setup slack] [get_property $hold slack]]
    }
}

# Clock arrival of each new flop against the mean of the core_clk registers
source flow/clock_arrivals.tcl
set register_pins [register_clock_pins core_clk]
foreach corner $corners {
    lassign [arrival_spread $register_pins core_clk $corner] mean low high
    puts [format "final_a1: %s core_clk registers arrive at %.1f ps on average, %.1f to %.1f ps" $corner $mean $low $high]
    foreach pin $endpoints {
        if {![string match spare_* $pin]} continue
        set clock_pin [get_pins [string map {/D /CLK} $pin]]
        set arrival [pin_arrival $clock_pin core_clk $corner]
        puts [format "final_a1: %s %s clock arrives at %.1f ps, %+.1f ps from the mean" $corner [get_full_name $clock_pin] $arrival [expr {$arrival - $mean}]]
    }
}

# Pins of the patch that miss hold at FF, for the next pass to delay with spare buffers
set patch_pins {}
set edit_file [open $::env(PATCH_EDITS)]
while {[gets $edit_file line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] action inst pin
    dict set patch_pins $inst/$pin 1
}
close $edit_file
set hold_file [open $flow_dir/patch/hold_pins.tsv w]
set others 0
foreach path [find_timing_paths -path_delay min -corner [sta::find_corner fast] -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [expr {[get_property $path slack]}]
    if {[dict exists $patch_pins $pin]} {
        set slash [string last / $pin]
        puts $hold_file [format "%s\t%s\t%.1f" [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end] $slack]
    } else {
        incr others
    }
    puts [format "final_a1: hold at FF missed by %.1f ps at %s" [expr {-$slack}] $pin]
}
close $hold_file
if {$others} {
    error "final_a1: $others pins outside the patch miss hold at FF"
}

# Hold the spares to the floorplan's table and the used ones to the patch
source flow/a1_checks.tcl
check_spares_a1 $::env(SPARE_TABLE) $::env(USED_SPARES)

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
puts "final_a1: $flow_dir/final.def and final.v written"
