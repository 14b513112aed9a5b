# Layout picture

source flow/common/kit.tcl
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_IMAGE)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}

# Read the LEFs of macros and hardened blocks
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $def_file

# Show the grid on a floorplan and the cells on a placement
set options {}
if {[info exists ::env(PICTURE_VIEW)] && $::env(PICTURE_VIEW) eq "placement"} {
    set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -width 1200 {*}$options $image_file
puts "picture: wrote $image_file"
