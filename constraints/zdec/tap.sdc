set top_mode tap
source [file join [file dirname [info script]] zdec.sdc]
