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

# Open the inferred clock gates in scan shift. Synthesis ties their test enable low, so the registers
# behind them would miss shift clocks whenever their functional enable is off. The wrappers' own gates
# keep test_mode.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set tie_net [$test_pin getNet]
    if {$tie_net eq "NULL" || [$tie_net getName] eq $test_mode_port} continue
    set tie_driver [$tie_net getFirstOutput]
    if {$tie_driver eq "NULL" || ![string match TIELO* [[[$tie_driver getInst] getMaster] getName]]} continue
    $test_pin disconnect
    $test_pin connect $scan_enable_net
    incr opened
}

# Remove the tie cells that no longer drive anything
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set tie_net [[$inst findITerm L] getNet]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$tie_net ne "NULL"} {
        odb::dbNet_destroy $tie_net
    }
}
puts "scan: $opened inferred clock gates take scan_en as their test enable"
