# Layout picture

source flow/settings/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the layout without a window, which draws every layer
save_image -resolution 0.1 $::env(PICTURE_PNG)
