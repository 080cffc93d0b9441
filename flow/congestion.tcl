# Global-route probe of a stage

# Routes a placed or clock-tree database globally as the routing stage does, lets overflow stand instead of
# stopping, and writes the worst regions with what sits in them, the density and the setup slack on the global
# routes (at placement the clock is ideal). Environment: STAGE_ODB, MACRO_VIEWS, OUT_DIR, CLOCK_TREE (0 or 1).
source [file join [file dirname [info script]] backend_common.tcl]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_corner_views $::env(MACRO_VIEWS) {slow}
read_db $::env(STAGE_ODB)
set ::clock_tree_built $::env(CLOCK_TREE)
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route settings of the routing stage: trunk layers, the M5 keep-out at macro pin edges, layer adjustments
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq $clock_ndr} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets]} {
  set_net_routing -layers M6-M7 [get_nets $trunk_nets]
}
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
foreach {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route, keeping any overflow. The router writes no report when nothing is congested, so the last probe's report
# is removed first.
file delete -force $out_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
set handle [open $out_dir/timing.txt w]
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps at the slow corner on the global routes" \
  [worst_slack -max] [total_negative_slack -max]]
close $handle
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt

# Worst regions: the congestion report's excess over the adjusted capacity summed on a 10 um grid, with the units
# and macros in each tile
set tile [expr {10.0 * $dbu}]
set overflow [dict create]
set report ""
if {[file exists $out_dir/congestion.rpt]} {
  set handle [open $out_dir/congestion.rpt]
  set report [read $handle]
  close $handle
}
set entries 0
foreach {match direction amount x0 y0 x1 y1} [regexp -all -inline \
    {violation type: (\S+) congestion\s+srcs:[^\n]*\n\s*comment:[^\n]*congestion:(\d+)\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $report] {
  set key [list [expr {int(($x0 + $x1) / 2.0 * $dbu / $tile)}] [expr {int(($y0 + $y1) / 2.0 * $dbu / $tile)}]]
  dict incr overflow $key $amount
  dict incr overflow [list layer [string tolower $direction]] $amount
  incr entries
}
set congested [llength [regexp -all -inline {violation type} $report]]
if {$entries != $congested} {
  stop_flow "congestion report: read $entries of $congested entries"
}
set tiles [lsort -integer -decreasing -stride 2 -index 1 [dict filter $overflow script {key value} {
  expr {[lindex $key 0] ne "layer"}
}]]
set handle [open $out_dir/regions.txt w]
puts $handle "congested gcell entries: $entries[expr {[file exists $out_dir/congestion.rpt] ? "" : ", no congestion report written"}]"
dict for {key value} $overflow {
  if {[lindex $key 0] eq "layer"} {
    puts $handle "[lindex $key 1] excess over the adjusted capacity: $value tracks"
  }
}
foreach {key value} [lrange $tiles 0 19] {
  lassign $key column row
  set box [list [expr {int($column * $tile)}] [expr {int($row * $tile)}] \
    [expr {int(($column + 1) * $tile)}] [expr {int(($row + 1) * $tile)}]]
  set units [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    if {[$ibox xMax] <= [lindex $box 0] || [$ibox xMin] >= [lindex $box 2] ||
        [$ibox yMax] <= [lindex $box 1] || [$ibox yMin] >= [lindex $box 3]} continue
    if {[[$inst getMaster] isBlock]} {
      lappend macros [lindex [split [$inst getName] .] end-1]
      continue
    }
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit eq [$inst getName]} {
      set unit (top)
    }
    dict incr units $unit
  }
  set ranked [lrange [lsort -integer -decreasing -stride 2 -index 1 $units] 0 5]
  puts $handle [format "tile x %3d-%3d y %3d-%3d um: excess %4d; macros %s; cells %s" \
    [expr {$column * 10}] [expr {$column * 10 + 10}] [expr {$row * 10}] [expr {$row * 10 + 10}] $value \
    [expr {[llength $macros] ? [join $macros ,] : "none"}] $ranked]
}
close $handle

# Placement density of the standard cells over the free core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set handle [open $out_dir/regions.txt a]
puts $handle [format "cells %.1f um2, macros %.1f um2, core %.1f um2: utilization %.1f%%, cells over the free core %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $handle
