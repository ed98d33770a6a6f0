# Placement of mammoth_dfe

source flow/load.tcl
source flow/settings/place.tcl

set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Buffer the ports. buffer_ports passes over inputs under case analysis (test_mode), so those get a
# buffer of their own.
buffer_ports -inputs -outputs
foreach port [get_ports -filter "direction == input"] {
    set name [get_name $port]
    set net [$block findNet $name]
    if {$name in {core_clk fe_clk cfg_clk} || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set base [string map {[ _ ] _} $name]
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${base}_input -net_name ${base}_buffered
}

# Place globally, timing- and routability-driven
set_placement_padding -global -left $place_padding -right $place_padding

# Drop the padding on the spare cells, which abut inside their fixed clusters
set_placement_padding -instances [get_cells spare_*] -left 0 -right 0
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Repair slew, capacitance and long wires
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Check that scan_en reaches its loads through a buffer tree
set scan_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable_loads [expr {[llength [[[$scan_buffer findITerm Y] getNet] getITerms]] - 1}]
puts "scan: the scan_en input buffer drives $scan_enable_loads pins"
if {$scan_enable_loads > 64} {
    error "scan: scan_en has no buffer tree"
}

# Legalize, then repair setup at SS
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_max_passes
detailed_placement
check_placement -verbose

# Check the stage
source flow/checks.tcl
source flow/settings/floorplan.tcl
check_constraints $flow_dir/reports/place_check_setup.rpt
check_macros $macro_orientations
check_supplies 0
check_spares $flow_dir/reports/spare_cells.tsv

# Report setup at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $flow_dir/reports/place_setup.rpt
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end -digits 1 \
    > $flow_dir/reports/place_setup_ends.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
source flow/group_slack.tcl
report_group_slack $flow_dir/reports place
source flow/summary.tcl
write_summary $flow_dir/reports/place_summary.txt
check_slvt_share $flow_dir/reports/place_summary.txt $slvt_share_limit

# Save the stage
write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
