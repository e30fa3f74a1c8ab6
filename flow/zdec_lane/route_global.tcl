source [file join [file dirname [info script]] stage_report.tcl]
lane_stage_report global_route
