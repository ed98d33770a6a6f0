# Equivalence job

# Write the job file of eqcheck: the RTL reference against the layout netlist, with every clock listed,
# scan_en held at 0 and the synthesis stages as hints.
source flow/settings/platform.tcl

lassign $argv job_file budget threads

# Take the keys that the synthesis hints ask for, such as the reading of clock gates
set hint_keys {}
set hints [open [file join [file dirname $job_file] in/stages/hints.lec]]
foreach line [split [read $hints] "\n"] {
    if {[regexp {^# the job needs (\w+): (\S+)} $line -> key value]} {
        append hint_keys "\n$key: $value"
    }
}
close $hints
set libraries [lmap file [concat [cell_libs SS] $macro_libs] { string cat "'" $file "'" }]
set file [open $job_file w]
puts $file "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: 'mammoth_dfe'
verilog_design2_top: 'mammoth_dfe'
liberty_files: \[[join $libraries {, }]\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['core_clk', 'fe_clk', 'cfg_clk'\]
control_rule: off
constants: {scan_en: 0}
hints: \['in/stages'\]
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'$hint_keys"
close $file
puts "eqcheck job: $job_file"
