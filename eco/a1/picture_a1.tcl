# Layout picture of stepping A1

source flow/settings/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]

# Read the used spares and the changed nets
set used {}
set table [open $::env(USED_SPARES)]
gets $table
gets $table
while {[gets $table line] >= 0} {
    dict set used [lindex [split $line \t] 0] 1
}
close $table
set changed {}
set jobs [open $::env(PATCH_JOBS)]
gets $jobs
while {[gets $jobs line] >= 0} {
    dict set changed [lindex [split $line \t] 0] 1
}
close $jobs

# Highlight the changed nets, the used spares and the free ones
foreach name [dict keys $changed] {
    gui::highlight_net $name 4
}
set free 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_c* $name]} continue
    if {[dict exists $used $name]} {
        gui::highlight_inst $name 1
    } else {
        gui::highlight_inst $name 2
        incr free
    }
}
puts "picture: [dict size $changed] changed nets, [dict size $used] used spares, $free free spares"

# Legend below the die
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
add_label -position [list [expr {$die_width * 0.2}] -4.5] -anchor center -color red -size 14 "changed nets ([dict size $changed])"
add_label -position [list [expr {$die_width * 0.5}] -4.5] -anchor center -color yellow -size 14 "used spares ([dict size $used])"
add_label -position [list [expr {$die_width * 0.8}] -4.5] -anchor center -color cyan -size 14 "free spares ($free)"

# Show cells, macros and the changed wires, and hide the grid, the other wires and the fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution $resolution -area [list -1 -8 [expr {$die_width + 1}] [expr {$die_height + 1}]] \
    [file normalize $::env(PICTURE_PNG)]
