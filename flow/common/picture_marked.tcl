# Layout picture with marked cells

source flow/common/kit.tcl
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_IMAGE)
set marks_file $::env(PICTURE_MARKS_DRAW)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $def_file

# Frame the die with a fixed margin
# The area is given rather than left to the viewer, so that a cell's
# location maps to a known pixel of the image.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set resolution 0.08
set margin 9.0
set left [expr {[$die xMin] / double($dbu) - $margin}]
set bottom [expr {[$die yMin] / double($dbu) - $margin}]
set right [expr {[$die xMax] / double($dbu) + $margin}]
set top [expr {[$die yMax] / double($dbu) + $margin}]

# Draw the cells without wires
set options [list -resolution $resolution -area [list $left $bottom $right $top]]
foreach kind {Power Ground Signal Clock} {
    lappend options -display_option [list Nets/$kind false]
}
save_image {*}$options $image_file
puts "picture: wrote $image_file"

# Write the marks of every listed cell, one colour a list
# A cell is a few pixels wide at this resolution, so each one gets a mark of
# fixed size with a dark rim that stays visible after the image is scaled. A
# ring lets a mark of an earlier list show through where cells of two lists
# sit side by side.
set radius [expr {2.2 / $resolution}]
set rim [expr {0.5 / $resolution}]
set draw [open $marks_file w]
foreach {list_file colour shape} $::env(PICTURE_MARKS) {
    set stream [open $list_file]
    set names [split [string trim [read $stream]] "\n"]
    close $stream

    # Find every cell's centre in pixels
    set circles {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts stderr "picture: $name of $list_file is not in $def_file"
            exit 1
        }
        set box [$inst getBBox]
        set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $left) / $resolution}]
        set y [expr {($top - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / $resolution}]
        lappend circles [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + $radius}] $y]
    }

    # Draw discs, or rings over a wider dark ring
    if {$shape eq "ring"} {
        puts $draw "fill none stroke black stroke-width [expr {3.2 * $rim}]"
        puts $draw [join $circles "\n"]
        puts $draw "stroke '$colour' stroke-width [expr {1.6 * $rim}]"
    } else {
        puts $draw "fill '$colour' stroke black stroke-width $rim"
    }
    puts $draw [join $circles "\n"]
    puts "picture: marked [llength $names] cells of $list_file with ${colour} ${shape}s"
}
close $draw
puts "picture: wrote $marks_file"
