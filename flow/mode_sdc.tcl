# Constraints of one mode

source flow/load.tcl
source $::env(MODE_SCRIPT)

# Read the mode's constraints and write them as one file
foreach sdc $mode_sdc_files {
    read_sdc $sdc
}
write_sdc $::env(MODE_SDC)

# Count the case values written
set sdc_file [open $::env(MODE_SDC)]
set text [read $sdc_file]
close $sdc_file
set cases [regexp -all -inline -line {^set_case_analysis .*$} $text]
puts "mode_sdc: $sdc_mode constraints in $::env(MODE_SDC), [llength $cases] case values"
