# Stepping ECO round: the edits on the routed database

source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend_common.tcl]
set layout_dir $::env(LAYOUT_DIR)
set round $::env(ECO_ROUND)
file mkdir $layout_dir
set_thread_count $::env(ECO_THREADS)

# Read the input layout with sign-off's parasitics, which stay valid for every wire that the edits keep
read_corner_views $::env(MACRO_VIEWS) {slow fast}
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
foreach {corner file} {slow SS fast FF} {
  read_spef -corner $corner $::env(PARASITICS_DIR)/$file.spef
}
read_flow_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Read the change list
set handle [open $::env(CHANGES)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne [join {action instance master target pin location} \t]} {
  stop_flow "$::env(CHANGES) has no header of a change list"
}
set changes [lmap line [lrange $lines 1 end] { split $line \t }]
puts "apply: [llength $changes] edits in $::env(CHANGES)"

# Find a master by name
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stop_flow "no master $name"
  }
  return $master
}

# Pin shapes of a master
proc pin_shapes {master} {
  lmap term [$master getMTerms] {
    list [$term getName] [lmap pin [$term getMPins] {
      lmap box [$pin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
    }]
  }
}

# Tell a new master that keeps the outline and every pin shape, and so every wire
proc keeps_wires {from to} {
  expr {[pin_shapes [find_master $from]] eq [pin_shapes [find_master $to]]
        && [[find_master $from] getWidth] == [[find_master $to] getWidth]}
}

# Place and route only for new cells and for resized cells with another outline or other pins
set placing 0
foreach change $changes {
  lassign $change action name from to
  if {$action eq "buffer" || ($action eq "resize" && ![keeps_wires $from $to])} {
    set placing 1
  }
}
if {$placing} {
  remove_fillers
  global_route -start_incremental
}

# Apply the edits
set touched {}
set swapped 0
foreach change $changes {
  lassign $change action name from to pin location
  switch $action {
    swap - resize {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        stop_flow "no instance $name"
      }
      if {[[$inst getMaster] getName] ne $from} {
        stop_flow "$name is a [[$inst getMaster] getName], the change list expects $from"
      }
      set same [keeps_wires $from $to]
      if {$action eq "swap" && !$same} {
        stop_flow "$from and $to differ in outline or pins, so $name is no threshold swap"
      }
      if {![replace_cell [sta::find_instance $name] $to]} {
        stop_flow "$name could not become a $to"
      }
      if {$same} {
        incr swapped
      } else {
        lappend touched $inst
      }
    }
    buffer {
      set load [sta::find_pin $pin]
      if {$load eq "NULL" || $load eq ""} {
        stop_flow "no pin $pin"
      }
      set new [insert_buffer -buffer_cell $to -load_pins [list $load] -location [split $location ,] \
        -buffer_name eco${round}_hold -net_name eco${round}_hold_net]
      lappend touched [$block findInst [expr {[catch {$new getName} text] ? [get_full_name $new] : $text}]]
    }
    default {
      stop_flow "unknown edit '$action' for $name"
    }
  }
}
puts "apply: $swapped cells changed in place, [llength $touched] cells placed anew"

# Legalize the new and resized cells with every other cell locked, so that no base cell moves
if {$placing} {
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $touched} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # Route again only the nets of the cells placed anew
  set nets {}
  foreach inst $touched {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "apply: [llength $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "apply: $violations routing violations after the incremental route"
  if {$violations > 0} {
    stop_flow "$violations routing violations remain, see $layout_dir/route_drc.rpt"
  }
  filler_placement $fill_cells
}
global_connect

# Save the round's checkpoint
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $layout_dir/final.v

# Time the result: with sign-off's parasitics where no wire changed, else with the kit's extraction
set method "sign-off parasitics"
if {$placing} {
  set method "kit extraction, an estimate"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/estimate.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/estimate.spef
  }
}
set handle [open $layout_dir/timing.tsv w]
puts $handle "key\tvalue"
foreach scene {slow fast} {
  puts $handle [format "setup_%s\t%.1f" $scene [worst_slack -max -scene $scene]]
  puts $handle [format "hold_%s\t%.1f" $scene [worst_slack -min -scene $scene]]
}
puts $handle [format "setup_tns\t%.1f" [total_negative_slack -max]]
puts $handle "method\t$method"
close $handle
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $layout_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $layout_dir/hold.rpt
puts "apply: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps by $method"
