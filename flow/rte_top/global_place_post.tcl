source [file join [file dirname [info script]] drivers.tcl]
source [file join [file dirname [info script]] reset_buffers.tcl]
source [file join [file dirname [info script]] revision.tcl]
source [file join [file dirname [info script]] unfence.tcl]
