source flow/settings/common.tcl
source flow/settings/finish.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# PICTURE
# Supply nets are hidden so that the macros and the cell rows stay visible under the mesh.
if {[info exists ::env(IMAGE_WIDTH)]} {
    set image_width $::env(IMAGE_WIDTH)
}
save_image -width $image_width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
