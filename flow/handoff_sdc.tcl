# Stand-alone constraints of one mode

source flow/load.tcl
source $::env(MODE_SCRIPT)

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

# Read the hand-off parasitics at every corner
foreach corner $corners {
    read_spef -corner $corner $handoff_dir/${top}_[dict get $corner_tags $corner].spef
}

# Read the mode's constraints on the built trees, so that each port budget takes the reference pin
# nearest the mean arrival at all three corners
set ::clock_tree_built 1
foreach sdc $mode_sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc $work_dir/${top}_$sdc_mode.sdc

# Take the library name off the input drivers. write_sdc names the library of the first corner, which a
# session at another corner does not have, and the cell name alone finds the driver at any corner.
set sdc_file [open $work_dir/${top}_$sdc_mode.sdc]
set text [read $sdc_file]
close $sdc_file
regsub -all -line {^(set_driving_cell.*?) -library \S+(?= )} $text {\1} text
set sdc_file [open $handoff_dir/${top}_$sdc_mode.sdc w]
puts -nonewline $sdc_file $text
close $sdc_file

# Count what was written
foreach {kind pattern} {
    clocks {^create_clock }
    "input delays" {^set_input_delay }
    "output delays" {^set_output_delay }
    "case values" {^set_case_analysis }
    exceptions {^set_(?:max_delay|false_path|multicycle_path) }
} {
    lappend counts "[llength [regexp -all -inline -line $pattern $text]] $kind"
}
puts "handoff: ${top}_$sdc_mode.sdc with [join $counts {, }]"
