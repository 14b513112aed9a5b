# Lane pins from an earlier floorplan

# Read every pin's layer, shape and place
set source_file [open $pin_source_def]
set source_text [read $source_file]
close $source_file
set pin_section [lindex [regexp -inline {PINS [0-9]+ ;(.*?)END PINS} $source_text] 1]
set source_units [lindex [regexp -inline {UNITS DISTANCE MICRONS ([0-9]+)} $source_text] 1]
set pattern {- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\s+\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) \S+ ;}
set placed 0
foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $pin_section] {
    set centre_x [expr {double($x + ($x1 + $x2) / 2.0) / $source_units}]
    set centre_y [expr {double($y + ($y1 + $y2) / 2.0) / $source_units}]
    set width [expr {double($x2 - $x1) / $source_units}]
    set height [expr {double($y2 - $y1) / $source_units}]
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -pin_size [list $width $height]
    incr placed
}

# Stop unless every port has its old place
set port_count [llength [concat [all_inputs] [all_outputs]]]
if {$placed != $port_count} {
    error "floorplan: placed $placed pins from $pin_source_def, but the netlist has $port_count ports"
}
puts "floorplan: $placed pins placed as in $pin_source_def"
