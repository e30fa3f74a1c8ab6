set top_mode bist
source [file join [file dirname [info script]] zdec.sdc]
