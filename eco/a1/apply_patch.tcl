# Stepping A1 netlist patch on the A0 routed database

source flow/load.tcl
set block [ord::get_db_block]

# Read the connection edits
set edits {}
set edit_file [open $::env(PATCH_EDITS)]
while {[gets $edit_file line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    lappend edits [split $line \t]
}
close $edit_file

# Free the rewired spares and the tie nets that they leave, which the flow marked do-not-touch
set touched_nets {}
foreach edit $edits {
    lassign $edit action inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "apply_patch: instance $inst_name is missing"
    }
    $inst setDoNotTouch 0
    set old_net [[$inst findITerm $pin] getNet]
    if {$old_net ne "NULL"} {
        $old_net setDoNotTouch 0
        dict set touched_nets [$old_net getName] 1
    }
}

# Connect each pin to its new net
set created 0
foreach edit $edits {
    lassign $edit action inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        incr created
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched_nets $net_name 1
}
puts "apply_patch: [llength $edits] pins connected, $created nets created, [dict size $touched_nets] nets touched"

# Every pin of a used spare is on a net, and no net is left without a driver
foreach net_name [dict keys $touched_nets] {
    set net [$block findNet $net_name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1} {
        error "apply_patch: net $net_name has $drivers drivers"
    }
    if {$loads == 0 && ![string match spare_c*_* $net_name]} {
        puts "apply_patch: net $net_name drives nothing"
    }
}

# List the touched nets for the router
set touched [open $flow_dir/patch/touched_nets.txt w]
puts $touched [join [lsort [dict keys $touched_nets]] \n]
close $touched

# List the do-not-touch marks that stay, since the routed layout returns through DEF, which
# carries none
set marks [open $flow_dir/patch/dont_touch.tsv w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $marks "inst\t[$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $marks "net\t[$net getName]"
    }
}
close $marks

write_db $flow_dir/patch.odb
write_def $flow_dir/patch.def
write_verilog $flow_dir/patch.v
puts "apply_patch: $flow_dir/patch.odb, patch.def and patch.v written"

# Estimate the new paths before routing
estimate_parasitics -placement
foreach edit $edits {
    lassign $edit action inst_name pin net_name
    if {[string match *dff* $inst_name] && $pin eq "D"} {
        report_checks -through [get_pins $inst_name/D] -format end -digits 1
    }
}
report_checks -through [get_pins {u_register_port.read_hold[6]$_DFFE_PP_/D}] -digits 1 -fields {fanout cap slew}
