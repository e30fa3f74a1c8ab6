# SPINE ROUTE TRIAL
# A global route of the placed top, before the clock tree, to see whether the spine and the pockets hold
# the top's wiring on M2 to M7.
read_db $::env(TOP_ODB)
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(ROUTE_REPORT) -verbose
