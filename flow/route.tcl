# Global and detailed routing

source [file join [file dirname [info script]] setup.tcl]

error "the routing stage has no script yet; the flow ends at placement"
