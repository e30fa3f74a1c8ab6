# TOP ROWS
# Rows are cut around each lane's L, not its outline, so the notches keep their rows.
source [file join [file dirname [info script]] cover.tcl]
cover_lanes
source [file join [file dirname [info script]] .. common tapcell.tcl]
uncover_lanes
