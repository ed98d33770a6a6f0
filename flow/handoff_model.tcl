# Timing model of one corner

source flow/load.tcl

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set corner_tag [dict get $corner_tags $corners]
set model_name ${top}_$corner_tag

# Read the corner's parasitics
read_spef $handoff_dir/$model_name.spef

# Read the functional constraints without the input drivers. write_timing_model counts a port's driver
# into every arc from it, so the top would pay for the drive twice.
set sdc_file [open $handoff_dir/${top}_func.sdc]
set lines [split [read $sdc_file] "\n"]
close $sdc_file
set sdc_file [open $work_dir/${model_name}_undriven.sdc w]
puts $sdc_file [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] "\n"]
close $sdc_file
read_sdc $work_dir/${model_name}_undriven.sdc

# Find the ports whose arcs pass through a register-file macro, port by port only where any does
proc has_paths {args} {
    with_output_to_variable paths { report_checks {*}$args -unconstrained -format end }
    expr {![string match "*No paths found*" $paths]}
}
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
set macro_pins [get_pins -of_objects $macros]
set through_macros {}
if {[has_paths -from [all_inputs -no_clocks] -to $macro_pins]} {
    foreach port [all_inputs -no_clocks] {
        if {[has_paths -from $port -to $macro_pins]} {
            lappend through_macros [get_full_name $port]
        }
    }
}
if {[has_paths -from $macro_pins -to [all_outputs]]} {
    foreach port [all_outputs] {
        if {[has_paths -from $macro_pins -to $port]} {
            lappend through_macros [get_full_name $port]
        }
    }
}

# Write the model
write_timing_model -library_name $model_name -cell_name $top $work_dir/$model_name.lib

# Mark the macro paths as estimates in the header
if {[llength $through_macros]} {
    set note "The arcs of these pins pass through a register-file macro and are estimates: [join $through_macros {, }]."
} else {
    set note "No arc of this model passes through one."
}
set header [list \
    "/* $model_name: timing model of $top at $corner_tag, from the routed layout, its extracted" \
    "   parasitics and the func constraints without input drivers." \
    "   The register-file macros (fakeregfile_128x64, fakeregfile_64x64) have a typical-only view," \
    "   derated by 10% at every corner, so every path through them is an estimate." \
    "   $note */"]
set lib_file [open $work_dir/$model_name.lib]
set text [read $lib_file]
close $lib_file
set lib_file [open $handoff_dir/$model_name.lib w]
puts $lib_file [join $header "\n"]
puts -nonewline $lib_file $text
close $lib_file
puts "handoff: $model_name.lib, [llength $through_macros] ports with arcs through a macro"
