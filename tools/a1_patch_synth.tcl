# Patch logic of stepping A1 onto the spare cell types

source flow/settings/platform.tcl

set patch_dir [lindex $argv 0]
set_thread_count 1

# Read the LVT cells at SS, and free only the types that the spare clusters hold
foreach lib [cell_libs SS] {
    if {[string match *_LVT_* $lib]} {
        read_liberty $lib
    }
}
set spare_types {INVx1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XNOR2x1 AO22x1 BUFx4}
set_dont_use -quiet *
unset_dont_use [lmap type $spare_types { string cat $type _ASAP7_75t_L }]

# Build for area, since each gate takes a spare cell
read_rtl -top a1_patch $patch_dir/a1_patch.v
synthesize -effort max -goal area
report_cell_usage > $patch_dir/cell_usage.rpt
write_netlist $patch_dir/a1_patch_mapped.v
