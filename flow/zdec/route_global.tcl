source [file join [file dirname [info script]] route_report.tcl]
top_stage_report global_route
