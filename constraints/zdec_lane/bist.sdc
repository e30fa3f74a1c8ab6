set lane_mode bist
source [file join [file dirname [info script]] lane.sdc]
