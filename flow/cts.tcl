# Clock trees of mammoth_dfe

source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/clock_arrivals.tcl
source constraints/skew_schedule.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# Drop the scheduled latency that placement timed with. The tree builder does not read it, and left in
# it would hold the macro clocks ideal while their branch is tuned.
dict for {group entry} $skew_schedule {
    unset_clock_latency [get_pins [dict get $entry pins]]
}

proc to_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc add_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    return $inst
}

# Find the keep-out, the core_clk pin and the die centre
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
set keepout_top [expr {[$keepout yMax] / double($dbu) + $trunk_clearance}]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Take the macro clock gates off core_clk until the register trees stand. Each gate is sized up and
# moved to its macro's clock pins, because the gate drives both pins and its delay is part of the offset.
set core_net [$block findNet core_clk]
set macro_gates {}
set gate_pins [dict create]
foreach pin_name [dict get $skew_schedule macro_clocks pins] {
    lassign [split $pin_name /] inst_name pin
    set gate [[[[[$block findInst $inst_name] findITerm $pin] getNet] getFirstOutput] getInst]
    if {$gate ni $macro_gates} {
        lappend macro_gates $gate
    }
    dict lappend gate_pins [$gate getName] $pin_name
}
foreach gate $macro_gates {
    set gclk_net [[$gate findITerm GCLK] getNet]
    set pin_box [[lindex [lsearch -all -inline -not [$gclk_net getITerms] [$gclk_net getFirstOutput]] 0] getBBox]
    set macro_pin_x [expr {[$pin_box xMin] / double($dbu)}]
    set macro_pin_y [expr {[$pin_box yMin] / double($dbu)}]
    [$gate findITerm CLK] disconnect
    $gate swapMaster [$db findMaster $macro_gate_cell]
    $gate setLocation [$pin_box xMin] [$pin_box yMin]
    insert_buffer -buffer_cell $macro_pin_buffer -net [get_nets [$gclk_net getName]] \
        -location [list $macro_pin_x $macro_pin_y] \
        -buffer_name macro_clock_pins -net_name macro_clock_pins_net
}
detailed_placement
puts "cts: [llength $macro_gates] macro clock gates held apart as $macro_gate_cell"

# Build the trunk: root beside the pin north of the keep-out, a middle buffer at the centre line, and
# the tap buffer at the die centre
set sinks [$core_net getITerms]
set root [add_buffer core_clk_root $trunk_buffer $pin_x $keepout_top $core_net]
set middle [add_buffer core_clk_middle $trunk_buffer $centre_x $keepout_top [[$root findITerm Y] getNet]]
set tap [add_buffer core_clk_tap $trunk_buffer $centre_x $centre_y [[$middle findITerm Y] getNet]]
set tap_net [[$tap findITerm Y] getNet]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
set trunk_nets [list core_clk core_clk_root_out core_clk_middle_out]
puts [format "cts: trunk from the pin at x %.2f um to the centre at %.2f %.2f um, %d sinks on the tap" \
    $pin_x $centre_x $centre_y [llength $sinks]]

# Legalize the trunk and hold it in place
detailed_placement
foreach inst [list $root $middle $tap] {
    $inst setPlacementStatus FIRM
}

# Route the trunk on the upper layers at double width and spacing
create_ndr -name $trunk_rule -width [list $trunk_rule_layers $trunk_rule_scale] -spacing [list $trunk_rule_layers $trunk_rule_scale]
foreach net $trunk_nets {
    assign_ndr -ndr $trunk_rule -net $net
}
source $::env(TRUNK_LAYER_HOOK)

# Build the register trees below the tap, behind every clock gate, and for fe_clk and cfg_clk

# Clone each inferred clock gate for its registers that lie far from the others. Synthesis shares
# one gate between registers of one enable, which placement can put at opposite ends of the die, and
# the routed wire to a far register then breaks the clock-pin slew limit. A clone is a leaf of the
# tree like its original, so the tree builder balances both.
set clones 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} continue
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set middle [expr {[llength $sinks] / 2}]
    set median_x [lindex [lsort -integer -index 1 $sinks] $middle 1]
    set median_y [lindex [lsort -integer -index 2 $sinks] $middle 2]
    set far {}
    foreach sink $sinks {
        lassign $sink iterm x y
        if {(abs($x - $median_x) + abs($y - $median_y)) / double($dbu) > $gate_reach} {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue
    incr clones
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_far"]
    foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set far_net [odb::dbNet_create $block "[$inst getName]_far_gclk"]
    $far_net setSigType CLOCK
    [$clone findITerm GCLK] connect $far_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $far_net
    }
    $clone setPlacementStatus PLACED
}
global_connect
puts "cts: $clones clock gates cloned for registers over $gate_reach um from the others"

# Move each inferred clock gate to the middle of its registers
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
detailed_placement

# Clock gates are leaves of these trees, with their own delay counted. Each inferred gate drives at
# most seven registers, so the nets behind them need no tree of their own. Gates whose output is slow
# are sized up and the trees built again, so that the balance counts the new sizes. A gate that is
# still slow at the largest size gets a tree behind it.
set clock_nets [list [$tap_net getName] fe_clk cfg_clk]

for {set round 0} {$round < 5} {incr round} {
    puts "cts: building trees on [llength $clock_nets] nets"
    clock_tree_synthesis -clk_nets $clock_nets -buf_list $tree_buffers -max_skew $tree_max_skew
    set_propagated_clock [all_clocks]
    detailed_placement
    estimate_parasitics -placement
    set resized 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set size [lsearch $gate_sizes $master]
        if {$size < 0 || $inst in $macro_gates} continue
        set gate_net [[[$inst findITerm GCLK] getNet] getName]
        if {[get_property [get_pins [$inst getName]/GCLK] slew_max] <= $gate_slew_aim || $gate_net in $clock_nets} continue
        if {$size < [llength $gate_sizes] - 1} {
            $inst swapMaster [$db findMaster [lindex $gate_sizes [expr {$size + 1}]]]
        } else {
            lappend clock_nets $gate_net
        }
        incr resized
    }
    puts "cts: $resized clock gates sized up or given a tree for their slew"
    if {!$resized} break
}

# Hang the macro clock gates on the tap through one buffer for each column
set macro_root [add_buffer macro_clock_root $macro_root_buffer $centre_x $centre_y $tap_net]
set macro_net [[$macro_root findITerm Y] getNet]
foreach gate $macro_gates {
    [$gate findITerm CLK] connect $macro_net
}
set columns {}
foreach gate [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $macro_gates] {
    set x [expr {[lindex [$gate getLocation] 0] / double($dbu)}]
    if {[llength $columns] && $x - [lindex $columns end 0] < $macro_group_reach} {
        lset columns end 1 [concat [lindex $columns end 1] [list $gate]]
    } else {
        lappend columns [list $x [list $gate]]
    }
}
set groups {}
set index 0
foreach column $columns {
    set gates [lindex $column 1]
    set xs [lmap gate $gates { expr {[lindex [$gate getLocation] 0] / double($dbu)} }]
    set ys [lmap gate $gates { expr {[lindex [$gate getLocation] 1] / double($dbu)} }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set pins [lmap gate $gates { get_pins [$gate getName]/CLK }]
    set buffer [insert_buffer -buffer_cell $macro_group_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name macro_clock_group$index -net_name macro_clock_group${index}_net]
    set macro_pins {}
    foreach gate $gates {
        foreach pin_name [dict get $gate_pins [$gate getName]] {
            lappend macro_pins [get_pins $pin_name]
        }
    }
    lappend groups [dict create name [get_name $buffer] head [get_name $buffer] x $x y $y pins $macro_pins delays 0]
    incr index
}
puts "cts: macro clock gates in [llength $groups] column groups"

# Mean register arrival at each corner
proc register_means {} {
    lmap corner $::corners { lindex [arrival_spread $::register_pins core_clk $corner] 0 }
}

# Offset of each group against the mean register arrival, in ps, at each corner
proc group_offsets {groups {means {}}} {
    if {![llength $means]} {
        set means [register_means]
    }
    set offsets {}
    foreach corner $::corners register_mean $means {
        foreach group $groups {
            set group_mean [lindex [arrival_spread [dict get $group pins] core_clk $corner] 0]
            dict lappend offsets [dict get $group name] [expr {$group_mean - $register_mean}]
        }
    }
    return $offsets
}

# Tune each group with delay buffers until its offset at SS is within half a delay buffer of the aim,
# then take the size of its group buffer that lands nearest. A group that is late with no delay moves the
# whole branch one trunk node up.
if {[lindex $corners 0] ne "slow"} {
    error "cts: the macro branch is tuned at SS, which must be the first corner"
}
set hang_nets [list core_clk_middle_out core_clk_root_out core_clk]
set written [dict get $skew_schedule macro_clocks offset_ps]
set aim [expr {$macro_aim_slow - [lindex $macro_route_shift 0]}]
set register_pins [register_clock_pins core_clk]
proc tune_macro_branch {stage} {
    global groups hang_nets aim macro_aim_tolerance macro_delay_buffer macro_root block
    for {set round 0} {$round < 24} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set offsets [group_offsets $groups]
        set changed 0
        set late 0
        set tuned {}
        foreach group $groups {
            set name [dict get $group name]
            set both [dict get $offsets $name]
            set centre [lindex $both 0]
            puts [format "cts: %s round %d, %s offset %s ps (aim %.1f at SS), %d delay buffers" $stage $round \
                $name [join [lmap value $both { format %.1f $value }] " / "] $aim [dict get $group delays]]
            if {$centre < $aim - $macro_aim_tolerance} {
                # Free the held head for the insertion, and hold both again after it
                set head [dict get $group head]
                unset_dont_touch [get_cells $head]
                set delay [insert_buffer -buffer_cell $macro_delay_buffer -load_pins [get_pins $head/A] \
                    -location [list [dict get $group x] [dict get $group y]] \
                    -buffer_name ${name}_delay -net_name ${name}_delay_net]
                set_dont_touch $delay
                set_dont_touch [get_cells $head]
                dict set group head [get_name $delay]
                dict incr group delays
                set changed 1
            } elseif {$centre > $aim + $macro_aim_tolerance && [dict get $group delays] == 0} {
                set late 1
            }
            lappend tuned $group
        }
        set groups $tuned
        if {$late && [llength $hang_nets]} {
            set hang_net [lindex $hang_nets 0]
            set hang_nets [lrange $hang_nets 1 end]
            [$macro_root findITerm A] disconnect
            [$macro_root findITerm A] connect [$block findNet $hang_net]
            puts "cts: macro branch moved up to $hang_net"
            continue
        }
        if {!$changed} {
            break
        }
    }
    size_macro_root $stage
    size_macro_groups $stage
    return $round
}

# Least distance inside the window of the written offset, at SS and FF, that a group's offsets at the
# tree will keep once routed
proc window_margin {both} {
    global written macro_route_shift macro_offset_window
    set margins [lmap offset $both shift $macro_route_shift {
        expr {$macro_offset_window - abs($offset + $shift - $written)}
    }]
    tcl::mathfunc::min {*}$margins
}

# Size the branch's root buffer so that the latest group comes earliest, since the group buffers'
# sizes can make a group later more than earlier
proc size_macro_root {stage} {
    global groups macro_root_sizes macro_root db
    detailed_placement
    estimate_parasitics -placement
    set means [register_means]
    set held [$macro_root isDoNotTouch]
    unset_dont_touch [get_cells [$macro_root getName]]
    set best ""
    foreach size $macro_root_sizes {
        $macro_root swapMaster [$db findMaster $size]
        set latest [tcl::mathfunc::max {*}[lmap {name both} [group_offsets $groups $means] { lindex $both 0 }]]
        if {$best eq "" || $latest < $best_latest} {
            set best $size
            set best_latest $latest
        }
    }
    $macro_root swapMaster [$db findMaster $best]
    if {$held} {
        set_dont_touch [get_cells [$macro_root getName]]
    }
    puts [format "cts: %s, macro branch root sized %s, latest group %.1f ps at SS" $stage $best $best_latest]
}

# Size each group buffer for the widest margin inside the window at both corners. The groups share
# the load of the branch's root buffer, so each is sized with the others as they stand, and the round
# is made twice.
proc size_macro_groups {stage} {
    global groups macro_group_sizes db block
    detailed_placement
    estimate_parasitics -placement
    set means [register_means]
    foreach group $groups {
        unset_dont_touch [get_cells [dict get $group name]]
    }
    for {set round 0} {$round < 2} {incr round} {
        foreach group $groups {
            set name [dict get $group name]
            set inst [$block findInst $name]
            set best ""
            foreach size $macro_group_sizes {
                $inst swapMaster [$db findMaster $size]
                set margin [window_margin [dict get [group_offsets [list $group] $means] $name]]
                if {$best eq "" || $margin > $best_margin} {
                    set best $size
                    set best_margin $margin
                }
            }
            $inst swapMaster [$db findMaster $best]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    dict for {name both} [group_offsets $groups] {
        set_dont_touch [get_cells $name]
        puts [format "cts: %s, %s sized %s, offset %s ps, %.1f ps inside the window once routed" $stage $name \
            [[[$block findInst $name] getMaster] getName] [join [lmap value $both { format %.1f $value }] " / "] \
            [window_margin $both]]
    }
}
tune_macro_branch before

# Hold the macro branch as tuned
foreach inst [$block getInsts] {
    if {[string match macro_clock* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
set_dont_touch [get_cells {core_clk_root core_clk_middle core_clk_tap}]

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Repair setup, then hold at SS and FF
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement

# Tune the macro branch again, since repair moved the register arrivals, and repair hold once more
tune_macro_branch after
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
check_placement -verbose

# Report the trees and the macro offsets
estimate_parasitics -placement
foreach corner $corners {
    foreach clock {core_clk fe_clk cfg_clk} {
        lassign [arrival_spread [register_clock_pins $clock] $clock $corner] mean least most
        puts [format "cts: %s at %s, register arrival mean %.1f, least %.1f, most %.1f ps" $clock $corner $mean $least $most]
    }
}
dict for {name both} [group_offsets $groups] {
    puts [format "cts: %s realized offset %s ps against %.0f" $name [join [lmap value $both { format %.1f $value }] " / "] $written]
}

# Connect the supplies of the new cells
global_connect

# Check the stage
source flow/checks.tcl
source flow/settings/floorplan.tcl
check_constraints $flow_dir/reports/cts_check_setup.rpt
check_macros $macro_orientations
check_supplies 0
check_spares $flow_dir/reports/spare_cells.tsv

# Report setup and hold
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $flow_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 \
    > $flow_dir/reports/cts_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source flow/group_slack.tcl
report_group_slack $flow_dir/reports cts
source flow/summary.tcl
write_summary $flow_dir/reports/cts_summary.txt
check_slvt_share $flow_dir/reports/cts_summary.txt $slvt_share_limit

# Save the stage
write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
write_verilog $flow_dir/cts.v
