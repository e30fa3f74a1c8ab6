source [file join [file dirname [info script]] cover.tcl]
uncover_lanes

# PLACEMENT CHECK
# With the real lanes back, the legalizer's own check reads each lane by its outline. Its verdict is
# recorded, not enforced, because the top's own check judges the cells against the L.
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_place_check.rpt} faults]} {
  puts "placement: check_placement with the lanes in place stopped: $faults"
} else {
  puts "placement: check_placement with the lanes in place reports $faults faults"
}
