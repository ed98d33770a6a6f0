# Clock report of mammoth_dfe

source flow/load.tcl
source flow/settings/cts.tcl
source flow/clock_arrivals.tcl

# Targets of the block
set insertion_limit 350.0
set skew_limit 80.0
set offset_window 15.0
set offset_margin 5.0
set offset_bound 120.0
set hold_buffer_limit_pct 8.0
set slvt_limit_pct 35.0

set corner [lindex $corners 0]
set scene [[lindex [sta::scenes] 0] name]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "clock report: [file tail $::env(START_DB)] at [dict get $corner_tags $corner]"

# Time the routed design with extracted wires and the built trees. The wires come first, as in
# sign-off, because the port budgets take their reference pins from the arrivals when the SDC is read.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "clock report: parasitics extracted"
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Read the written offsets after the constraints, which source the committed schedule again. SKEW_SCHEDULE
# names another schedule, so that a wrong written offset can be shown to fail.
set schedule_file [expr {[info exists ::env(SKEW_SCHEDULE)] ? $::env(SKEW_SCHEDULE) : "constraints/skew_schedule.tcl"}]
source $schedule_file
puts "clock report: written offsets from $schedule_file"

set rows {}
set failures 0
proc row {figure value limit passed} {
    global rows failures
    set result [expr {$limit eq "" ? "" : $passed ? "met" : "MISSED"}]
    lappend rows [list $figure $value $limit $result]
    if {!$passed} {
        incr failures
    }
}

# Insertion delay and skew of every clock
set means [dict create]
foreach clock {core_clk fe_clk cfg_clk} {
    set pins [register_clock_pins $clock]
    if {![llength $pins]} {
        row "$clock registers" 0 "> 0" 0
        continue
    }
    lassign [arrival_spread $pins $clock $scene] mean least most
    dict set means $clock $mean
    if {$clock eq "core_clk"} {
        set limit [expr {$corner eq "slow" ? $insertion_limit : ""}]
        row "core_clk insertion delay, latest register (ps)" [format %.1f $most] $limit \
            [expr {$limit eq "" || $most <= $limit}]
        row "core_clk insertion delay, mean (ps)" [format %.1f $mean] "" 1
    }
    set skew [expr {$most - $least}]
    set label [expr {$clock eq "core_clk" ? "core_clk skew outside scheduled groups" : "$clock skew"}]
    row "$label, [llength $pins] registers (ps)" [format %.1f $skew] $skew_limit [expr {$skew <= $skew_limit}]
}

# Realized offset of each scheduled group and each of its pins against the mean register arrival
set pin_rows {}
dict for {group entry} $skew_schedule {
    set written [dict get $entry offset_ps]
    set window "$written +/- $offset_window"
    set offsets {}
    foreach name [dict get $entry pins] {
        set offset [expr {[pin_arrival [get_pins $name] core_clk $scene] - [dict get $means core_clk]}]
        set passed [expr {abs($offset - $written) <= $offset_window && abs($offset) <= $offset_bound}]
        lappend pin_rows [list "$name offset (ps)" [format %.1f $offset] $window $passed]
        lappend offsets $offset
    }
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set least [tcl::mathfunc::min {*}$offsets]
    set most [tcl::mathfunc::max {*}$offsets]
    row "$group offset, mean of [llength $offsets] pins (ps)" [format %.1f $mean] $window \
        [expr {abs($mean - $written) <= $offset_window}]
    row "$group offset, pins from .. to (ps)" [format "%.1f .. %.1f" $least $most] "" 1

    # Keep every pin a margin inside its window, for the spread between the corners and the layouts
    set inside [expr {$offset_window - max($most - $written, $written - $least)}]
    row "$group offset, least distance inside the window (ps)" [format %.1f $inside] ">= $offset_margin" \
        [expr {$inside >= $offset_margin}]
}

# Hold and the area of the hold buffers
set hold_slack [sta::worst_slack -min]
row "hold WNS (ps)" [format %.1f $hold_slack] ">= 0" [expr {$hold_slack >= 0}]
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
set cells 0
set slvt 0
set spare_area 0.0
set spares 0

# Spares that a stepping uses are cells of the function, those used as hold buffers among them
set used_spares [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set table [open $::env(USED_SPARES)]
    gets $table
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line \t] used_name master cluster x y orient function
        dict set used_spares $used_name $function
    }
    close $table
    if {![dict size $used_spares]} {
        error "clock report: $::env(USED_SPARES) names no used spare"
    }
}
set used_spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set used_function [expr {[dict exists $used_spares [$inst getName]] ? [dict get $used_spares [$inst getName]] : ""}]
    if {[string match spare_* [$inst getName]] && $used_function eq ""} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
        continue
    }
    if {$used_function ne ""} {
        incr used_spare_count
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match "hold *" $used_function]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_buffers
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set hold_share_all [expr {100.0 * $hold_area / ($cell_area + $spare_area)}]
row "hold buffers" $hold_buffers "" 1
row "hold buffer area (um2)" [format %.1f $hold_area] "" 1
row "standard-cell area of the function (um2)" [format %.1f $cell_area] "" 1
row "spare cells, area (um2)" [format "%d, %.1f" $spares $spare_area] "" 1
if {[dict size $used_spares]} {
    if {$used_spare_count != [dict size $used_spares]} {
        error "clock report: [dict size $used_spares] used spares listed, $used_spare_count found"
    }
    row "used spare cells, counted in the function" $used_spare_count "" 1
}
row "hold buffers, share of the function's area (%)" [format %.2f $hold_share] "< $hold_buffer_limit_pct" \
    [expr {$hold_share < $hold_buffer_limit_pct}]
row "hold buffers, share with spare cells (%)" [format %.2f $hold_share_all] "< $hold_buffer_limit_pct" \
    [expr {$hold_share_all < $hold_buffer_limit_pct}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set slvt_share_all [expr {100.0 * $slvt / ($cells + $spares)}]
row "SLVT instances, share of the function's (%)" [format "%.1f (%d of %d)" $slvt_share $slvt $cells] "<= $slvt_limit_pct" \
    [expr {$slvt_share <= $slvt_limit_pct}]
row "SLVT instances, share with spare cells (%)" [format "%.1f (%d of %d)" $slvt_share_all $slvt [expr {$cells + $spares}]] \
    "<= $slvt_limit_pct" [expr {$slvt_share_all <= $slvt_limit_pct}]

# Utilization of the core less the keep-out, fill left out
set core [$block getCoreArea]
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
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {[string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $keepout_area}]
row "utilization of the core less the keep-out, function (%)" [format %.1f [expr {100 * $used / $free_area}]] "" 1
row "utilization with spare cells (%)" [format %.1f [expr {100 * ($used + $spare_area) / $free_area}]] "" 1

# Each pin's row after the figures of the block
foreach pin_row $pin_rows {
    row {*}$pin_row
}

# Write the figures for the run records
set report [file join $flow_dir reports clock_report_$corner.tsv]
set out [open $report w]
puts $out [join {figure value limit result} \t]
foreach line $rows {
    puts $out [join $line \t]
}
close $out
puts "clock report: $report written"

# Print the table
set widths {60 20 14 6}
set rule [join [lmap width $widths { string repeat - $width }] "  "]
puts ""
puts [format "%-60s  %-20s  %-14s  %-6s" "Figure at [dict get $corner_tags $corner]" Value Limit Result]
puts $rule
foreach line $rows {
    puts [format "%-60s  %-20s  %-14s  %-6s" {*}$line]
}
puts $rule
if {$failures} {
    puts "clock report: $failures limits missed at [dict get $corner_tags $corner]"
    exit 1
}
puts "clock report: every limit met at [dict get $corner_tags $corner]"
