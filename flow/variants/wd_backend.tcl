# Revision wd: the low-power derivative's back-end settings

source [file join [file dirname [info script]] lp_backend.tcl]
