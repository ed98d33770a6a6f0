# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc dbu_box {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Collect what the clusters must stay out of: the macros with their halos, the placed taps, the
# keep-out and the blockages at the channels' mouths
set obstacles {}
set columns {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    lassign [dbu_box [$inst getBBox]] x0 y0 x1 y1
    if {[[$inst getMaster] isBlock]} {
        set halo [$inst getHalo]
        lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] west south east north
        set x0 [expr {$x0 - $west}]
        set y0 [expr {$y0 - $south}]
        set x1 [expr {$x1 + $east}]
        set y1 [expr {$y1 + $north}]
        if {[$inst getName] ne $centre_macro} {
            dict lappend columns [list $x0 $x1] [$inst getName]
        }
    }
    lappend obstacles [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
    lappend obstacles [dbu_box [$blockage getBBox]]
}
set column_spans [lsort -integer -index 0 [dict keys $columns]]
if {[llength $column_spans] != 4} {
    error "spare: found [llength $column_spans] macro columns, four expected"
}

# Index the rows and the obstacles that cross each row, by the row's lower edge
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0] \
        [$row getSpacing]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set blocked [dict create]
foreach y $row_ys {
    dict set blocked $y {}
}
proc block_rows {x0 y0 x1 y1} {
    global blocked row_ys row_height
    foreach y $row_ys {
        if {$y < $y1 && $y + $row_height > $y0} {
            dict lappend blocked $y [list $x0 $x1]
        }
    }
}
foreach box $obstacles {
    block_rows {*}$box
}

# Lay out one cluster's rows, south to north, as cells and their offsets from the cluster's west edge
set layout {}
set cluster_width 0
foreach row_cells $spare_layout {
    set offset 0
    set placed {}
    foreach {cell master} $row_cells {
        set master_object [[ord::get_db] findMaster $master$spare_flavour]
        if {$master_object eq "NULL"} {
            error "spare: no master $master$spare_flavour"
        }
        lappend placed $cell $master_object $offset
        incr offset [$master_object getWidth]
    }
    lappend layout $placed
    set cluster_width [expr {max($cluster_width, $offset)}]
}
set cluster_rows [llength $layout]

# Return the row origin and orientation for a span of a row, or an empty list where the span is not
# free
proc row_fits {y x0 x1} {
    global rows blocked
    if {![dict exists $rows $y]} { return {} }
    set found {}
    foreach piece [dict get $rows $y] {
        lassign $piece row_x0 row_x1 orient origin step
        if {$x0 >= $row_x0 && $x1 <= $row_x1 && ($x0 - $origin) % $step == 0} {
            set found [list $orient]
        }
    }
    if {$found eq ""} { return {} }
    foreach span [dict get $blocked $y] {
        lassign $span bx0 bx1
        if {$x0 < $bx1 && $bx0 < $x1} { return {} }
    }
    return $found
}

# Find the free place for a cluster nearest a point, within a reach, as its west edge and lowest row
proc cluster_place {x y reach} {
    global row_ys row_height cluster_width cluster_rows site_step
    set base_x [expr {round(($x - $cluster_width / 2.0) / $site_step) * $site_step}]
    set middle [expr {$y - $cluster_rows * $row_height / 2.0}]
    set candidates {}
    set row_reach [expr {int($reach / $row_height) + 1}]
    set site_reach [expr {int($reach / $site_step) + 1}]
    set first_row [lsearch -integer -sorted -bisect $row_ys [expr {int($middle)}]]
    for {set step_row -$row_reach} {$step_row <= $row_reach} {incr step_row} {
        set index [expr {$first_row + $step_row}]
        if {$index < 0 || $index + $cluster_rows > [llength $row_ys]} continue
        set row_y [lindex $row_ys $index]
        set dy [expr {$row_y - $middle}]
        for {set step_site -$site_reach} {$step_site <= $site_reach} {incr step_site} {
            set dx [expr {$step_site * $site_step}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance <= $reach} {
                lappend candidates [list $distance [expr {$base_x + $dx}] $index]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance west index
        set orients {}
        for {set part 0} {$part < $cluster_rows} {incr part} {
            set orient [row_fits [lindex $row_ys [expr {$index + $part}]] $west [expr {$west + $cluster_width}]]
            if {$orient eq ""} break
            lappend orients $orient
        }
        if {[llength $orients] == $cluster_rows} {
            return [list $west $index $orients]
        }
    }
    return {}
}

# Aim points: a line along the middle of each channel between macro columns, and a grid over the
# open regions, which are the edge strips and the centre
set site_step [[lindex [$block getRows] 0] getSpacing]
set regions {}
set west_edge [$core xMin]
foreach span [concat $column_spans [list [list [$core xMax] [$core xMax]]]] {
    lassign $span column_x0 column_x1
    set width [expr {$column_x0 - $west_edge}]
    if {$width > 0} {
        set kind [expr {$width < [to_dbu $spare_grid_pitch] && $west_edge != [$core xMin] && $column_x0 != [$core xMax]
                        ? "channel" : "open"}]
        lappend regions [list $kind $west_edge [$core yMin] $column_x0 [$core yMax]]
    }
    set west_edge $column_x1
}
set points {}
foreach region $regions {
    lassign $region kind x0 y0 x1 y1
    if {$kind eq "channel"} {
        set columns_across 1
        set rows_along [expr {int(ceil(($y1 - $y0) / double([to_dbu $spare_channel_pitch])))}]
    } else {
        set columns_across [expr {int(ceil(($x1 - $x0) / double([to_dbu $spare_grid_pitch])))}]
        set rows_along [expr {int(ceil(($y1 - $y0) / double([to_dbu $spare_grid_pitch])))}]
    }
    for {set row 0} {$row < $rows_along} {incr row} {
        for {set column 0} {$column < $columns_across} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns_across}]
            set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows_along}]
            lappend points [list $kind $x $y]
        }
    }
}

# Place each cluster at the free place nearest its point. A point inside a macro, the keep-out or a
# mouth takes no cluster, because the next points of its grid cover the region round it.
set cluster 0
set summary [dict create channel 0 open 0]
set table [open $flow_dir/reports/spare_cells.tsv w]
puts $table "cluster\tcell\tmaster\tx_um\ty_um\torient\tregion"
foreach point $points {
    lassign $point kind x y
    set inside 0
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
            set inside 1
        }
    }
    if {$inside} continue
    set place [cluster_place $x $y [to_dbu $spare_reach]]
    if {$place eq ""} {
        error [format "spare: no free place within %.1f um of %.2f %.2f um" $spare_reach [microns $x] [microns $y]]
    }
    lassign $place west index orients
    set prefix [format "spare_c%02d" $cluster]
    set nets [dict create]
    foreach {level tie} {low TIELOx1 high TIEHIx1} {
        dict set nets $level [odb::dbNet_create $block ${prefix}_$level]
    }

    # Create the cells, fixed, with every input on a tie of the cluster and every output open
    set part 0
    foreach placed $layout {
        set row_y [lindex $row_ys [expr {$index + $part}]]
        set orient [lindex $orients $part]
        foreach {cell master_object offset} $placed {
            set inst [odb::dbInst_create $block $master_object ${prefix}_$cell]
            $inst setOrient $orient
            $inst setLocation [expr {$west + $offset}] $row_y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "OUTPUT"} {
                    foreach {level tie} {low TIELOx1 high TIEHIx1} {
                        if {[string match $tie* [$master_object getName]]} {
                            $iterm connect [dict get $nets $level]
                        }
                    }
                    continue
                }
                set level high
                foreach {pattern pins} $spare_low_inputs {
                    if {[string match $pattern $cell] && [$mterm getName] in $pins} {
                        set level low
                    }
                }
                $iterm connect [dict get $nets $level]
            }
            if {![string match SDF* [$master_object getName]]} {
                $inst setDoNotTouch 1
            }
            puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $prefix ${prefix}_$cell [$master_object getName] \
                [microns [expr {$west + $offset}]] [microns $row_y] $orient $kind]
        }
        incr part
    }
    dict for {level net} $nets {
        $net setSigType SIGNAL
        $net setDoNotTouch 1
    }
    block_rows $west [lindex $row_ys $index] [expr {$west + $cluster_width}] \
        [expr {[lindex $row_ys $index] + $cluster_rows * $row_height}]
    dict incr summary $kind
    incr cluster
}
close $table
puts [format "spare: %d clusters, %d along the channels and %d over the open regions, %d cells of %.3f x %.2f um each" \
    $cluster [dict get $summary channel] [dict get $summary open] \
    [expr {[llength [concat {*}$spare_layout]] / 2}] [microns $cluster_width] [microns [expr {$cluster_rows * $row_height}]]]
