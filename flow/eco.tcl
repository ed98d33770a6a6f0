# Hold repair on the routed design

source flow/load.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# Time with extracted wires, then the constraints, because the port budgets take their reference
# pins from the arrivals that the wires give
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]
puts [format "eco: routed design, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

# Keep the routed cells where they are
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] 1
}

# Repair hold on the extracted wires
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit

# Place only the new cells
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $routed_cells [$inst getName]]} {
        lappend new_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_cells $inst
    }
}
detailed_placement
foreach inst $locked_cells {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $new_cells] cells added"

# Take the wires off every net that a new cell touches, so that the router joins them afresh
set changed_nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

puts "eco: [dict size $changed_nets] nets to route again"
global_route -end_incremental

# Route the changed nets in detail, then fill and connect
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# Time the repaired design on fresh wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts [format "eco: repaired design, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $flow_dir/reports/eco_hold.rpt

# Save the stage
write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
write_verilog $flow_dir/eco.v
