# Synthesis script

source flow/settings/platform.tcl
source flow/settings/synth.tcl

set out_dir $::env(SYNTH_DIR)
set rtl_files [split [string trim $::env(RTL_FILES)]]
set sdc_files [split [string trim $::env(SDC_FILES)]]
set_thread_count $::env(THREADS)

# Read the kit, macros last because the first library sets the units
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
foreach lib [concat [cell_libs $synth_corner] $macro_libs] {
    read_liberty $lib
}
set_dont_use $dont_use_cells

# Read the RTL
set parameters {}
if {[info exists ::env(FB_LANES)] && $::env(FB_LANES) ne ""} {
    lappend parameters -parameter FB_LANES=$::env(FB_LANES)
}
read_rtl -top $top {*}$parameters {*}$rtl_files

# Name the resets and keep registers as written
set_reset_inputs {*}$reset_ports
if {$keep_registers} {
    set_register_policy keep
    set_keep_registers
}
set_design_rules -same_polarity
set_layout_estimate -figures [list leak_price $slvt_leak_price]

# Read the functional constraints
# The clock file reads the period from the design description in the project root, and the port
# files source the sign-off helper
set sdc_mode func
set sdc_dirs [list [pwd] /opt/signoff]
foreach sdc $sdc_files {
    if {[llength $sdc_dirs] > 0} {
        set sdc_dirs [lassign $sdc_dirs sdc_dir]
    }
    read_sdc -read_dir $sdc_dir $sdc
}

# Gate register clocks by their enables
unset_dont_use $clock_gate_cell
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits

# Synthesize, keeping the inner stages and the gating hints for the equivalence proof
synthesize -stages $out_dir/stages
write_hints $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt

# Hold SLVT to its share of the standard cells
set cells 0
set slvt 0
set usage [open $out_dir/cell_usage.rpt]
foreach line [split [read $usage] "\n"] {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|SL)$} $line -> count flavour]} {
        incr cells $count
        if {$flavour eq "SL"} {
            incr slvt $count
        }
    }
}
close $usage
puts [format "synthesis: %d standard cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
if {$slvt > $slvt_share_limit * $cells} {
    error "synthesis: SLVT exceeds [expr {100 * $slvt_share_limit}]% of the cells, raise slvt_leak_price"
}

write_netlist $out_dir/$top.v
