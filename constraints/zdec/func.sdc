set top_mode func
source [file join [file dirname [info script]] zdec.sdc]
