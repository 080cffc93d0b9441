# Timing views of Crocodile-DMX

# One corner per session for a Liberty view: with several loaded, every view gets the slow clock to output. The
# constraints of a mode take a session of their own too, since the two modes set the same ports and clocks.
source [file join [file dirname [info script]] backend_common.tcl]
set stage_dir $::env(STAGE_DIR)

if {[info exists ::env(MODE)]} {
  # Read the layout with the parasitics of both timing corners
  set mode $::env(MODE)
  read_corner_views $::env(MACRO_VIEWS)
  read_db $stage_dir/final.odb
  set ::clock_tree_built 1
  source $platform_dir/setRC.tcl
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$design_top.$corner.spef
  }

  # Write the mode's constraints as plain SDC, with the period and reference pins resolved
  read_checked_sdc $repo/constraints/$mode.sdc
  write_sdc -map_hpins $stage_dir/$design_top.$mode.sdc
  puts [format "view: wrote %s.%s.sdc, core_clk period %.1f ps" $design_top $mode \
    [get_property [get_clocks $core_clock] period]]
} else {
  # Read the layout at one corner
  set corner $::env(CORNER)
  read_corner_views $::env(MACRO_VIEWS) [list $corner]
  read_db $stage_dir/final.odb
  set ::clock_tree_built 1
  source $platform_dir/setRC.tcl
  read_spef $stage_dir/$design_top.$corner.spef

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

  # Write the Liberty view
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $stage_dir/${design_top}_$corner.lib
  puts [format "view: wrote %s_%s.lib, core_clk period %.1f ps" $design_top $corner \
    [get_property [get_clocks $core_clock] period]]
}
