# Timing ECO round of Crocodile-DMX on a routed database

source [file join [file dirname [info script]] backend_common.tcl]
set stage_dir $::env(STAGE_DIR)
# Sign-off times each corner in a session of its own, and the port budgets then count from that corner's mean
# arrival, so a round may load a single corner to see hold at the ports as sign-off does
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : {slow fast}}]
read_corner_views $::env(MACRO_VIEWS) $corners
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $place_dont_use_cells

# Record the frozen base: every instance with its master and place
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set fillers [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^FILLER}]]
set base_count [expr {[dict size $base] - $fillers}]
set budget [expr {int($eco_budget_share * $base_count)}]
puts "eco: base has $base_count instances besides $fillers fillers, budget $budget added or moved"

# Sign-off's extracted parasitics, one file per corner; without them the kit's rules extract afresh
set parasitics_dir [expr {[info exists ::env(PARASITICS_DIR)] ? $::env(PARASITICS_DIR) : ""}]
set read_spefs 0
foreach {corner pattern} {slow {*SS*.spef *slow*.spef} fast {*FF*.spef *fast*.spef}} {
  if {$corner ni $corners} continue
  set files {}
  if {$parasitics_dir ne ""} {
    foreach glob_pattern $pattern {
      lappend files {*}[glob -nocomplain $parasitics_dir/$glob_pattern]
    }
  }
  if {[llength $files]} {
    read_spef -corner $corner [lindex $files 0]
    puts "eco: $corner corner reads [lindex $files 0]"
    incr read_spefs
  }
}
if {$read_spefs == 0} {
  puts "eco: no parasitics of sign-off in '$parasitics_dir'; extracting with the kit's rules"
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
} elseif {$read_spefs != [llength $corners]} {
  stop_flow "sign-off's parasitics cover only $read_spefs of the corners $corners"
}
refresh_port_reference
report_stage_timing $stage_dir eco_before
report_clock_stage $stage_dir eco_before

# Repair what is left by sizing and buffers, on the routed wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -sequence {size buffer}
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize the new and resized cells with every unchanged cell locked
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base $name] && [lindex [dict get $base $name] 0] eq [[$inst getMaster] getName]} {
    lappend unchanged [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $unchanged {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Route again only what the edits touched
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc $stage_dir/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after the incremental route"
filler_placement $fill_cells
global_connect

# Count the edits against the frozen base
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  set name [$inst getName]
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  lassign [dict get $base $name] base_master x y
  if {$base_master ne $master} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name record} $base {
  if {![string match FILLER* [lindex $record 0]] && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set touched [expr {$added + $moved}]
set summary [list \
  "eco: added $added, moved $moved, resized $resized, removed $removed" \
  [format "eco: added and moved %d of a budget of %d (%.2f%% of %d)" $touched $budget \
    [expr {100.0 * $touched / $base_count}] $base_count] \
  [format "eco: SLVT share %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]]
set handle [open $stage_dir/eco_summary.txt w]
foreach line $summary {
  puts $line
  puts $handle $line
}
close $handle

# Time the result
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_stage_timing $stage_dir eco_after
report_clock_stage $stage_dir eco_after

# Save the new final checkpoint
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $stage_dir/final.v
if {$violations > 0} {
  stop_flow "$violations routing violations remain after the ECO, see $stage_dir/eco_drc.rpt"
}
if {$touched > $budget} {
  stop_flow "the ECO added or moved $touched instances, over the budget of $budget"
}
