set lane_mode capture
source [file join [file dirname [info script]] lane.sdc]
