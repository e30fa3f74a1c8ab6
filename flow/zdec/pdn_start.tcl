# LANE COVERS
# The grid generator keeps its vias off every macro's outline, which left the rails in the notches without
# a via to the M7 straps. The lanes are covered while the grid is built, so that the notches get their vias.
source [file join [file dirname [info script]] cover.tcl]
cover_lanes
