# Timing views of Crocodile-DMX

# One corner per session for a Liberty view: with several loaded, every view gets the slow clock to output. The
# constraints of a mode take a session of their own for each corner too, since the two modes set the same ports and
# clocks, and each corner has its own register nearest the mean clock arrival.
source [file join [file dirname [info script]] backend_common.tcl]
set stage_dir $::env(STAGE_DIR)

if {[info exists ::env(MODE)]} {
  # Read the layout with the parasitics of one corner, since sign-off times each corner alone and the port budgets
  # count from the register nearest that corner's mean clock arrival
  set mode $::env(MODE)
  set corner $::env(CORNER)
  read_corner_views $::env(MACRO_VIEWS) [list $corner]
  read_db $stage_dir/final.odb
  set ::clock_tree_built 1
  source $platform_dir/setRC.tcl
  read_spef $stage_dir/$design_top.$corner.spef

  # Write the mode's constraints as plain SDC, with the period and reference pins resolved
  read_checked_sdc $repo/constraints/$mode.sdc
  write_sdc -map_hpins $stage_dir/$design_top.$mode.$corner.sdc
  set handle [open $stage_dir/$design_top.$mode.$corner.sdc]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
  close $handle
  set pins {}
  foreach reference $references {
    regexp {\{([^\}]+)\}\]$} $reference -> pin
    lappend pins $pin
  }
  puts [format "view: wrote %s.%s.%s.sdc, core_clk period %.1f ps, port budgets from %s" $design_top $mode $corner \
    [get_property [get_clocks $core_clock] period] [join $pins ", "]]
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
