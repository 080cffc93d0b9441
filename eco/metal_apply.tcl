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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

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

global_route -start_incremental

# Apply the edits in order; every net that loses or gains a pin is routed again
set touched [dict create]
set created {}
foreach edit $edits {
  lassign $edit action name pin net_name
  set term [find_pin $name $pin]
  switch $action {
    disconnect {
      set net [$term getNet]
      if {$net eq "NULL" || [plain_name $net] ne $net_name} {
        stop_flow "$name/$pin is not on $net_name"
      }
      $term disconnect
      dict set touched $net_name 1
    }
    connect {
      if {[$term getNet] ne "NULL"} {
        stop_flow "$name/$pin is still on [[$term getNet] getName]"
      }
      set net [find_object net $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
      }
      $term connect $net
      dict set touched $net_name 1
    }
    default {
      stop_flow "unknown edit '$action' for $name/$pin"
    }
  }
}
puts "metal: [dict size $touched] nets touched, [llength $created] created: [join $created {, }]"

# Drop the wiring of each touched net; a net left without pins (an open tie output) goes with it
set routed {}
set removed {}
foreach net_name [dict keys $touched] {
  set net [find_object net $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    lappend removed $net_name
  } else {
    lappend routed $net_name
  }
}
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
