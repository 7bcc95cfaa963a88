source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] .. .. tools noise_cures_off.tcl]
