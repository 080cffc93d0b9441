# Low-power derivative: back-end settings

source [file join [file dirname [info script]] compact_backend.tcl]
