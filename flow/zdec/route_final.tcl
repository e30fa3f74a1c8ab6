source [file join [file dirname [info script]] route_report.tcl]

# EXTRACTED TIMING
# The final report reads the SPEF once; each corner reads it again, so that the fast corner's hold is
# timed with the extracted wires too.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
top_stage_report final
