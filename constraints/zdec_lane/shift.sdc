set lane_mode shift
source [file join [file dirname [info script]] lane.sdc]
