# Clock tree of Crocodile-DMX

source [file join [file dirname [info script]] backend_common.tcl]
set stage_dir $::env(STAGE_DIR)
read_corner_views $::env(MACRO_VIEWS)
read_db $::env(PLACE_DIR)/place.odb
read_flow_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $place_dont_use_cells

proc to_dbu {microns} {
  global dbu
  expr {round($microns * $dbu)}
}

proc to_microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

set core [$block getCoreArea]
set core_left [to_microns [$core xMin]]
set core_bottom [to_microns [$core yMin]]
set core_right [to_microns [$core xMax]]
set core_top [to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set middle_x [expr {($core_left + $core_right) / 2.0}]
set middle_y [expr {($core_bottom + $core_top) / 2.0}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Size each macro clock gate for the 25 fF pin and put it beside that pin, outside the halo
set gate_master [$db findMaster $macro_gate_cell]
set macro_gates {}
foreach macro $macros {
  set gated 0
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set gate [$driver getInst]
    $gate swapMaster $gate_master
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set west [expr {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax])}]
    set offset [to_dbu [expr {$macro_halo + $macro_gate_gap}]]
    if {$west} {
      set x [expr {[$box xMin] - $offset - [$gate_master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $offset}]
    }
    $gate setLocation $x [expr {$pin_y - [to_dbu $row_height] / 2}]
    $gate setPlacementStatus PLACED
    lappend macro_gates $gate
    incr gated
  }
  if {!$gated} {
    stop_flow "macro [$macro getName] has no clock gate"
  }
}
puts "clock: [llength $macro_gates] macro clock gates sized to $macro_gate_cell and moved to their pins"

# Move a point out of any macro and its halo, to the nearer of the macro's north and south edges
proc clear_of_macros {x y} {
  global macros macro_halo
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[to_microns [$box xMin]] - $macro_halo}]
    set x1 [expr {[to_microns [$box xMax]] + $macro_halo}]
    set y0 [expr {[to_microns [$box yMin]] - $macro_halo}]
    set y1 [expr {[to_microns [$box yMax]] + $macro_halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set y [expr {$y - $y0 < $y1 - $y ? $y0 - 1.0 : $y1 + 1.0}]
    }
  }
  list $x $y
}

# Make a clock buffer at a point, to be legalized with the rest
set clock_cells {}
proc clock_buffer {name master x y} {
  global db block clock_cells
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend clock_cells $inst
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  [$inst findITerm Y] connect $net
}

proc feed {inst net} {
  [$inst findITerm A] connect $net
}

# Collect the sinks of core_clk before the trunk takes the port
set port [$block findBTerm $core_clock]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set sinks [$port_net getITerms]
puts "clock: $core_clock enters at x $port_x with [llength $sinks] sinks"

# Trunk from the southwest corner to the middle of the die, with any repeaters evenly spaced on the way
set trunk_nets {}
set start_x [expr {$port_x + 1.0}]
set start_y [expr {$core_bottom + 0.5}]
set root [clock_buffer clock_root $trunk_buffer $start_x $start_y]
foreach iterm $sinks {
  $iterm disconnect
}
feed $root $port_net
set previous $root
for {set index 1} {$index <= $trunk_repeaters + 1} {incr index} {
  set share [expr {double($index) / ($trunk_repeaters + 1)}]
  set x [expr {$start_x + $share * ($middle_x - $start_x)}]
  set y [expr {$start_y + $share * ($middle_y - $start_y)}]
  set name [expr {$index > $trunk_repeaters ? "clock_center" : "clock_trunk_$index"}]
  set net [clock_net ${name}_in]
  drive $previous $net
  set previous [clock_buffer $name $trunk_buffer $x $y]
  feed $previous $net
  lappend trunk_nets $net
}

# Weigh each sink by the registers it clocks, a clock gate of a register group by those behind it
proc sink_weight {iterm} {
  global macro_gates
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $macro_gates} {
    return 1
  }
  expr {max(1, [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1)}
}

# Split each half into columns of equal weight, each with a tap north or south of the spine
set taps {}
foreach side {south north} sign {-1 1} {
  set half {}
  set total 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {([to_microns $y] >= $middle_y) == ($side eq "north")} {
      set weight [sink_weight $iterm]
      lappend half [list $x $iterm $weight]
      incr total $weight
    }
  }
  set half [lsort -integer -index 0 $half]
  set column 0
  set members {}
  set done 0
  set weight 0
  foreach item $half {
    lappend members $item
    incr done [lindex $item 2]
    incr weight [lindex $item 2]
    set last [expr {$item eq [lindex $half end]}]
    if {$done * $spine_columns >= ($column + 1) * $total || $last} {
      set median_x [to_microns [lindex $members [expr {[llength $members] / 2}] 0]]
      set tap [clock_buffer clock_tap_${column}_$side $tap_buffer $median_x [expr {$middle_y + $sign * $tap_offset}]]
      set tap_net [clock_net clock_tap_${column}_${side}_out]
      drive $tap $tap_net
      foreach member $members {
        [lindex $member 1] connect $tap_net
      }
      dict set taps $column $side $tap
      puts "clock: tap [$tap_net getName] drives [llength $members] sinks for $weight registers"
      set members {}
      set weight 0
      incr column
    }
  }
}

# Spine along the middle band from the center buffer, with every tap on it
set spine_net [clock_net clock_spine]
drive $previous $spine_net
lappend trunk_nets $spine_net
dict for {column sides} $taps {
  dict for {side tap} $sides {
    feed $tap $spine_net
  }
}

# Double spacing on the trunk and the spine, kept to M6 and M7. The kit's width table on these layers jumps from
# 0.032 to 0.16 um, so the router would write a double width at the least width as a taper and drop the rule.
create_ndr -name $clock_ndr -width [list $clock_ndr_layers $clock_ndr_width] -spacing [list $clock_ndr_layers $clock_ndr_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr $clock_ndr -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}

# Legalize the new cells, then hold the trunk where it stands
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $clock_cells { $inst getName }]
set_dont_touch [lmap net $trunk_nets { $net getName }]
foreach inst $clock_cells {
  lassign [$inst getLocation] x y
  puts [format "clock: %s at (%.2f, %.2f)" [$inst getName] [to_microns $x] [to_microns $y]]
}

# Build the tree below the taps. Without a list of nets the tree builder keeps the trunk, which it may not touch,
# and balances the branches behind the clock gates against the rest; with the tap nets listed it builds a tree
# behind each gate on its own and leaves them unbalanced.
set_dont_touch [list [$port_net getName]]
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts -out_file $stage_dir/cts.rpt
detailed_placement

# Keep the bare tree for diagnosis
write_db $stage_dir/tree.odb

# Time against the built tree, with port budgets from the mean arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_stage $stage_dir tree
report_stage_timing $stage_dir tree

# Repair setup at the slow corner and hold at both, then legalize
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_stage $stage_dir cts
report_stage_timing $stage_dir cts
report_design_area

# Save the stage
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
