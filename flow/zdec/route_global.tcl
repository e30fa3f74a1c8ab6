source [file join [file dirname [info script]] cover.tcl]
source [file join [file dirname [info script]] route_report.tcl]
top_stage_report global_route

# REPAIR AT GLOBAL ROUTE
# The flow's own repair here legalizes with the real lanes in place and would push the notch cells out,
# so the lanes are covered for the repair and the whole route is run again once they are back. The
# clock wires of the route change the tree's arrivals by a few tens of ps, which the tree's repair could
# not see.
# The SDC is read again, so that the port budgets count from the mean clock arrival of this route.
cover_lanes
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
check_placement -verbose
uncover_lanes

global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
top_stage_report global_route_repaired
