# Clean-up route of the changed nets on the spliced A1 layout

source flow/settings/platform.tcl
set patch_dir $::env(PATCH_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $patch_dir/routed.def
set block [ord::get_db_block]

# Read the changed nets
set jobs {}
set job_file [open $patch_dir/jobs.tsv]
gets $job_file
while {[gets $job_file line] >= 0} {
    dict set jobs [lindex [split $line \t] 0] 1
}
close $job_file

# Turn the wires of a net into fixed special wires
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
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
    }
    odb::dbWire_destroy $wire
}

# Report whether a net has wire or vias on M5 and above
proc upper_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] >= 5} {
            return 1
        }
    }
    return 0
}

# Hold every net but the changed ones that stay below M5. The router then mends the joins of the
# new branches where they meet kept wires, and moves nothing else.
set held 0
set open_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $jobs [$net getName]] && ![upper_wire $net]} {
        incr open_nets
        continue
    }
    hold_wire $net
    $net setSpecial
    incr held
}
puts "repair_patch: $held nets held, $open_nets changed nets open to the router"

detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $patch_dir/repair_drc.rpt -verbose 1 -no_timing -skip_antennas
write_def $patch_dir/repaired_jobs.def
puts "repair_patch: $patch_dir/repaired_jobs.def written"
