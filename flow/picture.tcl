# Picture of a layout stage

# Usage: openroad -exit flow/picture.tcl with LAYOUT_DEF and PICTURE set
source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros and pins; leave out the supply grid, which hides the cells
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
