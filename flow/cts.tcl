# Clock tree

source [file join [file dirname [info script]] setup.tcl]

error "the clock tree stage has no script yet; the flow ends at placement"
