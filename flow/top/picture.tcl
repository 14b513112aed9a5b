# Top layout picture

source flow/top/setup.tcl
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_IMAGE)

read_top_lefs
read_def $def_file

# Show the grid on a floorplan and the cells on a placement
set options {}
if {[info exists ::env(PICTURE_VIEW)] && $::env(PICTURE_VIEW) eq "placement"} {
    set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -width 1800 {*}$options $image_file
puts "picture: wrote $image_file"
