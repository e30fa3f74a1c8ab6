set top_mode capture
source [file join [file dirname [info script]] zdec.sdc]
