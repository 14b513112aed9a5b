# Timing libraries and wire values

# Read one corner, or several as named corners for repairs at both ends
if {[info exists flow_corners]} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        foreach lib [kit_liberty $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    if {![info exists flow_corner]} {
        set flow_corner slow
    }
    foreach lib [kit_liberty $flow_corner] {
        read_liberty $lib
    }
    set flow_corners [list $flow_corner]
}

# Wire estimates
# The platform's clock wire value assumes thin layers. The lane's trunks run
# on M5, so clock nets take M5's values.
source $kit_rc_file
set_wire_rc -clock -layer M5
