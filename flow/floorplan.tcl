# Floorplan of mammoth_dfe

source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} break
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Measure the netlist, counting each flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFF\w+?)(_ASAP7_75t_\w+)$} [$master getName] -> base suffix] && [dict exists $scan_twins $base]} {
        set master [$db findMaster [dict get $scan_twins $base]$suffix]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the outline from the settings and report the utilization that it gives
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error [format "floorplan: core of %.3f x %.3f um is not whole sites and rows" $core_width $core_height]
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
set free_area [expr {$core_width * $core_height - $keepout_width * ($keepout_height - $core_margin_y)}]
puts [format "floorplan: cells %.1f um2 (scan flops counted), macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, %.1f%% of the core less the keep-out used" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / $free_area}]]

# Make the die, rows and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script

# Swap the flops for scan flops
source flow/scan_swap.tcl

# Block the PLL keep-out for placement and routing
set keepout_x0 [expr {$core_x0 + [snap [expr {($die_width - $keepout_width) / 2 - $core_x0}] $site_width]}]
set keepout_x1 [expr {$keepout_x0 + $keepout_width}]
set keepout_y1 $keepout_height
odb::dbBlockage_create $block [to_dbu $keepout_x0] 0 [to_dbu $keepout_x1] [to_dbu $keepout_y1]

# Block routing a margin beyond the keep-out, because the grid's straps end up to 0.2 um inside an
# obstruction.
set route_box [list [to_dbu [expr {$keepout_x0 - $keepout_route_margin}]] 0 \
    [to_dbu [expr {$keepout_x1 + $keepout_route_margin}]] [to_dbu [expr {$keepout_y1 + $keepout_route_margin}]]]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] {*}$route_box
}
puts [format "floorplan: keep-out %.3f x %.3f um at x %.3f, %.1f%% of the die" \
    $keepout_width $keepout_y1 $keepout_x0 [expr {100 * $keepout_width * $keepout_y1 / ($die_width * $die_height)}]]

# Remove the rows under the keep-out and a margin round it, keeping the pieces on either side. The
# margin keeps the followpin rails of the nearest rows clear of the keep-out's obstructions.
set row_x0 [to_dbu [expr {$keepout_x0 - $keepout_row_margin}]]
set row_x1 [to_dbu [expr {$keepout_x1 + $keepout_row_margin}]]
set row_y1 [to_dbu [expr {$keepout_y1 + $keepout_row_margin}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_y1 || [$box xMax] <= $row_x0 || [$box xMin] >= $row_x1} continue
    set name [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set step [$row getSpacing]
    set pieces [list [list [$box xMin] $row_x0] [list $row_x1 [$box xMax]]]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece x0 x1
        set count [expr {($x1 - $x0) / $step}]
        if {$count <= 0} continue
        odb::dbRow_create $block ${name}_$index $site_object $x0 $origin_y $orient HORIZONTAL $count $step
        incr index
    }
}

# Size the edge strips for the input and output stages. Only registers keep their unit's name, so a
# unit's area is taken as its share of the registers times the cell area.
proc register_count {prefixes} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        if {$prefixes eq "*"} {
            incr count
            continue
        }
        foreach prefix $prefixes {
            if {[string match "${prefix}.*" [$inst getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}
set registers [register_count *]
set west_area [expr {$cell_area * [register_count $input_units] / $registers}]
set east_area [expr {$cell_area * [register_count $output_units] / $registers}]
set west_strip [expr {max($strip_min_width, $west_area / ($planned_utilization * $core_height))}]
set east_strip [expr {max($strip_min_width, $east_area / ($planned_utilization * $core_height))}]
puts [format "floorplan: input stage about %.0f um2 in a %.2f um strip, output stage about %.0f um2 in a %.2f um strip" \
    $west_area $west_strip $east_area $east_strip]

# Place the macro columns: the south macro flush with the core edge, the north one at the top on the
# track grid, the inner columns against the keep-out, and the pins facing the lanes
proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}
# Move a macro west by whole sites until its pin edge lies between two vertical M5 tracks. With a
# track over the pins the router drops a stack of vias onto every pin, which leaves spacing markers
# and shorts all along the edge.
set pin_track_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
set pin_tracks [lrange [$pin_track_grid getGridX] 0 1]
set pin_track_first [microns [lindex $pin_tracks 0]]
set pin_track_pitch [microns [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]]
proc clear_of_tracks {x width facing} {
    global pin_track_first pin_track_pitch site_width macro_pin_track_gap
    for {set step 0} {$step < 16} {incr step} {
        set pin_x [expr {$x - $step * $site_width + ($facing eq "west" ? 0.012 : $width - 0.012)}]
        set offset [expr {fmod($pin_x - $pin_track_first + 100 * $pin_track_pitch, $pin_track_pitch)}]
        if {min($offset, $pin_track_pitch - $offset) >= $macro_pin_track_gap} {
            return [expr {$x - $step * $site_width}]
        }
    }
    return $x
}

set column_edges {}
set column_index 0
foreach column $macro_columns {
    lassign $column north south facing
    lassign [macro_size $south] macro_width south_height
    lassign [macro_size $north] macro_width north_height
    switch $column_index {
        0 { set x [expr {$core_x0 + $west_strip + $macro_halo}] }
        1 { set x [expr {$keepout_x0 - $keepout_gap - $macro_width}] }
        2 { set x [expr {$keepout_x1 + $keepout_gap}] }
        3 { set x [expr {$core_x1 - $east_strip - $macro_halo - $macro_width}] }
    }
    set x [snap $x $site_width]
    if {$column_index in {0 3}} {
        set x [clear_of_tracks $x $macro_width $facing]
    }
    set orientation [expr {$facing eq "west" ? "R0" : "MY"}]
    place_macro -macro_name $south -location [list $x $core_y0] -orientation $orientation
    set north_y [expr {floor(($core_y1 - $north_height) / $macro_track_pitch + 1e-6) * $macro_track_pitch}]
    place_macro -macro_name $north -location [list $x $north_y] -orientation $orientation
    lappend column_edges [list $x [expr {$x + $macro_width}] [expr {$core_y0 + $south_height}] $north_y]
    incr column_index
}

# Place decision_hist in the centre, north of the keep-out
lassign [macro_size $centre_macro] macro_width macro_height
set centre_x [clear_of_tracks [snap [expr {($keepout_x0 + $keepout_x1 - $macro_width) / 2}] $site_width] \
    $macro_width $centre_facing]
set centre_y [snap [expr {($keepout_y1 + $core_y1 - $macro_height) / 2}] $row_height]
place_macro -macro_name $centre_macro -location [list $centre_x $centre_y] \
    -orientation [expr {$centre_facing eq "west" ? "R0" : "MY"}]

# Fix the macros and give them a halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set pin_side [expr {[$inst getOrient] eq "R0" ? "west" : "east"}]
    set west_halo [expr {$pin_side eq "west" ? $macro_pin_halo : $macro_halo}]
    set east_halo [expr {$pin_side eq "east" ? $macro_pin_halo : $macro_halo}]
    $inst setHalo [to_dbu $west_halo] [to_dbu $macro_halo] [to_dbu $east_halo] [to_dbu $macro_halo]
}

# Keep the placer out of the gap in each column, where the channels open to the strips and the centre
foreach edge $column_edges {
    lassign $edge x0 x1 y0 y1
    set mouth [odb::dbBlockage_create $block \
        [to_dbu [expr {$x0 - $macro_halo}]] [to_dbu [expr {$y0 + $macro_halo}]] \
        [to_dbu [expr {$x1 + $macro_halo}]] [to_dbu [expr {$y1 - $macro_halo}]]]
    $mouth setSoft
}

# Place the pins where release 1.0 put them, so that every grade fits the same place in the chip
source flow/settings/pins.tcl
foreach port [get_ports *] {
    if {![dict exists $pin_positions [get_name $port]]} {
        error "floorplan: port [get_name $port] has no position in flow/settings/pins.tcl"
    }
}
dict for {name shape} $pin_positions {
    lassign $shape layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
}

# Check each pin against the edge and span that its interface faces: the west and east edges, the
# north edge between the inner macro columns, the keep-out's west side for the PLL pins, and the
# south edge on either side of the keep-out, between the outer macro columns, for the scan pins
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}
set north_span [list [expr {[lindex $column_edges 1 1] + $macro_halo}] [expr {[lindex $column_edges 2 0] - $macro_halo}]]
set spans [list \
    [port_names [dict get $pin_groups west]] west {} \
    [port_names [dict get $pin_groups east]] east {} \
    [port_names [dict get $pin_groups north]] north $north_span \
    [port_names $keepout_pins] south [list [expr {[lindex $column_edges 1 1] + 0.2}] [expr {$keepout_x0 - $keepout_route_margin - 0.2}]] \
    [port_names $scan_pins] south [list [expr {[lindex $column_edges 0 1] + $macro_halo}] [expr {[lindex $column_edges 3 0] - $macro_halo}]]]
set keepout_span [list [expr {$keepout_x0 - $keepout_route_margin}] [expr {$keepout_x1 + $keepout_route_margin}]]
set misplaced 0
foreach {names side span} $spans {
    foreach name $names {
        lassign [dict get $pin_positions $name] layer x y
        set on_edge [dict get [dict create west [expr {$x < 1}] east [expr {$x > $die_width - 1}] \
            north [expr {$y > $die_height - 1}] south [expr {$y < 1}]] $side]
        set along [expr {$side in {north south} ? $x : $y}]
        set in_keepout [expr {$side eq "south" && $along > [lindex $keepout_span 0] && $along < [lindex $keepout_span 1]}]
        if {!$on_edge || $in_keepout || ([llength $span] && ($along < [lindex $span 0] || $along > [lindex $span 1]))} {
            puts "floorplan: pin $name lies off its $side span"
            incr misplaced
        }
    }
}
if {$misplaced} {
    error "floorplan: $misplaced pins off their spans"
}
puts "floorplan: [dict size $pin_positions] pins placed as in release 1.0, each on its side's span"

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the spare cells
source flow/spare_cells.tcl

# Build the power grid
source flow/pdn.tcl

# Check the stage
source flow/checks.tcl
check_constraints $flow_dir/reports/floorplan_check_setup.rpt
check_macros $macro_orientations
check_supplies 1
check_spares $flow_dir/reports/spare_cells.tsv

# Save the stage
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
write_verilog $flow_dir/floorplan.v
