# Metal-only revision m1: the edit list on the routed database

source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend_common.tcl]
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir
set_thread_count $::env(ECO_THREADS)

# Read the stepping's routed layout
read_corner_views $::env(MACRO_VIEWS) {slow fast}
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]

# Read the edit list
set handle [open $::env(EDITS)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines 0] ne [join {action instance pin net reason} \t]} {
  stop_flow "$::env(EDITS) has no header of an edit list"
}
set edits [lmap line [lrange $lines 1 end] { split $line \t }]
if {![llength $edits]} {
  stop_flow "$::env(EDITS) lists no edit"
}
puts "metal: [llength $edits] edits in $::env(EDITS)"

# Count the cells, so that the end can show that none was added, removed or moved
set cells_before {}
foreach inst [$block getInsts] {
  lappend cells_before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Find an instance or a net by the netlist's name; the database keeps a bus index in a name escaped
proc find_object {kind name} {
  set block [ord::get_db_block]
  set finder [expr {$kind eq "inst" ? "findInst" : "findNet"}]
  set object [$block $finder $name]
  if {$object eq "NULL"} {
    set object [$block $finder [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Find an instance's pin by the netlist's names
proc find_pin {name pin} {
  set inst [find_object inst $name]
  if {$inst eq "NULL"} {
    stop_flow "no instance $name"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    stop_flow "$name has no pin $pin"
  }
  return $term
}

# Layers that the change may touch; the masks above them are reused
set eco_top_layer M4
set eco_layers {M1 V1 M2 V2 M3 V3 M4}

# Shapes of a pin as {layer x0 y0 x1 y1}
proc pin_shapes {term} {
  set shapes {}
  foreach geometry [$term getGeometries] {
    lassign $geometry layer rect
    lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $shapes
}

# Decode a wire into segments, vias and patches, one element each
proc wire_elements {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set point {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set type [$decoder getWireType]
      set point {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      set next [$decoder getPoint]
      if {[llength $point]} {
        lappend elements [list segment $type $layer {*}$point {*}$next]
      }
      set point $next
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set tech_via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA}]
      set via [expr {$tech_via ? [$decoder getTechVia] : [$decoder getVia]}]
      set below $layer
      set layer [[$decoder getLayer] getName]
      set cuts [lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]]
      lappend elements [list via $type $below $layer {*}$point $via $tech_via $cuts]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend elements [list rect $type $layer {*}$point {*}[$decoder getRect]]
    } else {
      stop_flow "[[$wire getNet] getName]: wiring opcode $opcode is not handled"
    }
  }
  return $elements
}

proc element_layers {element} {
  if {[lindex $element 0] eq "via"} {
    return [lindex $element 8]
  }
  return [list [lindex $element 2]]
}

proc wire_layers {wire} {
  set layers {}
  foreach element [wire_elements $wire] {
    lappend layers {*}[element_layers $element]
  }
  return [lsort -unique $layers]
}

# Ends of an element as {layer x y}; a patch joins nothing by itself
proc element_ends {element} {
  lassign $element kind type first second third fourth fifth sixth
  switch $kind {
    segment { return [list [list $first $second $third] [list $first $fourth $fifth]] }
    via { return [list [list $first $third $fourth] [list $second $third $fourth]] }
    default { return {} }
  }
}

proc element_holds {element layer x y} {
  lassign $element kind type first second third fourth fifth sixth
  switch $kind {
    segment {
      return [expr {$first eq $layer && $x >= min($second, $fourth) && $x <= max($second, $fourth)
                    && $y >= min($third, $fifth) && $y <= max($third, $fifth)}]
    }
    via { return [expr {($first eq $layer || $second eq $layer) && $x == $third && $y == $fourth}] }
    default { return 0 }
  }
}

proc elements_joined {one two} {
  foreach end [element_ends $one] {
    if {[element_holds $two {*}$end]} {
      return 1
    }
  }
  foreach end [element_ends $two] {
    if {[element_holds $one {*}$end]} {
      return 1
    }
  }
  return 0
}

proc element_touches {element shapes} {
  lassign $element kind type first second third fourth fifth sixth
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    switch $kind {
      segment {
        set hit [expr {$first eq $layer && max($second, $fourth) >= $x0 && min($second, $fourth) <= $x1
                       && max($third, $fifth) >= $y0 && min($third, $fifth) <= $y1}]
      }
      via {
        set hit [expr {($first eq $layer || $second eq $layer) && $third >= $x0 && $third <= $x1
                       && $fourth >= $y0 && $fourth <= $y1}]
      }
      rect {
        lassign $element - - - x y left bottom right top
        set hit [expr {$first eq $layer && $x + $right >= $x0 && $x + $left <= $x1 && $y + $top >= $y0
                       && $y + $bottom <= $y1}]
      }
    }
    if {$hit} {
      return 1
    }
  }
  return 0
}

# Write elements into a wire, one path each
proc write_wire {wire elements} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    lassign $element kind type first second third fourth fifth sixth
    switch $kind {
      segment {
        $encoder newPath [$tech findLayer $first] $type
        $encoder addPoint $second $third
        $encoder addPoint $fourth $fifth
      }
      via {
        $encoder newPath [$tech findLayer $first] $type
        $encoder addPoint $third $fourth
        if {$sixth} {
          $encoder addTechVia $fifth
        } else {
          $encoder addVia $fifth
        }
      }
      rect {
        lassign $element - - layer x y left bottom right top
        $encoder newPath [$tech findLayer $layer] $type
        $encoder addPoint $x $y
        $encoder addRect $left $bottom $right $top
      }
    }
  }
  $encoder end
}

# Whether the elements join every pin of the net, given the elements that touch each pin
proc pins_joined {adjacent kept pin_elements} {
  set reached [dict create]
  set queue {}
  foreach index [lindex $pin_elements 0] {
    if {[dict exists $kept $index]} {
      dict set reached $index 1
      lappend queue $index
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue index]
    foreach other [dict get $adjacent $index] {
      if {[dict exists $kept $other] && ![dict exists $reached $other]} {
        dict set reached $other 1
        lappend queue $other
      }
    }
  }
  foreach indices $pin_elements {
    if {![llength [lmap index $indices { expr {[dict exists $reached $index] ? $index : [continue]} }]]} {
      return 0
    }
  }
  return 1
}

# Cut the branches that led to lost pins out of a net's wiring, back to where each joins the rest; the rest of the
# wiring is written again element by element, unchanged
proc cut_branches {net lost_terms eco_layers} {
  set name [string map {\\ {}} [$net getName]]
  set wire [$net getWire]
  set elements [wire_elements $wire]
  set count [llength $elements]

  # Join the elements
  set adjacent [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set adjacent $i {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[elements_joined [lindex $elements $i] [lindex $elements $j]]} {
        dict lappend adjacent $i $j
        dict lappend adjacent $j $i
      }
    }
  }

  # Find the elements on the kept pins and on the lost ones
  set lost_shapes {}
  foreach term $lost_terms {
    lappend lost_shapes {*}[pin_shapes $term]
  }
  set pin_elements {}
  set anchored [dict create]
  foreach term [$net getITerms] {
    if {$term in $lost_terms} {
      continue
    }
    set shapes [pin_shapes $term]
    set indices {}
    for {set i 0} {$i < $count} {incr i} {
      if {[element_touches [lindex $elements $i] $shapes]} {
        lappend indices $i
        dict set anchored $i 1
      }
    }
    lappend pin_elements $indices
  }
  foreach term [$net getBTerms] {
    set shapes {}
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set indices {}
    for {set i 0} {$i < $count} {incr i} {
      if {[element_touches [lindex $elements $i] $shapes]} {
        lappend indices $i
        dict set anchored $i 1
      }
    }
    lappend pin_elements $indices
  }
  set kept [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set kept $i 1
  }
  if {![pins_joined $adjacent $kept $pin_elements]} {
    puts "metal: $name: its wiring does not join its pins as decoded, so no cut can be checked"
    return 0
  }

  # Drop what touches a lost pin, then every element left joined at one point, back to the junctions
  set queue {}
  for {set i 0} {$i < $count} {incr i} {
    if {[element_touches [lindex $elements $i] $lost_shapes]} {
      if {[dict exists $anchored $i]} {
        puts "metal: $name: element $i touches both a lost pin and a kept one"
        return 0
      }
      dict unset kept $i
      lappend queue {*}[dict get $adjacent $i]
    }
  }
  if {[dict size $kept] == $count} {
    puts "metal: $name: no wiring touches its lost pins"
    return 0
  }
  # An element on a held layer, or joined to one, stays as a stub, so that the held masks keep every shape
  while {[llength $queue]} {
    set queue [lassign $queue index]
    set element [lindex $elements $index]
    if {![dict exists $kept $index] || [dict exists $anchored $index] || [lindex $element 0] eq "rect"} {
      continue
    }
    set neighbours [lmap other [dict get $adjacent $index] {
      expr {[dict exists $kept $other] && [lindex $elements $other 0] ne "rect" ? $other : [continue]}
    }]
    set held 0
    foreach other [concat $index $neighbours] {
      foreach layer [element_layers [lindex $elements $other]] {
        if {$layer ni $eco_layers} {
          set held 1
        }
      }
    }
    if {$held} {
      continue
    }
    set joints [dict create]
    foreach other $neighbours {
      foreach end [element_ends $element] {
        if {[element_holds [lindex $elements $other] {*}$end]} {
          dict set joints $end 1
        }
      }
      foreach end [element_ends [lindex $elements $other]] {
        if {[element_holds $element {*}$end]} {
          dict set joints $end 1
        }
      }
    }
    if {[dict size $joints] <= 1} {
      dict unset kept $index
      lappend queue {*}$neighbours
    }
  }

  # Drop the patches whose point lost its wiring
  for {set i 0} {$i < $count} {incr i} {
    set element [lindex $elements $i]
    if {[lindex $element 0] ne "rect" || ![dict exists $kept $i]} {
      continue
    }
    lassign $element - - layer x y
    set held 0
    foreach other [dict keys $kept] {
      if {[element_holds [lindex $elements $other] $layer $x $y]} {
        set held 1
        break
      }
    }
    if {!$held} {
      dict unset kept $i
    }
  }

  # Check the cut before writing it
  if {![pins_joined $adjacent $kept $pin_elements]} {
    puts "metal: $name: a cut at the lost pins would open the net"
    return 0
  }
  set cut_layers {}
  for {set i 0} {$i < $count} {incr i} {
    if {![dict exists $kept $i]} {
      lappend cut_layers {*}[element_layers [lindex $elements $i]]
    }
  }
  set cut_layers [lsort -unique $cut_layers]
  foreach layer $cut_layers {
    if {$layer ni $eco_layers} {
      puts "metal: $name: a branch to a lost pin runs on $layer, above the layers of the change"
      return 0
    }
  }

  # Write the kept elements again, one path each, once the lost pins are off the net
  foreach term $lost_terms {
    $term disconnect
  }
  set kept_elements [lmap index [lsort -integer [dict keys $kept]] { lindex $elements $index }]
  write_wire $wire $kept_elements
  dict set ::cut_wiring $name $kept_elements
  puts "metal: $name keeps [dict size $kept] of $count wiring elements, cut on [join $cut_layers { }]"
  return 1
}

# Spares, their tie nets and the revision ties are kept from optimization; lift that on the edited cells and nets
# and set it again afterwards
set held {}
foreach edit $edits {
  lassign $edit action name pin net_name
  foreach {kind object} [list inst [find_object inst $name] net [find_object net $net_name]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held [list $kind [plain_name $object]]
    }
  }
}
set held [lsort -unique $held]
puts "metal: [llength $held] edited cells and nets were dont_touch"

# Sort the pins that each net loses and gains
set lost [dict create]
set gained [dict create]
foreach edit $edits {
  lassign $edit action name pin net_name
  switch $action {
    disconnect { dict lappend lost $net_name [list $name $pin] }
    connect { dict lappend gained $net_name [list $name $pin] }
    default { stop_flow "unknown edit '$action' for $name/$pin" }
  }
}

# Cut the branches to lost pins out of each net that only loses pins and keeps some. This is done before the
# incremental router watches the database, so that such a net keeps its wiring and guides.
set cut {}
set cut_wiring [dict create]
foreach net_name [dict keys $lost] {
  if {[dict exists $gained $net_name]} {
    continue
  }
  set net [find_object net $net_name]
  if {$net eq "NULL"} {
    stop_flow "no net $net_name"
  }
  set lost_terms [lmap item [dict get $lost $net_name] { find_pin {*}$item }]
  foreach term $lost_terms {
    if {[$term getNet] ne $net} {
      stop_flow "[[$term getInst] getName]/[[$term getMTerm] getName] is not on $net_name"
    }
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == [llength $lost_terms] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[cut_branches $net $lost_terms $eco_layers]} {
    dict unset lost $net_name
    lappend cut $net_name
  }
}
puts "metal: [llength $cut] nets keep their wiring less the branches to lost pins: [join $cut {, }]"

# Limit the new routes to the lower layers, so that the masks above them are reused
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

# Disconnect the other lost pins; their nets are routed again whole, which only a net on the lower layers may be
set routed {}
set removed {}
foreach net_name [dict keys $lost] {
  foreach item [dict get $lost $net_name] {
    lassign $item name pin
    set term [find_pin $name $pin]
    set net [$term getNet]
    if {$net eq "NULL" || [plain_name $net] ne $net_name} {
      stop_flow "$name/$pin is not on $net_name"
    }
    $term disconnect
  }
  set net [find_object net $net_name]
  if {[$net getWire] ne "NULL"} {
    set outside [lmap layer [wire_layers [$net getWire]] { expr {$layer in $eco_layers ? [continue] : $layer} }]
    if {[llength $outside]} {
      stop_flow "$net_name must be routed again but has wiring on [join $outside {, }], which the change must keep"
    }
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![dict exists $gained $net_name]} {
    odb::dbNet_destroy $net
    lappend removed $net_name
  } elseif {![dict exists $gained $net_name]} {
    lappend routed $net_name
  }
}

# Connect; a net that gains pins is routed again whole, which only a net on the lower layers may be
set created {}
foreach net_name [dict keys $gained] {
  set net [find_object net $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend created $net_name
  }
  if {[$net getWire] ne "NULL"} {
    set outside [lmap layer [wire_layers [$net getWire]] { expr {$layer in $eco_layers ? [continue] : $layer} }]
    if {[llength $outside]} {
      stop_flow "$net_name gains pins but has wiring on [join $outside {, }], which the change must keep"
    }
    odb::dbWire_destroy [$net getWire]
  }
  foreach item [dict get $gained $net_name] {
    lassign $item name pin
    set term [find_pin $name $pin]
    if {[$term getNet] ne "NULL"} {
      stop_flow "$name/$pin is still on [[$term getNet] getName]"
    }
    $term connect $net
  }
  lappend routed $net_name
}
puts "metal: [llength [lsort -unique [concat $cut [dict keys $lost] [dict keys $gained]]]] nets touched, [llength $created] created: [join $created {, }]"
foreach item $held {
  lassign $item kind name
  set object [find_object $kind $name]
  if {$object ne "NULL"} {
    $object setDoNotTouch 1
  }
}
puts "metal: [llength $routed] nets to route, [llength $removed] empty nets removed"
if {[llength $removed]} {
  puts "metal: removed [join $removed {, }]"
}
set handle [open $layout_dir/routed_nets.txt w]
puts $handle [join $routed \n]
close $handle

# Route the touched nets, first globally and then in detail
global_route -end_incremental
detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "metal: $violations routing violations after the incremental route"
if {$violations > 0} {
  stop_flow "$violations routing violations remain, see $layout_dir/route_drc.rpt"
}

# Put back what the cut nets had on the held layers, with the stubs that reach down to the layers of the change.
# The router clears such stubs as dead ends and merges the segments at them, which would change vias and wires on
# the held layers; the rest of these nets keeps the router's cleanup.
foreach net_name [dict keys $cut_wiring] {
  set wire [[find_object net $net_name] getWire]
  set routed_elements [wire_elements $wire]
  set kept_elements [dict get $cut_wiring $net_name]
  set held_elements {}
  foreach element $kept_elements {
    foreach layer [element_layers $element] {
      if {$layer ni $eco_layers} {
        lappend held_elements $element
        break
      }
    }
  }
  set stubs {}
  foreach element $kept_elements {
    if {$element in $held_elements || $element in $routed_elements} {
      continue
    }
    set covered 0
    foreach other $routed_elements {
      set inside 1
      foreach end [element_ends $element] {
        if {![element_holds $other {*}$end]} {
          set inside 0
        }
      }
      if {$inside && [llength [element_ends $element]]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    foreach held $held_elements {
      if {[elements_joined $element $held]} {
        lappend stubs $element
        break
      }
    }
  }
  set elements {}
  foreach element $routed_elements {
    set low 1
    foreach layer [element_layers $element] {
      if {$layer ni $eco_layers} {
        set low 0
      }
    }
    if {$low} {
      lappend elements $element
    }
  }
  write_wire $wire [concat $elements $held_elements $stubs]
  puts "metal: $net_name gets back [llength $held_elements] elements on held layers and [llength $stubs] stubs"
}
detailed_route -check_only -output_drc $layout_dir/check_drc.rpt -verbose 1
set handle [open $layout_dir/check_drc.rpt]
set types [regexp -all -inline -line {^violation type: (.*)$} [read $handle]]
close $handle
set dead_ends 0
set others 0
foreach {- type} $types {
  if {[string trim $type] eq "DeadEnd"} {
    incr dead_ends
  } else {
    incr others
  }
}
puts "metal: [detailed_route_num_drvs] routing violations with the held wiring put back, $dead_ends of them dead ends at the stubs"
if {$others > 0 || $dead_ends + $others != [detailed_route_num_drvs]} {
  stop_flow "$others routing violations besides dead ends, see $layout_dir/check_drc.rpt"
}

# Check that the new routes stay on the layers of the change
foreach net_name $routed {
  set net [find_object net $net_name]
  if {$net eq "NULL"} {
    stop_flow "$net_name is missing after the route"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    stop_flow "$net_name has no wiring after the route"
  }
  set outside [lmap layer [wire_layers [$net getWire]] { expr {$layer in $eco_layers ? [continue] : $layer} }]
  if {[llength $outside]} {
    stop_flow "$net_name was routed on [join $outside {, }], above $eco_top_layer"
  }
}
puts "metal: every new route lies on [join $eco_layers { }]"

# No cell may have been added, removed or moved
set cells_after {}
foreach inst [$block getInsts] {
  lappend cells_after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {[lsort $cells_before] ne [lsort $cells_after]} {
  stop_flow "the cells differ from the input layout's"
}
puts "metal: [llength $cells_after] cells, each as in the input layout"

# Save the layout
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $layout_dir/final.v

# Time the result with the kit's extraction, an estimate; sign-off times the hand-off views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/estimate.spef
foreach corner {slow fast} {
  read_spef -corner $corner $layout_dir/estimate.spef
}
set handle [open $layout_dir/timing.tsv w]
puts $handle "key\tvalue"
foreach scene {slow fast} {
  puts $handle [format "setup_%s\t%.1f" $scene [worst_slack -max -scene $scene]]
  puts $handle [format "hold_%s\t%.1f" $scene [worst_slack -min -scene $scene]]
}
close $handle
report_checks -path_delay max -through [get_nets $created] -fields {slew cap fanout} -digits 1 > $layout_dir/setup_new_nets.rpt
puts "metal: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps by the kit's extraction"
