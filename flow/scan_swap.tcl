# Scan flop swap

source flow/settings/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable_net
}

# Swap each flop for its scan twin
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF\w+?)(_ASAP7_75t_\w+)$} $master_name -> base suffix]} continue
    if {![dict exists $scan_twins $base]} {
        incr kept
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]$suffix]

    # Replace the flop under its own name. swapMaster refuses a master with more pins.
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }

    # Connect SE to scan_en. Until the chains are stitched, SI takes the flop's own QN, which loads the
    # flop as a chain link will.
    [$inst findITerm SE] connect $scan_enable_net
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block "[$inst getName]_qn"]
        [$inst findITerm QN] connect $output_net
    }
    [$inst findITerm SI] connect $output_net
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept flops without a scan twin kept"
