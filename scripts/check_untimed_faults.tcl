# Untimed-pin check on faulty copies

source flow/load.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set report $flow_dir/reports/untimed_faults.rpt
set wrong 0

proc run_case {name expected {check {check_constraints $report}}} {
    global report wrong
    set verdict [expr {[catch {uplevel #0 $check} message] ? "fail" : "pass"}]
    puts "check-untimed: $name $verdict (must $expected)"
    if {$verdict eq "fail"} {
        puts "    [lindex [split $message \n] 0]"
    }
    if {$verdict ne $expected} {
        incr wrong
    }
}

# Stepping A1: the untimed-pin check with the used table, and the spare check, each on its own cases
if {[info exists ::env(USED_SPARES)]} {
    source flow/a1_checks.tcl
    set used_path $::env(USED_SPARES)
    set spare_table $::env(SPARE_TABLE)
    set used [read_used_spares $used_path]
    set untimed_check {check_constraints_a1 $report $used_path}
    set spare_check {check_spares_a1 $spare_table $used_path}

    # Move a pin onto another net, and return how to undo it. The do-not-touch marks of the cell and both
    # nets are lifted for the move alone, so that the check sees them as they were.
    proc move_pin {inst_name pin net} {
        set inst [[ord::get_db_block] findInst $inst_name]
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        reconnect $iterm $net
        list $iterm $old $net
    }
    proc reconnect {iterm net} {
        set objects [list [$iterm getInst] [$iterm getNet] $net]
        set marks [lmap object $objects { expr {$object eq "NULL" ? 0 : [$object isDoNotTouch]} }]
        foreach object $objects {
            if {$object ne "NULL"} {
                $object setDoNotTouch 0
            }
        }
        $iterm disconnect
        if {$net ne "NULL"} {
            $iterm connect $net
        }
        foreach object $objects mark $marks {
            if {$object ne "NULL"} {
                $object setDoNotTouch $mark
            }
        }
    }
    proc undo_moves {moves} {
        foreach move [lreverse $moves] {
            lassign $move iterm old
            reconnect $iterm $old
        }
    }

    # Pick the first used spare of a type, and the first free one, of a cluster that the patch uses if any
    proc used_spare {type} {
        global used
        dict for {name row} $used {
            if {[string match $type* [dict get $row master]]} {
                return $name
            }
        }
        error "check-untimed: no used spare is $type"
    }
    proc free_spare {type} {
        global used
        set clusters [lmap row [dict values $used] { dict get $row cluster }]
        set names {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[string match spare_* $name] && [string match $type* [[$inst getMaster] getName]] &&
                ![dict exists $used $name]} {
                regexp {^spare_c\d+} $name cluster
                lappend names [list [expr {$cluster ni $clusters}] $name]
            }
        }
        if {![llength $names]} {
            error "check-untimed: no free spare is $type"
        }
        lindex [lsort -integer -index 0 [lsort -index 1 $names]] 0 1
    }
    proc tie_net_of {name level} {
        [ord::get_db_block] findNet [regsub {^(spare_c\d+).*$} $name {\1}]_$level
    }

    # Check the stage as it is
    run_case as_built pass $untimed_check
    run_case spares_as_built pass $spare_check

    # Add a flip-flop outside the spare clusters, clocked by a spare cluster's tie
    set tie_net [$block findNet spare_c00_low]
    set tie_mark [$tie_net isDoNotTouch]
    $tie_net setDoNotTouch 0
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    set extra [odb::dbInst_create $block $master extra_tied_dff]
    foreach pin {CLK D SI SE} {
        [$extra findITerm $pin] connect $tie_net
    }
    run_case tied_non_spare fail $untimed_check
    odb::dbInst_destroy $extra
    $tie_net setDoNotTouch $tie_mark

    # Move a free spare flip-flop's clock onto a net that no tie drives
    set floating [odb::dbNet_create $block spare_floating]
    set moves [list [move_pin [free_spare SDFH] CLK $floating]]
    run_case spare_untied fail $untimed_check
    undo_moves $moves
    odb::dbNet_destroy $floating

    # Tie the clock of a used spare flip-flop to its cluster's low tie
    set flop [used_spare SDFH]
    set clock_net [[[$block findInst $flop] findITerm CLK] getNet]
    set moves [list [move_pin $flop CLK [tie_net_of $flop low]]]
    run_case used_clock_tied fail $untimed_check
    undo_moves $moves

    # Clock a free spare flip-flop from the leaf net of a used one
    set moves [list [move_pin [free_spare SDFH] CLK $clock_net]]
    run_case free_clocked fail $untimed_check
    undo_moves $moves

    # Leave a used NOR2 as the floorplan did: inputs on its cluster's low tie, output open
    set gate [used_spare NOR2]
    set moves {}
    foreach iterm [[$block findInst $gate] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [expr {[$iterm isOutputSignal] ? "NULL" : [tie_net_of $gate low]}]
        lappend moves [move_pin $gate [[$iterm getMTerm] getName] $net]
    }
    run_case used_left_tied fail $spare_check
    undo_moves $moves

    # Put an input of a free NAND2 on a signal net
    set moves [list [move_pin [free_spare NAND2] A [$block findNet scan_en]]]
    run_case free_connected fail $spare_check
    undo_moves $moves

    # Move the used NOR2 gate onto a free NAND2, which the used table then names
    set other [free_spare NAND2]
    set moves {}
    foreach pin {A B Y} {
        set gate_net [[[$block findInst $gate] findITerm $pin] getNet]
        set other_net [[[$block findInst $other] findITerm $pin] getNet]
        lappend moves [move_pin $gate $pin $other_net] [move_pin $other $pin $gate_net]
    }
    set faulty_path $flow_dir/reports/used_spares_wrong_type.tsv
    set source [open $used_path]
    set text [read $source]
    close $source
    set lines [split [string trimright $text \n] \n]
    set faulty [open $faulty_path w]
    foreach line $lines {
        set fields [split $line \t]
        if {[lindex $fields 0] eq $gate} {
            set inst [$block findInst $other]
            lassign [$inst getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            regexp {^spare_c\d+} $other cluster
            set fields [lreplace $fields 0 0 $other]
            set fields [lreplace $fields 2 5 $cluster [format %.3f [expr {$x / double($dbu)}]] \
                [format %.3f [expr {$y / double($dbu)}]] [$inst getOrient]]
        }
        puts $faulty [join $fields \t]
    }
    close $faulty
    run_case wrong_type fail [list check_spares_a1 $spare_table $faulty_path]
    undo_moves $moves

    # Check the stage again once restored
    run_case restored pass $untimed_check
    run_case spares_restored pass $spare_check
} else {
    # Check the stage as it is
    run_case as_built pass

    # Add a flip-flop outside the spare clusters, clocked by a spare cluster's tie
    set tie_net [$block findNet spare_c00_low]
    $tie_net setDoNotTouch 0
    set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    set extra [odb::dbInst_create $block $master extra_tied_dff]
    foreach pin {CLK D SI SE} {
        [$extra findITerm $pin] connect $tie_net
    }
    run_case tied_non_spare fail
    odb::dbInst_destroy $extra
    $tie_net setDoNotTouch 1

    # Move a spare flip-flop's clock onto a net that no tie drives
    set spare_clock [[$block findInst spare_c01_dff_0] findITerm CLK]
    set tie_net [$spare_clock getNet]
    $tie_net setDoNotTouch 0
    set floating [odb::dbNet_create $block spare_c01_floating]
    $spare_clock disconnect
    $spare_clock connect $floating
    run_case spare_untied fail
    $spare_clock disconnect
    $spare_clock connect $tie_net
    $tie_net setDoNotTouch 1
    odb::dbNet_destroy $floating

    # Check the stage again once restored
    run_case restored pass
}

if {$wrong} {
    error "check-untimed: $wrong cases got the wrong verdict"
}
puts "check-untimed: every case got its verdict"
