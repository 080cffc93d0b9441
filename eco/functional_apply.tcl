# Functional patch on a routed database

source [file join [file dirname [info script]] .. flow backend_common.tcl]
set stage_dir $::env(STAGE_DIR)
set corners {slow fast}
read_corner_views $::env(MACRO_VIEWS) $corners
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $place_dont_use_cells

# Each step ends in a database of its own, for inspection and as the record of the step. The incremental global
# route spans the steps in memory and is not held in a database, so the stage always runs whole from its start.
set checkpoint_count 0
proc checkpoint {step} {
  global stage_dir checkpoint_count
  incr checkpoint_count
  write_db $stage_dir/${checkpoint_count}_$step.odb
  puts "patch: checkpoint ${checkpoint_count}_$step.odb"
}

# Record the start: every instance with its master and place, and every net with its pins
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
set base_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set base_pins [$net getName] [net_pins $net]
}
set physical [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] \
  {^(FILLER|TAPCELL|DECAP)}]]
set base_count [expr {[dict size $base] - $physical}]
puts "patch: start has $base_count cells besides $physical fill and tap cells"

# Time the start with the kit's extraction
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_stage_timing $stage_dir start
report_clock_stage $stage_dir start

# Apply the patch: new cells at their target places, pins moved, cells that nothing reads removed
remove_fillers
global_route -start_incremental
set db [ord::get_db]
# The database escapes a bus index inside a cell name, as synthesis writes the register names
proc database_name {name} {
  return [regsub -all {([][])} $name {\\\1}]
}
proc find_inst {block name} {
  set inst [$block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    stop_flow "patch: no instance $name"
  }
  return $inst
}
set patch [open $::env(PATCH)]
set counts {add 0 connect 0 disconnect 0 remove 0}
set held_again {}
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign [split $line "\t"] action name field value y
  switch $action {
    add {
      set master [$db findMaster $field]
      if {$master eq "NULL"} {
        stop_flow "patch: no master $field for $name"
      }
      set inst [odb::dbInst_create $block $master [database_name $name]]
      set x0 [expr {round($value * $dbu - [$master getWidth] / 2.0)}]
      set y0 [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
      $inst setLocation $x0 $y0
      $inst setPlacementStatus PLACED
    }
    connect {
      set inst [find_inst $block $name]
      set term [$inst findITerm $field]
      if {$term eq "NULL"} {
        stop_flow "patch: $name has no pin $field"
      }
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $value]
      }
      # The revision ties and spare tie nets are held against the tools; the patch lifts that where it connects
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_again $net
      }
      $term connect $net
    }
    disconnect {
      set term [[find_inst $block $name] findITerm $field]
      if {[$term getNet] eq "NULL" || [[$term getNet] getName] ne $value} {
        stop_flow "patch: $name/$field is not on $value"
      }
      if {[[$term getNet] isDoNotTouch]} {
        [$term getNet] setDoNotTouch 0
        lappend held_again [$term getNet]
      }
      $term disconnect
    }
    remove {
      set inst [find_inst $block $name]
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
          $net setDoNotTouch 0
          lappend held_again $net
        }
      }
      odb::dbInst_destroy $inst
    }
    default {
      stop_flow "patch: unknown action $action"
    }
  }
  dict incr counts $action
}
close $patch
foreach net [lsort -unique $held_again] {
  $net setDoNotTouch 1
}
puts "patch: applied [dict get $counts add] cells added, [dict get $counts connect] pins connected,\
  [dict get $counts disconnect] disconnected, [dict get $counts remove] cells removed"
global_connect

# Legalize the new cells with every start cell locked
proc lock_start {block base} {
  foreach inst [$block getInsts] {
    if {[dict exists $base [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start {block base} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name]} {
      $inst setPlacementStatus [lindex [dict get $base $name] 3]
    }
  }
}
lock_start $block $base
detailed_placement
unlock_start $block $base
checkpoint placed

# Route the changed nets globally, so that the repairs see their wires
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $stage_dir patched

# Repair slew, setup and hold on the changed paths only: the start's cells and its untouched nets are held
set held_insts 0
set held_nets 0
set own_insts [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
set own_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? $net : [continue]} }]
foreach inst [$block getInsts] {
  if {[dict exists $base [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_insts
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "patch: repairs may not touch $held_insts start cells and $held_nets unchanged nets"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -sequence {size buffer}
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $own_insts {
  $inst setDoNotTouch 1
}
foreach net $own_nets {
  $net setDoNotTouch 1
}
lock_start $block $base
detailed_placement
unlock_start $block $base
check_placement -verbose
checkpoint repaired

# Destroy the wires of the nets whose pins changed, and route them again
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} {
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "patch: [llength $rerouted] nets routed again"
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $stage_dir/patch_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "patch: $violations violations after the incremental route"
checkpoint routed
filler_placement $fill_cells
global_connect

# Count the change against the start, and list each start cell that it moved, resized or removed
set added {}
set moved {}
set resized {}
set removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  set name [$inst getName]
  if {![dict exists $base $name]} {
    lappend added [list $name $master]
    continue
  }
  lassign [dict get $base $name] base_master x y
  if {$base_master ne $master} {
    lappend resized [list $name "$base_master to $master"]
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved [list $name [format "%.3f %.3f to %.3f %.3f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]]
  }
}
dict for {name record} $base {
  if {![string match FILLER* [lindex $record 0]] && [$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $record 0]]
  }
}
set touched [expr {[llength $added] + [llength $moved] + [llength $resized] + [llength $removed]}]
set share [expr {100.0 * $touched / $base_count}]
set handle [open $stage_dir/patch_summary.txt w]
foreach line [list \
    "patch: added [llength $added], moved [llength $moved], resized [llength $resized], removed [llength $removed]" \
    [format "patch: %d of %d start cells added, moved, resized or removed (%.2f%%, limit %.0f%%)" $touched $base_count \
      $share [expr {100 * $eco_budget_share}]] \
    "patch: [llength $rerouted] nets routed again, $violations router violations"] {
  puts $line
  puts $handle $line
}
close $handle

# Cells by kind and the changed cells, one a line, for the run's record and the frozen check's exceptions
set handle [open $stage_dir/patch_cells.tsv w]
foreach {kind items} [list added $added moved $moved resized $resized removed $removed] {
  foreach item $items {
    puts $handle "$kind\t[join $item "\t"]"
  }
}
close $handle
set handle [open $stage_dir/rerouted_nets.txt w]
puts $handle [join $rerouted "\n"]
close $handle

# Time the result
extract_parasitics -for_timing
report_stage_timing $stage_dir patch_after
report_clock_stage $stage_dir patch_after

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $stage_dir/final.v
if {$violations > 0} {
  stop_flow "$violations routing violations remain after the patch, see $stage_dir/patch_drc.rpt"
}
if {$share > 100 * $eco_budget_share} {
  stop_flow [format "the patch changed %.2f%% of the start cells, over %.0f%%" $share [expr {100 * $eco_budget_share}]]
}
