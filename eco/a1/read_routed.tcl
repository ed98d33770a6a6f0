# Routed A1 layout from the spliced DEF

source flow/settings/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(ROUTED_DEF)
write_db $::env(ROUTED_DB)
puts "read_routed: $::env(ROUTED_DB) written"
