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

# Size the macro branch's group buffers again on the extracted wires. The tree sizes them on estimated
# wires, and routing moved single groups by -1 to +7 ps against the registers, which is more than the
# margin inside the window allows for.
source flow/clock_arrivals.tcl
source constraints/skew_schedule.tcl
set written [dict get $skew_schedule macro_clocks offset_ps]
set register_pins [register_clock_pins core_clk]
set register_means [lmap corner $corners { lindex [arrival_spread $register_pins core_clk $corner] 0 }]

proc macro_pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match fakeregfile* [[$inst getMaster] getName]]} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pins {*}[macro_pins_below [$output getNet]]
            }
        }
    }
    return $pins
}

proc window_inside {pins} {
    global corners register_means written macro_offset_window
    set inside $macro_offset_window
    foreach corner $corners mean $register_means {
        foreach pin $pins {
            set offset [expr {[pin_arrival $pin core_clk $corner] - $mean}]
            set inside [expr {min($inside, $macro_offset_window - abs($offset - $written))}]
        }
    }
    return $inside
}

set db [ord::get_db]
set resized [dict create]
set group_buffers [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^macro_clock_group\d+$}]
for {set round 0} {$round < 2} {incr round} {
    foreach name $group_buffers {
        set inst [$block findInst $name]
        set pins [macro_pins_below [[$inst findITerm Y] getNet]]
        $inst setDoNotTouch 0
        set first [[$inst getMaster] getName]
        set first_inside [window_inside $pins]
        set best $first
        set best_inside $first_inside
        foreach size $macro_group_sizes {
            if {$size eq $first} continue
            $inst swapMaster [$db findMaster $size]
            set inside [window_inside $pins]
            if {$inside > $best_inside + 0.5} {
                set best $size
                set best_inside $inside
            }
        }
        $inst swapMaster [$db findMaster $best]
        $inst setDoNotTouch 1
        if {$best ne $first} {
            dict set resized $name 1
            puts [format "eco: round %d, %s sized %s for %s, %.1f ps inside the window for %.1f" $round $name $best $first \
                $best_inside $first_inside]
        }
    }
}
puts [format "eco: %d macro group buffers sized again, least distance inside the window %.1f ps" [dict size $resized] \
    [window_inside [concat {*}[lmap name $group_buffers { macro_pins_below [[[$block findInst $name] findITerm Y] getNet] }]]]]

# Keep the routed cells where they are, but for the group buffers sized again
set routed_cells [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $resized [$inst getName]]} {
        dict set routed_cells [$inst getName] 1
    }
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
source flow/checks.tcl
check_spares $flow_dir/reports/spare_cells.tsv

# Time the repaired design on fresh wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts [format "eco: repaired design, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set register_means [lmap corner $corners { lindex [arrival_spread $register_pins core_clk $corner] 0 }]
puts [format "eco: repaired design, macro clock pins at least %.1f ps inside the window" \
    [window_inside [concat {*}[lmap name $group_buffers { macro_pins_below [[[$block findInst $name] findITerm Y] getNet] }]]]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $flow_dir/reports/eco_hold.rpt

# Save the stage
write_db $flow_dir/eco.odb
write_def $flow_dir/eco.def
write_verilog $flow_dir/eco.v
