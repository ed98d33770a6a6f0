# Routing of the nets that stepping A1 changes, with every other net held

source flow/settings/platform.tcl
set patch_dir $::env(PATCH_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $patch_dir/patch_cut.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the routing jobs
set new_nets {}
set branches {}
set jobs [open $patch_dir/jobs.tsv]
gets $jobs
while {[gets $jobs line] >= 0} {
    lassign [split $line \t] net kind layer tap kept pins
    if {$kind in {new renew}} {
        dict set new_nets $net 1
    } else {
        dict lappend branches $net [list $layer $tap $kept $pins]
    }
}
close $jobs

# Turn the wires of a net into fixed special wires
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    set count 0
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# Hold every net that the patch leaves, and the kept wires of the changed ones
set held 0
set shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $new_nets $name]} continue
    incr shapes [hold_wire $net]
    if {![dict exists $branches $name]} {
        $net setSpecial
        incr held
    }
}
puts "route_patch: $held nets held, $shapes wire shapes made fixed"

# Each changed net keeps its wires as fixed shapes, and the router joins its added pins to a tap
# on those wires. Its kept pins leave it for this session, because the kept wires join them.
set taps 0
dict for {name jobs} $branches {
    set net [$block findNet $name]
    foreach job $jobs {
        lassign $job layer_name tap kept pins
        foreach pin [split $kept] {
            if {$pin eq ""} continue
            set slash [string last / $pin]
            set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
        set layer [$tech findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
        lassign $tap x y
        set bterm [odb::dbBTerm_create $net a1_tap_$taps]
        $bterm setIoType INOUT
        $bterm setSigType SIGNAL
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        $bpin setPlacementStatus FIRM
        incr taps
    }
}
puts "route_patch: [dict size $new_nets] new nets, $taps taps on [dict size $branches] changed nets"

# Route the changed nets on M2 to M4
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $patch_dir/route_drc.rpt -verbose 1
write_def $patch_dir/routed_jobs.def
puts "route_patch: $patch_dir/routed_jobs.def written"
