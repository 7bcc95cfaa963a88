source [file join [file dirname [info script]] drivers.tcl]
source [file join [file dirname [info script]] unfence.tcl]
