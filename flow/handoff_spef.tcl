# Hand-off parasitics

source flow/settings/platform.tcl
source flow/settings/synth.tcl

set handoff_dir $::env(HANDOFF_DIR)

# Read the routed layout, and one Liberty file for the units of the wire values
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_liberty [lindex [cell_libs SS] 0]
read_def $::env(FINAL_DEF)
source $rc_script

# Extract the routed wires as sign-off does. ASAP7 has one set of extraction rules, so every corner's file
# holds the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/${top}_SS.spef
foreach corner {TT FF} {
    file copy -force $handoff_dir/${top}_SS.spef $handoff_dir/${top}_$corner.spef
}
puts "handoff: ${top}_SS.spef, _TT.spef and _FF.spef from one extraction of [llength [[ord::get_db_block] getNets]] nets"
