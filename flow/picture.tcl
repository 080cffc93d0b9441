# Picture of a layout stage

# Usage: openroad -exit flow/picture.tcl with LAYOUT_DEF and PICTURE set
source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros and pins; leave out the supply grid, which hides the cells. A region in um may be given.
set area {}
set resolution 0.1
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
  set resolution 0.02
  # A region shows cells alone, so that the marked ones stand out from the wiring
  foreach kind {Signal Clock} {
    lappend area -display_option [list Nets/$kind false]
  }
}
save_image -resolution $resolution {*}$area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
