# Stage checks

# Fail on an endpoint, clock pin or loop that the constraints leave untimed. check_setup also lists the
# data pins behind an asynchronous input, which only a set_max_delay times; those pass if it does.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file

    set faults {}
    set spares 0
    set kind ""
    foreach line $lines {
        if {[regexp {^Warning: (.*)$} $line -> kind]} continue
        set pin [string trim $line]
        if {$pin eq ""} continue
        if {[string match "*unconstrained endpoints*" $kind] && [timed_by_path_delay $pin $report.path]} continue
        if {[string match "*unclocked register*" $kind] && [tied_spare_clock $pin]} {
            incr spares
            continue
        }
        lappend faults "$kind $pin"
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] "\n"]
        error "check: [llength $faults] untimed pins, see $report"
    }
    puts "check: every endpoint and clock pin is constrained, but for $spares spare flip-flop clock pins held by a tie"
}

# Accept the clock pin of a spare flip-flop when a tie cell alone drives its net
proc tied_spare_clock {pin} {
    set block [ord::get_db_block]
    if {![regexp {^(spare_[^/]+)/([^/]+)$} $pin -> name pin_name]} {
        return 0
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        return 0
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || $pin_name ne "CLK"} {
        return 0
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set drivers [lmap term [$net getITerms] {
        expr {[$term isOutputSignal] ? [[$term getInst] getMaster] : [continue]}
    }]
    expr {[llength $drivers] == 1 && [regexp {^TIE(LO|HI)x} [[lindex $drivers 0] getName]]}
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

# Fail on a spare cell that is missing, moved, resized or unfixed against the floorplan's table, or
# that has an input off its cluster's ties or an output connected
proc check_spares {table_path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set table [open $table_path]
    gets $table
    set expected [dict create]
    while {[gets $table line] >= 0} {
        lassign [split $line \t] cluster name master x y orient
        dict set expected $name [list $cluster $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
    }
    close $table
    if {![dict size $expected]} {
        error "check: $table_path lists no spare cells"
    }
    set faults {}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] && ![dict exists $expected $name]} {
            lappend faults "$name is not in the floorplan's table"
        }
    }
    dict for {name entry} $expected {
        lassign $entry cluster master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is missing"
            continue
        }
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name is [[$inst getMaster] getName], not $master"
        }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend faults "$name has moved"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {[string match TIE* $master]} {
                    if {$net eq "NULL" || ![string match ${cluster}_* [$net getName]]} {
                        lappend faults "$name/$pin drives no tie net of its cluster"
                    }
                } elseif {$net ne "NULL"} {
                    lappend faults "$name/$pin drives [$net getName]"
                }
                continue
            }
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match ${cluster}_tie_* [[$driver getInst] getName]] ||
                [llength [$net getBTerms]]} {
                lappend faults "$name/$pin is not tied by its cluster"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] "\n"]
        error "check: [llength $faults] faults in the spare cells"
    }
    puts [format "check: %d spare cells, %.1f um2, fixed where the floorplan put them and tied" [dict size $expected] $area]
}
