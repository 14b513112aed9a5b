# Top stage setup

source flow/top/settings.tcl
source flow/common/kit.tcl
source flow/common/hooks.tcl
file mkdir $build_dir/reports

# Take paths from make over the settings
foreach {name variable} {TOP_NETLIST netlist LANE_VIEWS lane_views} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}

# List the top's macros
set sram_masters {fakeram_256x64 fakeregfile_64x64}
set sram_lefs [lmap name $sram_masters { string cat $kit_dir/lef/ $name .lef }]
set sram_libs [lmap name $sram_masters { string cat $kit_lib_dir/ $name .lib }]

# Read libraries
# Standard cells come first, because the first Liberty sets the units (ps, fF).
# With flow_corners set, every corner is read as a named corner, the SRAMs'
# single typical view included. The macro views of each corner are kept for
# the shift mode's scenes.
proc read_top_libraries {} {
    global sram_libs lane_views
    uplevel #0 source flow/common/libraries.tcl
    foreach corner $::flow_corners {
        set lane_lib $lane_views/rxfe_lane_$corner.lib
        if {![file exists $lane_lib]} { error "top: $lane_lib is missing" }
        set files [concat $sram_libs [list $lane_lib]]
        set ::macro_liberty($corner) $files
        foreach file $files {
            if {[llength $::flow_corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

proc read_top_lefs {} {
    global kit_tech_lef kit_cell_lefs sram_lefs lane_views
    read_lef $kit_tech_lef
    foreach file $kit_cell_lefs { read_lef $file }
    foreach file $sram_lefs { read_lef $file }
    read_lef $lane_views/rxfe_lane.lef
}

# Load a saved stage
proc load_stage {name} {
    global build_dir
    set file $build_dir/$name.odb
    if {![file exists $file]} { error "top: $file is missing, so run its stage first" }
    read_db $file
    read_top_libraries
    puts "top: loaded $file"
}

# Save a stage
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "top: saved $build_dir/$name.odb and $name.def"
}
