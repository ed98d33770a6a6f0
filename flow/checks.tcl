# Stage checks

# Fail on an endpoint, clock pin or loop that the constraints leave untimed. check_setup also lists the
# data pins behind an asynchronous input, which only a set_max_delay times; those pass if it does.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file

    set faults {}
    set kind ""
    foreach line $lines {
        if {[regexp {^Warning: (.*)$} $line -> kind]} continue
        set pin [string trim $line]
        if {$pin eq ""} continue
        if {[string match "*unconstrained endpoints*" $kind] && [timed_by_path_delay $pin $report.path]} continue
        lappend faults "$kind $pin"
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] "\n"]
        error "check: [llength $faults] untimed pins, see $report"
    }
    puts "check: every endpoint and clock pin is constrained"
}

proc timed_by_path_delay {pin scratch} {
    report_checks -to [get_pins $pin] -format end > $scratch
    set file [open $scratch]
    set text [read $file]
    close $file
    expr {[string match "*max_delay*" $text] && [regexp {\((MET|VIOLATED)\)} $text]}
}

# Fail on a macro that is unplaced, off the grid, outside the core, turned other than R0 or MY, or
# overlapping another macro or the keep-out
proc check_macros {allowed_orientations} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes keep-out [$blockage getBBox]
        }
    }
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni $allowed_orientations} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "check: illegal macro placement: [join $faults {; }]"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros and blockages placed legally"
}

# Fail on a supply pin without a net, or a supply net that the grid does not join
proc check_supplies {floorplanning} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "check: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {$floorplanning} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    puts "check: every supply pin is connected and the grid joins VDD and VSS"
}

# Fail where SLVT passes its share of the standard cells
proc check_slvt_share {summary limit} {
    set file [open $summary]
    set figures [read $file]
    close $file
    regexp -line {^slvt_pct (\S+)$} $figures -> share
    if {$share > 100 * $limit} {
        error "check: SLVT is $share% of the standard cells, over [expr {100 * $limit}]%"
    }
    puts "check: SLVT is $share% of the standard cells"
}
