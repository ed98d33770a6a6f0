# Setup slack by path group

source flow/load.tcl
source flow/group_slack.tcl

set stage $::env(GROUP_SLACK_STAGE)

# Time as the stage does: ideal clocks with the scheduled latency before the tree, the built trees after
if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}
if {$stage in {route eco final}} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_group_slack $::env(FLOW_DIR)/reports $stage
