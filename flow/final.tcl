# Final views of mammoth_dfe

source flow/load.tcl

# Check the routed database
check_placement -verbose
source flow/checks.tcl
source flow/settings/floorplan.tcl
check_macros $macro_orientations
check_supplies 0
check_spares $flow_dir/reports/spare_cells.tsv

# Write the views that sign-off and the GDS stream read
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
puts "final: $flow_dir/final.def and final.v written"
