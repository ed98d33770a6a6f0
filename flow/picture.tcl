# Layout pictures

source flow/settings/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "layout"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Highlight group of each unit by instance name, the first match counting, and the legend
set units {
    {u_input_stage.* u_fe_reset.*}                      0
    {u_equalizer.g_ff_lane*}                            1
    {u_equalizer.g_fb_lane*}                            2
    {u_equalizer.*}                                     4
    {u_trellis.*}                                       5
    {u_output_stage.*}                                  3
    {u_register_port.* u_core_reset.* u_cfg_reset.*}    7
}
set legend {
    0 green      "input FIFOs"
    1 yellow     "FF lanes"
    2 cyan       "FB lanes"
    3 magenta    "output"
    7 blue       "register port"
    4 red        "adder tree, slicer"
    5 dark_green "trellis"
}

proc unit_group {name} {
    foreach {patterns group} $::units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return -1
}

# Show every layer, as the routed view has always been drawn
if {$view eq "layout"} {
    save_image -resolution $resolution $::env(PICTURE_PNG)
    exit
}

# The views below must run under openroad -gui, with QT_QPA_PLATFORM=offscreen, because highlights and
# labels are refused without the GUI.

# Spare cells: the routed layout with every spare cell highlighted in one colour and a legend below the
# die
if {$view eq "spares"} {
    set spare_group 1
    set spare_colour yellow
    set spares 0
    set clusters [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [[$inst getMaster] isBlock]} continue
        gui::highlight_inst $name $spare_group
        incr spares
        if {[regexp {^spare_c(\d+)_} $name -> number]} {
            dict incr clusters $number
        }
    }
    if {!$spares} {
        error "picture: no spare cells in $::env(PICTURE_DEF)"
    }
    set die [$block getDieArea]
    set die_width [expr {[$die xMax] / double($dbu)}]
    set die_height [expr {[$die yMax] / double($dbu)}]
    set label "spare cells, $spares in [dict size $clusters] clusters"
    add_label -position [list [expr {$die_width / 2}] -4.5] -anchor center -color $spare_colour -size 14 $label
    puts [format "picture: %-20s %6d cells in %s" "spare cells" $spares $spare_colour]
    puts "picture: [dict size $clusters] spare clusters"

    # Keep the cells, macros, keep-out and pins of the routed layout, and hide the supply grid, the wires
    # and the fill, which cover a cluster of 2.7 by 0.8 um at a quarter micron a pixel
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -resolution $resolution -area [list -1 -8 [expr {$die_width + 1}] [expr {$die_height + 1}]] \
        [file normalize $::env(PICTURE_PNG)]
    exit
}

# Name the unit of each cell. Synthesis keeps unit names on registers and clock gates only, so the
# other cells take the unit that most of their neighbours have, over nets of up to 40 pins.
set group_of [dict create]
set open {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set group [unit_group $name]
    if {$group >= 0} {
        dict set group_of $inst $group
    } else {
        lappend open $inst
    }
}
set neighbours [dict create]
foreach inst $open {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            lappend others [$other getInst]
        }
    }
    dict set neighbours $inst $others
}
puts "picture: [dict size $group_of] cells named by unit, [llength $open] placed by their neighbours"

for {set pass 0} {$pass < 30 && [llength $open]} {incr pass} {
    set still_open {}
    set found {}
    foreach inst $open {
        set votes [dict create]
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $group_of $other]} {
                dict incr votes [dict get $group_of $other]
            }
        }
        if {![dict size $votes]} {
            lappend still_open $inst
            continue
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        lappend found $inst $best
    }
    dict for {inst group} $found {
        dict set group_of $inst $group
    }
    set open $still_open
}
puts "picture: [llength $open] cells without a unit"

# Colour each cell by its unit, and write the legend in two rows below the die
set counts [dict create]
dict for {inst group} $group_of {
    gui::highlight_inst [$inst getName] $group
    dict incr counts $group
}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set column_width [expr {$die_width / 4}]
set index 0
foreach {group colour label} $legend {
    set x [expr {($index % 4 + 0.5) * $column_width}]
    set y [expr {$index < 4 ? -4.5 : -10.5}]
    add_label -position [list $x $y] -anchor center -color $colour -size 14 $label
    puts [format "picture: %-20s %6d cells in %s" $label [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}] $colour]
    incr index
}

# Hide the supply grid, the wires, fill and taps, and keep the macros and the keep-out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
save_image -resolution $resolution -area [list -1 -14 [expr {$die_width + 1}] [expr {$die_height + 1}]] \
    [file normalize $::env(PICTURE_PNG)]
