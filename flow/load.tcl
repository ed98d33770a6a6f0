# Kit, design and constraints

source flow/settings/platform.tcl
source flow/settings/synth.tcl

set flow_dir $::env(FLOW_DIR)
set sdc_files [split [string trim $::env(SDC_FILES)]]

# Read the kit, at the slow corner or at the corners that CORNERS names (slow fast)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [cell_libs [dict get $corner_tags $corner]] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat [cell_libs [dict get $corner_tags $corners]] $macro_libs] {
        read_liberty $lib
    }
}

# Read the design, from a netlist or from an earlier stage
if {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design $top
} else {
    read_db $::env(START_DB)
}

# Read the functional constraints and the wire values
set sdc_mode func
foreach sdc $sdc_files {
    read_sdc $sdc
}
source $rc_script
set_dont_use $dont_use_cells
