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
# The overview leaves out every wire and draws at 80 nm a pixel, because the
# viewer skips standard cells that would come out smaller than a pixel.
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "floorplan"}]
set options {-width 1200}
if {$view eq "placement"} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
} elseif {$view eq "overview"} {
    set options {-resolution 0.08}
    foreach kind {Power Ground Signal Clock} {
        lappend options -display_option [list Nets/$kind false]
    }
}
save_image {*}$options $image_file
puts "picture: wrote $image_file"
