# Stage checks of stepping A1

source flow/checks.tcl

# Read a table of used spares into a dict by instance, each with its connections as a dict by pin
proc read_used_spares {table_path} {
    set header {instance master cluster x_um y_um orient function connections}
    set table [open $table_path]
    set comment [gets $table]
    set columns [split [gets $table] \t]
    if {[string index $comment 0] ne "#" || $columns ne $header} {
        close $table
        error "check: $table_path does not start with a comment line and the header [join $header]"
    }
    set used [dict create]
    set number 2
    while {[gets $table line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != [llength $header] || "" in $fields} {
            close $table
            error "check: $table_path line $number has not the [llength $header] fields of the header"
        }
        set row [dict create]
        foreach column $header field $fields {
            dict set row $column $field
        }
        set connections [dict create]
        foreach word [dict get $row connections] {
            if {![regexp {^([^=]+)=(.+)$} $word -> pin net] || [dict exists $connections $pin]} {
                close $table
                error "check: $table_path line $number: '$word' is no PIN=NET word of its own pin"
            }
            dict set connections $pin $net
        }
        dict set row connections $connections
        if {[dict exists $used [dict get $row instance]]} {
            close $table
            error "check: $table_path line $number repeats [dict get $row instance]"
        }
        dict set used [dict get $row instance] $row
    }
    close $table
    if {![dict size $used]} {
        error "check: $table_path names no used spare"
    }
    return $used
}

# Fail on a spare that is missing, moved, resized or unfixed against the floorplan's table, on a used
# spare wired other than its table says or of another type than the table names, on a free spare with
# an input off its cluster's ties or an output connected, on a tie cell off its cluster's tie net, and
# on a non-flop spare or tie net without the do-not-touch mark that is not used
proc check_spares_a1 {table_path used_path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set used [read_used_spares $used_path]

    # Read the floorplan's table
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

    # Hold the used table to the floorplan's
    set faults {}
    set used_clusters {}
    dict for {name row} $used {
        if {![dict exists $expected $name]} {
            lappend faults "$name of the used table is not in the floorplan's table"
            continue
        }
        lassign [dict get $expected $name] cluster master x y orient
        lappend used_clusters $cluster
        set inst [$block findInst $name]
        set now [expr {$inst eq "NULL" ? "missing" : [[$inst getMaster] getName]}]
        if {[dict get $row master] ne $master || $now ne $master} {
            lappend faults "$name is $now, but the used table puts [dict get $row master] ([dict get $row function]) on it"
        }
        if {[dict get $row cluster] ne $cluster || [expr {round([dict get $row x_um] * $dbu)}] != $x ||
            [expr {round([dict get $row y_um] * $dbu)}] != $y || [dict get $row orient] ne $orient} {
            lappend faults "$name stands in the used table other than in the floorplan's"
        }
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] && ![dict exists $expected $name]} {
            lappend faults "$name is not in the floorplan's table"
        }
    }
    set counts [dict create used {} free {}]
    dict for {name entry} $expected {
        lassign $entry cluster master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name is [[$inst getMaster] getName], not $master"
        }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend faults "$name has moved"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        set type [regsub {_ASAP7_75t_\w+$} $master ""]

        # Hold a used spare to its table, tied inputs to its own cluster's ties
        if {[dict exists $used $name]} {
            dict update counts used kinds { dict incr kinds $type }
            set wanted [dict get $used $name connections]
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                lappend pins $pin
                set net [$iterm getNet]
                set now [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                if {![dict exists $wanted $pin]} {
                    lappend faults "$name/$pin is missing from the used table"
                } elseif {$now ne [dict get $wanted $pin]} {
                    lappend faults "$name/$pin is on $now, not [dict get $wanted $pin] as the used table says"
                } elseif {[string match spare_c*_low $now] || [string match spare_c*_high $now]} {
                    if {[$iterm isOutputSignal] || ![string match ${cluster}_* $now]} {
                        lappend faults "$name/$pin is on $now, which is no tie of its inputs in $cluster"
                    }
                }
            }
            foreach pin [dict keys $wanted] {
                if {$pin ni $pins} {
                    lappend faults "$name has no pin $pin for the used table"
                }
            }
            continue
        }

        # Hold a free spare tied and open, marked unless a flop, and a tie cell on its own tie net
        dict update counts free kinds { dict incr kinds $type }
        if {![string match SDF* $master] && ![$inst isDoNotTouch]} {
            lappend faults "$name is free but not marked do-not-touch"
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {[string match TIELO* $master] || [string match TIEHI* $master]} {
                    set level [expr {[string match TIELO* $master] ? "low" : "high"}]
                    if {$net eq "NULL" || [$net getName] ne "${cluster}_$level"} {
                        lappend faults "$name/$pin does not drive ${cluster}_$level"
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

    # Keep the mark on every tie net of a cluster that the patch leaves alone
    foreach cluster [lsort -unique [lmap entry [dict values $expected] { lindex $entry 0 }]] {
        foreach level {low high} {
            set net [$block findNet ${cluster}_$level]
            if {$net eq "NULL"} {
                lappend faults "${cluster}_$level is missing"
            } elseif {![$net isDoNotTouch] && $cluster ni $used_clusters} {
                lappend faults "${cluster}_$level is not marked do-not-touch, but no spare of $cluster is used"
            }
        }
    }

    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] "\n"]
        error "check: [llength $faults] faults in the spare cells"
    }
    set summary {}
    foreach state {used free} {
        set kinds [dict get $counts $state]
        set words [lmap type [lsort [dict keys $kinds]] { format "%s %d" $type [dict get $kinds $type] }]
        lappend summary "[tcl::mathop::+ 0 {*}[dict values $kinds]] $state ([join $words {, }])"
    }
    puts "check: [dict size $expected] spare cells in place, [join $summary {, }]"
}

# Accept the clock pin of a spare flip-flop that the patch leaves free, when a tie cell alone drives it
proc tied_free_spare_clock {pin used} {
    if {![regexp {^(spare_[^/]+)/CLK$} $pin -> name] || [dict exists $used $name]} {
        return 0
    }
    tied_spare_clock $pin
}

# Return how many spare flip-flops the patch leaves free
proc free_spare_flops {used} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] &&
            ![dict exists $used [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# The untimed-pin check of A1, which accepts only the tied clock pins of free spare flip-flops, and
# exactly as many as there are free ones
proc check_constraints_a1 {report used_path} {
    set used [read_used_spares $used_path]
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
        if {[string match "*unclocked register*" $kind] && [tied_free_spare_clock $pin $used]} {
            incr spares
            continue
        }
        lappend faults "$kind $pin"
    }
    set free [free_spare_flops $used]
    if {$spares != $free} {
        lappend faults "$spares spare flip-flop clock pins held by a tie, but $free spare flip-flops are free"
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] "\n"]
        error "check: [llength $faults] untimed pins or spare clocks amiss, see $report"
    }
    puts "check: every endpoint and clock pin is constrained, but for $spares free spare flip-flop clock pins held by a tie"
}
