source [file join [file dirname [info script]] cover.tcl]
uncover_lanes
source [file join [file dirname [info script]] bumps.tcl]
