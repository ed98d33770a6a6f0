# Routing of mammoth_dfe

source flow/load.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# Time with the built trees, port budgets following them
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Route globally and read the congestion
global_route -congestion_report_file $flow_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold on the global routes
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Report the global routes and save them for the pictures
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $flow_dir/reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $flow_dir/reports/groute_hold.rpt
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "route: global routes, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $setup_wns [sta::total_negative_slack -max] $hold_wns]
source flow/group_slack.tcl
report_group_slack $flow_dir/reports groute
write_db $flow_dir/groute.odb
write_def $flow_dir/groute.def

# Start detailed routing only from a global route without overflow and with setup nearly met. The
# congestion report counts against the adjusted capacity, so an edge overflows only where its usage
# passes the full track count.
set markers 0
set overflow 0
set congestion [open $flow_dir/reports/congestion.rpt]
foreach line [split [read $congestion] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr markers
        if {$usage > $capacity / (1.0 - $route_adjustment)} {
            incr overflow
        }
    }
}
close $congestion
puts "route: $markers gcell edges over the adjusted capacity, $overflow over the full track count"
if {$overflow > 0 || $setup_wns < $route_setup_floor} {
    error "route: detailed routing not started, $overflow edges overflow and setup WNS [format %.1f $setup_wns] ps"
}

# Route in detail
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -verbose 1

# Fill the rows and connect the fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report the routed design
source flow/checks.tcl
source flow/settings/floorplan.tcl
check_macros $macro_orientations
check_supplies 0
check_spares $flow_dir/reports/spare_cells.tsv
estimate_parasitics -global_routing
source flow/summary.tcl
write_summary $flow_dir/reports/route_summary.txt

# Save the stage
write_db $flow_dir/route.odb
write_def $flow_dir/route.def
write_verilog $flow_dir/route.v
