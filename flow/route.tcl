# Routing of Crocodile-DMX

source [file join [file dirname [info script]] backend_common.tcl]
set stage_dir $::env(STAGE_DIR)
read_corner_views $::env(MACRO_VIEWS)
read_db $::env(CTS_DIR)/cts.odb
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $place_dont_use_cells

# Keep the trunk and the spine on M6 and M7; the tree builder's own rules stay on its nets
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $clock_ndr} {
    lappend trunk_nets [$net getName]
  }
}
if {![llength $trunk_nets]} {
  stop_flow "no clock trunk net carries the non-default rule"
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]
puts "route: [llength $trunk_nets] trunk nets on M6 and M7 with their non-default rule"

# Where a variant asks for it, hold the port buffers through this stage's repairs: in run R22 the setup repair at the
# global routes took out the buffer of fab_in_last, and sign-off wants a buffer between every port and its logic
set port_buffers {}
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend port_buffers [$inst getName]
      }
    }
  }
  set port_buffers [lsort -unique $port_buffers]
  if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
  }
  puts "route: [llength $port_buffers] port buffers held through the repairs"
}

# Keep M5 off each macro's pin edge. A via dropped into a pin there has an M4 enclosure that reaches the macro's
# own supply rails and obstruction, so the pins are entered on M4 from the channel instead.
set dbu [$block getDefUnits]
set keepout [expr {round($pin_edge_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] in {R0 MX}}]
  set x0 [expr {$west ? [$box xMin] : [$box xMax] - $keepout}]
  set x1 [expr {$west ? [$box xMin] + $keepout : [$box xMax]}]
  create_obstruction -layer M5 -region [list [expr {double($x0) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Leave part of the lower layers to pin access and the macro channels
foreach {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Global route; any overflow stops the stage
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
refresh_port_reference
report_stage_timing $stage_dir global_route
report_clock_stage $stage_dir global_route

# Repair what the routes cost, then route the changes
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![info exists global_route_hold_repair] || $global_route_hold_repair} {
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
  set_dont_use $hold_delay_cells
}
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $stage_dir global_route_repaired

# Antennas; the kit's LEF may give no rules, and then nothing is found
set antennas [check_antennas -report_file $stage_dir/antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
  repair_antennas -ratio_margin 20
}

# Detailed route with a fixed thread count
set_thread_count $route_threads
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
set antennas [check_antennas -report_file $stage_dir/antenna_detailed.rpt]
puts "route: $antennas antenna violations after detailed routing"

# Time the routed wires, repair what they cost and route those changes
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
refresh_port_reference
report_stage_timing $stage_dir detailed_route
unset_dont_use $hold_delay_cells
repair_routed_timing -setup_margin 0 -hold_margin $routed_hold_margin -route_args [list -droute_end_iter 64]
set_dont_use $hold_delay_cells
detailed_route -check_only
set violations [detailed_route_num_drvs]
puts "route: $violations violations after the repair of routed timing"

# Take out the hold cells that the routed wires leave with the margin in hand, where the settings ask for it. Repair
# at the global routes and on the routed wires pads many paths that the extracted routes no longer need padded.
if {[info exists hold_recovery_margin]} {
  source [file join [file dirname [info script]] hold_recovery.tcl]
  extract_parasitics -for_timing
  refresh_port_reference
  global_route -start_incremental
  recover_hold_cells $hold_recovery_margin
  global_route -end_incremental

  # Mend the slew and load of the nets that the removals merged, with every other cell held in place
  if {[info exists hold_recovery_repair_design] && $hold_recovery_repair_design} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_design
    set held {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
          && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental
  }
  detailed_route -output_drc $stage_dir/recovery_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "route: $violations violations after the hold cell recovery"
}
if {[llength $port_buffers]} {
  unset_dont_touch $port_buffers
}
extract_parasitics -for_timing
refresh_port_reference
report_stage_timing $stage_dir route
report_clock_stage $stage_dir route

# Save the routed stage
write_db $stage_dir/route.odb
write_def $stage_dir/route.def

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $stage_dir/fill.odb
write_def $stage_dir/fill.def
if {$violations > 0} {
  stop_flow "$violations routing violations remain, see $stage_dir/route_drc.rpt"
}
