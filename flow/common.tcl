# Shared steps of the layout stages

source [file join [file dirname [info script]] settings.tcl]
set repo [file dirname [file dirname [file normalize [info script]]]]
set_thread_count $thread_count

# Read the kit's views and the SRAM copies
proc read_views {macro_views} {
  global tech_lef cell_lefs macro_lefs slow_libs macro_names
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  foreach name $macro_names {
    read_liberty $macro_views/$name.lib
  }
}

# Fail the stage with a message
proc stop_flow {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Read constraints and refuse any object pattern that matches nothing
proc read_checked_sdc {file} {
  set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach finder $finders {
    rename $finder unchecked_$finder
    proc $finder {args} [string map [list FINDER $finder] {
      set found [unchecked_FINDER {*}$args]
      if {[lsearch -glob $args -of_object*] >= 0 || [lsearch -exact $args -quiet] >= 0} {
        return $found
      }
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {![llength [unchecked_FINDER -quiet {*}$options $pattern]]} {
          stop_flow "constraint object FINDER $pattern matches nothing"
        }
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach finder $finders {
    rename $finder {}
    rename unchecked_$finder $finder
  }
  if {$status} {
    stop_flow "constraints $file: $message"
  }
}

# Read the functional constraints and the wire values
proc read_constraints {} {
  global repo platform_dir
  read_checked_sdc $repo/constraints/func.sdc
  source $platform_dir/setRC.tcl
}
