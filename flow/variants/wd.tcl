# Revision wd: the low-power derivative's settings, since its cells join that layout

source [file join [file dirname [info script]] lp.tcl]
