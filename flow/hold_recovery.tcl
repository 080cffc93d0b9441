# Recovery of surplus hold cells on a routed database

# Hold repair at the clock tree and global route times the tree with estimated wires. On the extracted routes many
# of its cells are no longer needed. Each hold cell whose removal keeps every hold path through it at least the
# margin above 0 ps, at every loaded corner, is taken out; a path's slack is charged with the delay of each cell
# removed from it, so that cells in series are judged together.

proc hold_cell_names {} {
  global block hold_delay_cells
  set names {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^hold[0-9]+$} [$inst getName]] || $master in $hold_delay_cells} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Hold paths through a cell's output at one corner, each as endpoint, slack and the cell's own delay on it
proc hold_paths_through {name scene} {
  set output [get_pins $name/Y]
  set input [get_pins $name/A]
  if {[llength $output] != 1 || [llength $input] != 1} {
    stop_flow "hold recovery: $name has no single A and Y pin"
  }
  set records {}
  foreach end [find_timing_paths -path_delay min -through $output -scene $scene -group_path_count 100000 \
                 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      stop_flow "hold recovery: hold slack '$slack' through $name at the $scene corner"
    }
    set input_arrival ""
    set delay ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {$pin eq $input} {
        set input_arrival [get_property $point arrival]
      } elseif {$pin eq $output && $input_arrival ne ""} {
        set delay [expr {[get_property $point arrival] - $input_arrival}]
      }
    }
    if {$delay eq ""} {
      stop_flow "hold recovery: a hold path through $name at the $scene corner does not show the cell's delay"
    }
    lappend records [list "[get_full_name [get_property $end endpoint]] $scene" $slack $delay]
  }
  return $records
}

proc recover_hold_cells {margin} {
  global block
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set names [hold_cell_names]
  if {![llength $names]} {
    stop_flow "hold recovery: no hold cells found"
  }

  # Time every cell first, then take them largest delay first against the slack left at each endpoint
  set candidates {}
  foreach name $names {
    set records {}
    set worst_delay 0.0
    foreach scene $scenes {
      foreach record [hold_paths_through $name $scene] {
        lappend records $record
        set worst_delay [expr {max($worst_delay, [lindex $record 2])}]
      }
    }
    lappend candidates [list $name $worst_delay $records]
  }
  set left {}
  foreach candidate $candidates {
    foreach record [lindex $candidate 2] {
      lassign $record key slack
      if {![dict exists $left $key] || $slack < [dict get $left $key]} {
        dict set left $key $slack
      }
    }
  }
  set removed {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name worst_delay records
    if {![llength $records]} continue
    set fits 1
    foreach record $records {
      lassign $record key slack delay
      if {[dict get $left $key] - $delay < $margin} {
        set fits 0
        break
      }
    }
    if {!$fits} continue
    foreach record $records {
      lassign $record key slack delay
      dict set left $key [expr {[dict get $left $key] - $delay}]
    }
    lappend removed $name
  }
  puts [format "hold recovery: %d of %d hold cells leave every hold path through them %.1f ps or more above 0" \
    [llength $removed] [llength $names] $margin]
  if {[llength $removed]} {
    set before [llength [$block getInsts]]
    remove_buffers [get_cells $removed]
    set gone [expr {$before - [llength [$block getInsts]]}]
    if {$gone != [llength $removed]} {
      stop_flow "hold recovery: $gone cells went, not the [llength $removed] chosen"
    }
  }
  return [llength $removed]
}
