# Hand-off abstract and netlists

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the netlists, with and without the physical-only cells
set physical_cells [concat $fill_cells [list $tap_cell]]
write_verilog -remove_cells $physical_cells $handoff_dir/$top.v
write_verilog -include_pwr_gnd $handoff_dir/${top}_physical.v
set physical_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_cells} {
        incr physical_count
    }
}
puts "handoff: $top.v without $physical_count fill, tap and decap cells, ${top}_physical.v with them and the supplies"

# Write the abstract, which blocks every layer that the block uses over the whole die
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef

# Find the PLL keep-out, the one hard placement blockage
set keepout {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            format %.3f [expr {$value / double($dbu)}]
        }]
    }
}
if {![llength $keepout]} {
    error "handoff: the database has no hard placement blockage for the PLL keep-out"
}

# List the keep-out as a rectangle of its own on each of its layers. The abstract's whole-die blockage
# already covers it, but does not show the top where the keep-out lies.
set lef_file [open $work_dir/abstract.lef]
set lines [split [read -nonewline $lef_file] "\n"]
close $lef_file
set keepout_rect "     RECT  [join $keepout { }] ;"
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -exact -start $obs_start $lines "  END"]
if {$obs_start < 0 || $obs_end < 0} {
    error "handoff: the abstract has no OBS section"
}
set obs_lines {}
set missing_layers $keepout_layers
foreach line [lrange $lines $obs_start+1 $obs_end-1] {
    lappend obs_lines $line
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer] && $layer in $keepout_layers} {
        lappend obs_lines $keepout_rect
        set missing_layers [lsearch -all -inline -not -exact $missing_layers $layer]
    }
}
foreach layer $missing_layers {
    lappend obs_lines "    LAYER $layer ;" $keepout_rect
}
set lines [concat [lrange $lines 0 $obs_start] $obs_lines [lrange $lines $obs_end end]]
set lef_file [open $handoff_dir/$top.lef w]
puts $lef_file [join $lines "\n"]
close $lef_file
lassign $keepout x0 y0 x1 y1
puts [format "handoff: %s.lef with the keep-out %.3f x %.3f um at x %.3f on %s" $top \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 [join $keepout_layers ,]]
