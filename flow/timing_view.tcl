# Liberty timing view of Crocodile-DMX at one corner

# One corner per session: with several loaded, every view gets the slow clock to output.
source [file join [file dirname [info script]] backend_common.tcl]
set stage_dir $::env(STAGE_DIR)
set corner $::env(CORNER)
read_corner_views $::env(MACRO_VIEWS) [list $corner]
read_db $stage_dir/final.odb
set ::clock_tree_built 1

# The driving cell would be counted into every arc, so the view is written from constraints without it
set handle [open $repo/constraints/func.sdc]
set text [read $handle]
close $handle
set handle [open $stage_dir/view_$corner.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $handle $line
  }
}
close $handle
read_checked_sdc $stage_dir/view_$corner.sdc
source $platform_dir/setRC.tcl
read_spef $stage_dir/$design_top.$corner.spef
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $stage_dir/${design_top}_$corner.lib
puts "view: wrote ${design_top}_$corner.lib"
