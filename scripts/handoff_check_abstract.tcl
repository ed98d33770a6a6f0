# Read-back of the hand-off abstract, models and physical netlist

source flow/settings/platform.tcl
source flow/settings/synth.tcl
source flow/settings/floorplan.tcl
source flow/settings/pins.tcl
source flow/settings/route.tcl

set handoff_dir $::env(HANDOFF_DIR)
set faults {}

proc fault {message} {
    global faults
    lappend faults $message
    puts "handoff-check: FAULT $message"
}

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Check that the abstract is complete, since the LEF reader takes a file cut after a macro's END
set lef_path $handoff_dir/$top.lef
set lef_file [open $lef_path]
set lef_text [read $lef_file]
close $lef_file
if {[lindex [split [string trim $lef_text] "\n"] end] ne "END LIBRARY"} {
    fault "$top.lef does not end with END LIBRARY"
}

# Read the kit and the abstract
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_lef $lef_path
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "handoff-check: $top.lef defines no macro $top"
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
if {[$master getType] ne "BLOCK"} {
    fault "$top is of class [$master getType], not BLOCK"
}

# Check the signal pins: at their fixed positions, which are those of release 1.0, and at the die edge
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {![llength $boxes]} {
        fault "pin $name has no shape"
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $name [list [$mterm getSigType] $boxes]
        continue
    }
    lappend signal_pins $name
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $pin_positions $name]} {
            fault "pin $name has no fixed position"
            continue
        }
        lassign [dict get $pin_positions $name] fixed_layer fixed_x fixed_y
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        if {$layer ne $fixed_layer || abs($x - $fixed_x) > 0.001 || abs($y - $fixed_y) > 0.001} {
            fault "pin $name is on $layer at $x $y, not at its fixed position"
        }
        if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < [$master getWidth] && [$box yMax] < [$master getHeight]} {
            fault "pin $name does not reach the die edge"
        }
    }
}

# Check the supply pins: VDD and VSS on M7 straps
foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $supply_pins $name]} {
        fault "no supply pin $name"
        continue
    }
    lassign [dict get $supply_pins $name] sig_type boxes
    set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
    if {$sig_type ne $use || $layers ne $max_routing_layer} {
        fault "supply pin $name is $sig_type on $layers"
    }
    dict set supply_pins $name [llength $boxes]
}
puts [format "handoff-check: %s.lef, %.3f x %.3f um, %d signal pins, %d VDD and %d VSS straps" $top \
    $width $height [llength $signal_pins] [dict get $supply_pins VDD] [dict get $supply_pins VSS]]

# Check the keep-out on each of its layers, against the size that the floorplan settings give
set tolerance 0.3
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
}
foreach layer $keepout_layers {
    set found 0
    foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        set box_width [microns [expr {[$box xMax] - [$box xMin]}]]
        set box_height [microns [expr {[$box yMax] - [$box yMin]}]]
        set centre [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
        if {[$box yMin] == 0 && abs($centre - $width / 2) <= $tolerance &&
            abs($box_width - $keepout_width) <= $tolerance && abs($box_height - $keepout_height) <= $tolerance} {
            set found 1
            set keepout_box [format "%.3f x %.3f um" $box_width $box_height]
        }
    }
    if {!$found} {
        fault "no keep-out obstruction of about [format {%.1f x %.1f} $keepout_width $keepout_height] um on $layer"
    }
}
if {[info exists keepout_box]} {
    puts "handoff-check: keep-out $keepout_box on [join $keepout_layers ,], obstructions on [join [dict keys $obstructions] ,]"
}

# Read the physical netlist on the kit's typical views and count the physical-only cells
foreach lib [concat [cell_libs TT] $macro_libs] {
    read_liberty $lib
}
read_verilog $handoff_dir/${top}_physical.v
link_design $top
set physical_cells [concat $fill_cells [list $tap_cell]]
set physical_count 0
set instance_count 0
foreach inst [[ord::get_db_block] getInsts] {
    incr instance_count
    if {[[$inst getMaster] getName] in $physical_cells} {
        incr physical_count
    }
}
set netlist_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {!$physical_count} {
    fault "${top}_physical.v holds no fill, tap or decap cell"
}
foreach name {VDD VSS} {
    if {$name ni $netlist_ports} {
        fault "${top}_physical.v has no port $name"
    }
}
set netlist_signals [lsearch -all -inline -not -regexp $netlist_ports {^(VDD|VSS)$}]
if {$netlist_signals ne [lsort $signal_pins]} {
    fault "the ports of ${top}_physical.v differ from the pins of $top.lef"
}
puts "handoff-check: ${top}_physical.v, $instance_count instances, $physical_count of them fill, tap and decap"

# Read each timing model and match its pins with the abstract's
foreach corner {SS TT FF} {
    set lib_path $handoff_dir/${top}_$corner.lib
    set lib_file [open $lib_path]
    set header [read $lib_file 2000]
    close $lib_file
    if {![string match "*estimate*" $header]} {
        fault "${top}_$corner.lib has no note on the macro estimates in its header"
    }
    read_liberty $lib_path
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {$cell eq ""} {
        fault "${top}_$corner.lib has no cell $top"
        continue
    }
    # Take the buses out, which the reader forms from the bit pins
    set lib_pins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
    set buses [lsort -unique [lmap bit [lsearch -all -inline $lib_pins {*\[*}] { regsub {\[.*} $bit {} }]]
    set lib_pins [lsort [lmap pin $lib_pins { if {$pin in $buses} continue; set pin }]]
    if {$lib_pins ne [lsort $signal_pins]} {
        fault "the pins of ${top}_$corner.lib differ from those of $top.lef"
    }
    puts "handoff-check: ${top}_$corner.lib, [llength $lib_pins] pins"
}

if {[llength $faults]} {
    puts "handoff-check: [llength $faults] faults in the abstract, models or physical netlist"
    exit 1
}
puts "handoff-check: abstract, models and physical netlist read back clean"
