# Scan chain stitching

source flow/settings/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc is_first_stage {name} {
    set name [string map {\\ {}} $name]
    return [regexp $::synchronizer_first_stage $name]
}

# Leave out the spare flip-flops, whose clock a tie cell holds
proc tied_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# Sort the scan flops by clock domain
set domains [dict create]
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[tied_spare $inst]} {
        incr spare_flops
        continue
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $scan_chains $port]} {
        error "scan: [$inst getName] has no clock of a chain (found '$port')"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Split each domain into bands of equal count from south to north, one a chain, and snake each band
# through strips of a few rows, west to east and back
set chains [dict create]
dict for {clock indices} $scan_chains {
    set flops [lsort -real -index 2 [dict get $domains $clock]]
    set count [llength $flops]
    set chain_count [llength $indices]
    for {set band 0} {$band < $chain_count} {incr band} {
        set first [expr {$band * $count / $chain_count}]
        set last [expr {($band + 1) * $count / $chain_count - 1}]
        set members [lrange $flops $first $last]
        set base_y [lindex $members 0 2]
        set keyed {}
        foreach flop $members {
            lassign $flop inst x y
            set strip [expr {int(($y - $base_y) / $scan_strip_height)}]
            set along [expr {$strip % 2 ? -$x : $x}]
            lappend keyed [list $strip $along $inst]
        }
        set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
        set order [lmap item $keyed { lindex $item 2 }]

        # Keep a synchronizer's first stage off the chain end, where its output would reach a port
        set end [expr {[llength $order] - 1}]
        set swap $end
        while {$swap > 0 && [is_first_stage [[lindex $order $swap] getName]]} {
            incr swap -1
        }
        if {$swap != $end} {
            set moved [lindex $order $swap]
            set order [lreplace $order $swap $swap]
            lappend order $moved
        }
        dict set chains [lindex $indices $band] $order
    }
}

# Stitch each chain from its scan_in port to its scan_out port, through the port buffers
set links 0
dict for {index order} $chains {
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [lsearch -all -inline -not [$in_net getITerms] [$in_net getFirstOutput]]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set in_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set source_net $in_net
    foreach inst $order {
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $source_net
        set source_net [[$inst findITerm QN] getNet]
        incr links
    }

    # Move the scan_out buffer off its tie cell and onto the last flop
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set driver [[$out_port getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set out_pin [[$driver getInst] findITerm A]
        set tie_net [$out_pin getNet]
        $out_pin disconnect
        $out_pin connect $source_net
    } else {
        set tie_net [$out_port getNet]
        $out_port disconnect
        $out_port connect $source_net
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
    set head [lindex $order 0]
    set tail [lindex $order end]
    puts [format "scan: chain %d on %s, %d flops, from %s to %s" $index \
        [dict keys [dict filter $scan_chains script {clock members} { expr {$index in $members} }]] \
        [llength $order] [$head getName] [$tail getName]]
}
puts "scan: $links flops stitched into [dict size $chains] chains, $spare_flops spare flip-flops left off"
