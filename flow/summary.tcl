# Stage summary

# Write the figures of the stage as name and value, one a line
proc write_summary {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set counts [dict create cells 0 spares 0 taps 0 macros 0 flops 0 scan_flops 0 slvt 0 buffers 0]
    set areas [dict create cells 0.0 spares 0.0 taps 0.0 macros 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[regexp {^(FILLER|DECAP)} $name]} {
            continue
        } elseif {[$master isBlock]} {
            set kind macros
        } elseif {[string match TAPCELL* $name]} {
            set kind taps
        } elseif {[string match spare_* [$inst getName]]} {
            set kind spares
        } else {
            set kind cells
            if {[string match *_SL $name]} { dict incr counts slvt }
            if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
            if {[string match SDF* $name]} { dict incr counts scan_flops }
            if {[regexp {^BUF} $name]} { dict incr counts buffers }
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }

    # Utilization counts the core less the part of the keep-out inside it
    set keepout_area 0.0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set keepout_area [expr {$keepout_area + $width * $height / double($dbu * $dbu)}]
        }
    }
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

    set file [open $path w]
    puts $file [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $file [format "core_area_um2 %.1f" $core_area]
    puts $file [format "keepout_in_core_um2 %.1f" $keepout_area]
    puts $file [format "utilization_pct %.1f" [expr {100 * $used / ($core_area - $keepout_area)}]]
    puts $file [format "utilization_with_spares_pct %.1f" \
        [expr {100 * ($used + [dict get $areas spares]) / ($core_area - $keepout_area)}]]
    dict for {kind count} $counts {
        puts $file "${kind} $count"
    }
    dict for {kind area} $areas {
        puts $file [format "${kind}_area_um2 %.1f" $area]
    }
    puts $file [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
    puts $file [format "scan_flop_pct %.1f" [expr {100.0 * [dict get $counts scan_flops] / max(1, [dict get $counts flops])}]]
    puts $file [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
    puts $file [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
    close $file
    puts "summary: [string map {\n {, }} [string trim [exec cat $path]]]"
}
