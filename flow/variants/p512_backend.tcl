# Revision p512: back-end settings

source [file join [file dirname [info script]] lp_backend.tcl]
