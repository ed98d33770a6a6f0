# Untimed-pin check on faulty copies

source flow/load.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set report $flow_dir/reports/untimed_faults.rpt
set wrong 0

proc run_case {name expected} {
    global report wrong
    set verdict [expr {[catch {check_constraints $report} message] ? "fail" : "pass"}]
    puts "check-untimed: $name $verdict (must $expected)"
    if {$verdict eq "fail"} {
        puts "    [lindex [split $message \n] 0]"
    }
    if {$verdict ne $expected} {
        incr wrong
    }
}

# Check the stage as it is
run_case as_built pass

# Add a flip-flop outside the spare clusters, clocked by a spare cluster's tie
set tie_net [$block findNet spare_c00_low]
$tie_net setDoNotTouch 0
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set extra [odb::dbInst_create $block $master extra_tied_dff]
foreach pin {CLK D SI SE} {
    [$extra findITerm $pin] connect $tie_net
}
run_case tied_non_spare fail
odb::dbInst_destroy $extra
$tie_net setDoNotTouch 1

# Move a spare flip-flop's clock onto a net that no tie drives
set spare_clock [[$block findInst spare_c01_dff_0] findITerm CLK]
set tie_net [$spare_clock getNet]
$tie_net setDoNotTouch 0
set floating [odb::dbNet_create $block spare_c01_floating]
$spare_clock disconnect
$spare_clock connect $floating
run_case spare_untied fail
$spare_clock disconnect
$spare_clock connect $tie_net
$tie_net setDoNotTouch 1
odb::dbNet_destroy $floating

# Check the stage again once restored
run_case restored pass

if {$wrong} {
    error "check-untimed: $wrong cases got the wrong verdict"
}
puts "check-untimed: every case got its verdict"
