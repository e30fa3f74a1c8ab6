set lane_mode func
source [file join [file dirname [info script]] lane.sdc]
