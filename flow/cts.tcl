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

# Stitch the core chains again, leaf by leaf of the built tree. Two flops on one leaf share their whole clock path, so
# a shift link between them sees no skew and no derate of a separate branch; a link between leaves of different taps
# sees both, and was the most common reason for a hold buffer.
proc clock_leaf {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    stop_flow "scan flop [$inst getName] has an undriven clock pin"
  }
  return [$driver getInst]
}

proc leaf_tap {leaf} {
  set inst $leaf
  while {![string match clock_tap_* [$inst getName]]} {
    set input NULL
    foreach pin {A CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return none
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
  }
  return [$inst getName]
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Hold the spare flops once the tree reaches them. Each must hang on a leaf below a tap, as a functional flop does.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    if {[leaf_tap [clock_leaf $inst]] eq "none"} {
      stop_flow "spare flop [$inst getName] is on no leaf of the tree"
    }
    lappend spare_flops $inst
  }
}
if {![llength $spare_flops]} {
  stop_flow "no spare flop found"
}
set_dont_touch [lmap inst $spare_flops { $inst getName }]
set spare_leaves [lsort -unique [lmap inst $spare_flops { [clock_leaf $inst] getName }]]
puts "spare: [llength $spare_flops] spare flops on [llength $spare_leaves] clock leaves, held from here on"

# Read the chains of the placement stage
set handle [open $::env(PLACE_DIR)/scan_chains.txt]
set placed_chains {}
foreach line [split [string trim [read $handle]] \n] {
  lappend placed_chains [lrange $line 3 end]
}
close $handle
set core_flops {}
foreach names [lrange $placed_chains 0 [expr {$scan_chain_count - 2}]] {
  foreach name $names {
    lappend core_flops [$block findInst $name]
  }
}

# Group the core flops by leaf and the leaves by tap
set leaves {}
foreach inst $core_flops {
  dict lappend leaves [clock_leaf $inst] $inst
}
set tap_leaves {}
dict for {leaf flops} $leaves {
  dict lappend tap_leaves [leaf_tap $leaf] $leaf
}

# Visit the taps along the south row of columns and back along the north row, the leaves of each tap in bands of
# the leaf band height, and the flops of each leaf in scan bands
proc band_order {items locate band} {
  set keyed {}
  foreach item $items {
    lassign [{*}$locate $item] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
proc leaf_place {leaf} {
  global leaves
  centroid [dict get $leaves $leaf]
}
proc flop_place {inst} {
  $inst getLocation
}
set tap_order {}
for {set column 0} {$column < $spine_columns} {incr column} {
  lappend tap_order clock_tap_${column}_south
}
for {set column [expr {$spine_columns - 1}]} {$column >= 0} {incr column -1} {
  lappend tap_order clock_tap_${column}_north
}
lappend tap_order none
set ordered {}
foreach tap $tap_order {
  if {![dict exists $tap_leaves $tap]} continue
  foreach leaf [band_order [dict get $tap_leaves $tap] leaf_place [to_dbu $scan_leaf_band]] {
    lappend ordered {*}[band_order [dict get $leaves $leaf] flop_place [to_dbu $scan_band_height]]
  }
}
if {[llength $ordered] != [llength $core_flops]} {
  stop_flow "the leaf order holds [llength $ordered] of [llength $core_flops] core scan flops"
}
puts "scan: [llength $core_flops] core flops on [dict size $leaves] clock leaves under [dict size $tap_leaves] taps"

# Cut the order into chains of equal length, moving a cut off a synchronizer's first stage
set core_chains [expr {$scan_chain_count - 1}]
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains - 1}]
  while {$end > $start && [string match *.stage_1* [[lindex $ordered $end] getName]]} {
    incr end -1
  }
  lappend chains [lrange $ordered $start $end]
  set start [expr {$end + 1}]
}

# Take the old links apart, then link each chain from its scan_in buffer to its scan_out buffer
foreach inst $core_flops {
  [$inst findITerm SI] disconnect
}
set chain 0
foreach flops $chains {
  if {[llength $flops] > $scan_max_chain_length} {
    stop_flow "scan chain $chain has [llength $flops] flops"
  }
  set previous [$block findNet "scan_in\[$chain\]_chain"]
  set output [[$block findInst "scan_out\[$chain\]_buffer"] findITerm A]
  if {$previous eq "NULL"} {
    stop_flow "scan chain $chain has no input net"
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $output disconnect
  $output connect $previous
  incr chain
}

# Remove the buffers that the placement's repair had put on the old links, now driving nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match clock* [$inst getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "scan: $removed buffers of the old links removed"

# Write the new chains for the scan shift check
set report [open $stage_dir/scan_chains.txt w]
set chain 0
foreach flops [concat $chains [list [lmap name [lindex $placed_chains end] { $block findInst $name }]]] {
  puts $report "chain $chain [llength $flops] [lmap inst $flops { $inst getName }]"
  incr chain
}
close $report
set links 0
set shared 0
foreach flops $chains {
  for {set index 1} {$index < [llength $flops]} {incr index} {
    incr links
    if {[clock_leaf [lindex $flops $index]] eq [clock_leaf [lindex $flops [expr {$index - 1}]]]} {
      incr shared
    }
  }
}
puts "scan: $shared of $links core shift links within one clock leaf"

# Keep the bare tree for diagnosis
write_db $stage_dir/tree.odb

# Time against the built tree, with port budgets from the mean arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
refresh_port_reference
report_clock_stage $stage_dir tree
report_stage_timing $stage_dir tree

# Repair setup at the slow corner and hold at both, then legalize
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_stage $stage_dir cts
report_stage_timing $stage_dir cts
report_design_area

# Save the stage
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
