# ROUTING REPORT
set drc_count 0
set drc_report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $drc_report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr drc_count
  }
}
close $drc_report
puts "STAGE detail_route drc $drc_count"

source [file join [file dirname [info script]] cover.tcl]
source [file join [file dirname [info script]] route_report.tcl]
source [file join [file dirname [info script]] route_eco.tcl]

# FILL
# The flow's own fill step checks the placement with the real lanes in place, which reads every notch
# cell as an overlap, so fill goes in here with the lanes covered.
cover_lanes
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
uncover_lanes
