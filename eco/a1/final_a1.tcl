# Final views of stepping A1

source flow/load.tcl
source flow/settings/route.tcl
set block [ord::get_db_block]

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

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
puts "final_a1: $flow_dir/final.def and final.v written"
