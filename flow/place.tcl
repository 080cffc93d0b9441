# Placement and scan stitching of Crocodile-DMX

source [file join [file dirname [info script]] common.tcl]
set stage_dir $::env(STAGE_DIR)
read_views $::env(MACRO_VIEWS)
read_db $::env(PDN_DIR)/pdn.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $place_dont_use_cells

# Buffer the ports; the scan ports are left until the chains exist
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Limit the fill of any band that a variant names, during global placement only: each band is a box in um and the
# share in percent that cells may take. The legalizer and the spare placement never see these blockages.
set band_blockages {}
if {[info exists place_band_limits]} {
  foreach {x0 y0 x1 y1 share} $place_band_limits {
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity $share
    lappend band_blockages $blockage
  }
}

# Global placement, timing driven
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement
report_design_area

# Repair slew, capacitance, fanout and setup
repair_design
repair_timing -setup -skip_pin_swap
report_design_area

# Split the scan flops by clock domain
set apb_flops {}
foreach cell [all_registers -clock apb_pclk -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend apb_flops $inst
  }
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $apb_flops} {
    lappend core_flops $inst
  }
}

# Order flops along a serpentine of horizontal bands, so that each chain is a compact run
proc serpentine {flops} {
  global scan_band_height dbu
  set band [expr {round($scan_band_height * $dbu)}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A chain must not end on the first stage of a synchronizer, which would then drive a port
proc first_stage {inst} {
  string match *.stage_1* [$inst getName]
}

# Cut the core order into chains of equal length, moving a cut off a synchronizer's first stage
set core_chains [expr {$scan_chain_count - 1}]
set ordered [serpentine $core_flops]
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $core_chains - 1}]
  while {$end > $start && [first_stage [lindex $ordered $end]]} {
    incr end -1
  }
  lappend chains [lrange $ordered $start $end]
  set start [expr {$end + 1}]
}
set apb_chain [serpentine $apb_flops]
while {[llength $apb_chain] > 1 && [first_stage [lindex $apb_chain end]]} {
  set apb_chain [linsert [lrange $apb_chain 0 end-1] end-1 [lindex $apb_chain end]]
}
lappend chains $apb_chain

# Stitch each chain from scan_in to scan_out; the outputs lose the constant that the RTL gave them
proc port_net {name} {
  global block port_buffer_cell
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    stop_flow "scan port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] "${name}_buffer"]
  set chain_side [odb::dbNet_create $block "${name}_chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_side
  place_near_port $buffer $port
  return $chain_side
}

proc place_near_port {inst port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Put a buffer between a chain's last flop and its output port, next to the port
proc buffer_output {port net} {
  global block port_buffer_cell
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] "[$port getName]_buffer"]
  set port_side [odb::dbNet_create $block "[$port getName]_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_side
  $port connect $port_side
  place_near_port $buffer $port
}
set report [open $stage_dir/scan_chains.txt w]
set chain 0
foreach flops $chains {
  if {[llength $flops] > $scan_max_chain_length} {
    stop_flow "scan chain $chain has [llength $flops] flops"
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set constant [$output getNet]
  $output disconnect
  buffer_output $output $previous
  if {$constant ne "NULL" && [llength [$constant getITerms]] <= 1 && ![llength [$constant getBTerms]]} {
    foreach iterm [$constant getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $constant
  }
  puts $report "chain $chain [llength $flops] [lmap inst $flops { $inst getName }]"
  puts "scan chain $chain: [llength $flops] flops"
  incr chain
}
close $report
foreach inst [concat $core_flops $apb_flops] {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    stop_flow "scan flop [$inst getName] is in no chain"
  }
}

# Check the constraints: every endpoint timed, no loop, no unclocked register
check_setup -verbose > $stage_dir/check_setup.rpt
set handle [open $stage_dir/check_setup.rpt]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  stop_flow "constraint check:\n$findings"
}

# Buffer the mode inputs, which case analysis holds, then repair the scan nets and legalize
foreach name {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer_cell -net $name -buffer_name ${name}_buffer -net_name ${name}_tree
}
estimate_parasitics -placement
repair_design -case_ports

# Find the core, its rows and sites
set db [ord::get_db]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

# Collect the areas that cells may not take: each macro with its halo, and every placement blockage
set halo [expr {round($macro_halo * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Test that a box lies in the core, clear of every obstacle
proc fits {x0 y0 x1 y1} {
  global core obstacles
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $obstacles {
    lassign $box left bottom right top
    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
      return 0
    }
  }
  return 1
}

# Lay out a cluster in two rows, the flops either side of the tie cell in the first
set members {}
foreach {kind name count} $spare_cluster {
  for {set index 1} {$index <= $count} {incr index} {
    lappend members [list ${kind}_$index $name]
  }
}
set members [linsert $members 1 [list tie $spare_tie_cell]]
set total_width 0
foreach member $members {
  set master [$db findMaster [lindex $member 1]]
  if {$master eq "NULL"} {
    stop_flow "spare cell [lindex $member 1] is in no library"
  }
  incr total_width [$master getWidth]
}
set offsets {}
set x 0
set row 0
set footprint_width 0
foreach member $members {
  set width [[$db findMaster [lindex $member 1]] getWidth]
  if {$row == 0 && $x > 0 && 2 * ($x + $width) > $total_width} {
    set footprint_width $x
    set x 0
    set row 1
  }
  dict set offsets [lindex $member 0] [list $x [expr {$row * $row_step}]]
  incr x $width
}
set footprint_width [expr {max($footprint_width, $x)}]
set footprint_height [expr {($row + 1) * $row_step}]

# Find the nearest place for a cluster centred on a grid point, on whole rows and sites, within half a pitch
proc cluster_place {x y} {
  global core row_step site_step footprint_width footprint_height obstacles spare_pitch dbu
  set reach [expr {$spare_pitch * $dbu / 2.0}]
  set left [expr {$x - $footprint_width / 2}]
  set bottom [expr {$y - $footprint_height / 2}]
  set lefts [list $left]
  set bottoms [list $bottom]
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    lappend lefts [expr {$x0 - $footprint_width}] $x1
    lappend bottoms [expr {$y0 - $footprint_height}] $y1
  }
  set candidates {}
  foreach candidate_x $lefts {
    if {abs($candidate_x - $left) > $reach} continue
    set snapped_x [expr {[$core xMin] + $site_step * round(double($candidate_x - [$core xMin]) / $site_step)}]
    foreach candidate_y $bottoms {
      if {abs($candidate_y - $bottom) > $reach} continue
      set snapped_y [expr {[$core yMin] + $row_step * round(double($candidate_y - [$core yMin]) / $row_step)}]
      foreach nudge_x {0 1 -1} {
        foreach nudge_y {0 1 -1} {
          set place_x [expr {$snapped_x + $nudge_x * $site_step}]
          set place_y [expr {$snapped_y + $nudge_y * $row_step}]
          lappend candidates [list [expr {hypot($place_x - $left, $place_y - $bottom)}] $place_x $place_y]
        }
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance place_x place_y
    if {$distance > $reach} {
      break
    }
    if {[fits $place_x $place_y [expr {$place_x + $footprint_width}] [expr {$place_y + $footprint_height}]]} {
      return $candidate
    }
  }
  return {}
}

# Place a cluster at each grid point, or drop the point if no place lies within half a pitch
set clock_net [[$block findBTerm core_clk] getNet]
if {$clock_net eq "NULL"} {
  stop_flow "core_clk has no net for the spare flops"
}
set pitch [expr {round($spare_pitch * $dbu)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_width) / $pitch))}]
set grid_rows [expr {int(ceil(double($core_height) / $pitch))}]
set first_x [expr {[$core xMin] + ($core_width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {[$core yMin] + ($core_height - ($grid_rows - 1) * $pitch) / 2}]
set spare_cells {}
set spare_clusters {}
set clusters 0
set moved 0
set dropped 0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set point_x [expr {$first_x + $column * $pitch}]
    set point_y [expr {$first_y + $grid_row * $pitch}]
    set place [cluster_place $point_x $point_y]
    if {![llength $place]} {
      puts [format "spare: grid point (%.2f, %.2f) dropped, no free place within half a pitch" \
        [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}]]
      incr dropped
      continue
    }
    lassign $place distance place_x place_y
    if {$distance > $dbu} {
      incr moved
    }
    set cluster [format %02d $clusters]
    set tie_net [odb::dbNet_create $block $spare_prefix${cluster}_low]
    foreach member $members {
      lassign $member label name
      set inst [odb::dbInst_create $block [$db findMaster $name] $spare_prefix${cluster}_$label]
      lassign [dict get $offsets $label] offset_x offset_y
      $inst setLocation [expr {$place_x + $offset_x}] [expr {$place_y + $offset_y}]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          if {$label eq "tie"} {
            $iterm connect $tie_net
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      # Flops stay free until the clock tree is built, which a dont-touch flop would stop
      if {![string match SDF* $name]} {
        $inst setDoNotTouch 1
      }
      lappend spare_cells $inst
      dict set spare_clusters $inst $cluster
    }
    $tie_net setDoNotTouch 1
    incr clusters
  }
}
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spare: %d clusters at %d grid points (%d moved over 1 um to clear a keep-out, %d dropped), %d cells, %.1f um2" \
  $clusters [expr {$columns * $grid_rows}] $moved $dropped [llength $spare_cells] $spare_area]

# Find the revision ties; in each bit one cell drives the register read and the other is open
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set revision_bits {}
foreach inst [$block getInsts] {
  if {[regexp $revision_tie_pattern [$inst getName] -> bit]} {
    set net [output_net $inst]
    set used [expr {$net ne "NULL" && [llength [$net getITerms]] > 1}]
    dict set revision_bits $bit [expr {$used ? "used" : "open"}] $inst
    $inst setDoNotTouch 1
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}
foreach bit [lsort -integer [dict keys $revision_bits]] {
  if {[dict size [dict get $revision_bits $bit]] != 2} {
    stop_flow "revision bit $bit has not one used and one open tie cell"
  }
}
if {[dict size $revision_bits] != $revision_width} {
  stop_flow "[dict size $revision_bits] revision bits found, not $revision_width"
}

# Put the open tie of each bit on the site beside the used one, right or else left, clear of fixed cells. Where
# neither side is free and the used tie may still move, the pair moves to the nearest free pair of sites, at most 40
# sites and 8 rows away unless a variant sets its own reach.
if {![info exists tie_pair_reach]} {
  set tie_pair_reach {40 8}
}
# Before legalization a cell's y lies between rows: the nearest row gives the orientation then, and the pair is
# found again on the legal sites afterwards
proc row_orient {y} {
  global block
  set best ""
  set best_distance ""
  foreach row [$block getRows] {
    set distance [expr {abs([lindex [$row getOrigin] 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop_flow "no row for y $y"
  }
  return [$best getOrient]
}

proc pair_ties {{legal 0}} {
  global block revision_bits site_step row_step tie_pair_reach
  lassign $tie_pair_reach reach_sites reach_rows
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set paired {}
  dict for {bit pair} $revision_bits {
    set used [dict get $pair used]
    set open [dict get $pair open]
    lassign [$used getLocation] x y
    set used_width [[$used getMaster] getWidth]
    set open_width [[$open getMaster] getWidth]
    set shifts {{0 0 0}}
    if {[$used getPlacementStatus] ni {FIRM LOCKED}} {
      set shifts {}
      for {set row -$reach_rows} {$row <= $reach_rows} {incr row} {
        for {set step -$reach_sites} {$step <= $reach_sites} {incr step} {
          lappend shifts [list [expr {abs($step) * $site_step + abs($row) * $row_step}] \
            [expr {$step * $site_step}] [expr {$row * $row_step}]]
        }
      }
      set shifts [lsort -integer -index 0 $shifts]
    }
    set place_x ""
    set used_y $y
    foreach candidate $shifts {
      lassign $candidate distance shift rise
      set moved [expr {$shift != 0 || $rise != 0}]
      set used_x [expr {$x + $shift}]
      set used_y [expr {$y + $rise}]
      set top [expr {$used_y + [[$open getMaster] getHeight]}]
      foreach side_x [list [expr {$used_x + $used_width}] [expr {$used_x - $open_width}]] {
        set left [expr {$moved ? min($used_x, $side_x) : $side_x}]
        set right [expr {$moved ? max($used_x + $used_width, $side_x + $open_width) : $side_x + $open_width}]
        if {![fits $left $used_y $right $top]} continue
        # On legal sites, a tie that stays must not sit under a pair placed before it in this pass; before
        # legalization the legalizer parts such cells
        set clear 1
        if {$legal && !$moved} {
          foreach box $paired {
            lassign $box x0 y0 x1 y1
            if {$used_x < $x1 && $x0 < $used_x + $used_width && $used_y < $y1 && $y0 < $top} {
              set clear 0
              break
            }
          }
          if {!$clear} continue
        }
        foreach box $fixed {
          lassign $box x0 y0 x1 y1
          if {$left < $x1 && $x0 < $right && $used_y < $y1 && $y0 < $top} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set place_x $side_x
          break
        }
      }
      if {$place_x ne ""} {
        if {$moved} {
          $used setLocation $used_x $used_y
          if {$rise != 0 && [info exists ::hold_tie_pairs] && $::hold_tie_pairs} {
            $used setOrient [row_orient $used_y]
          }
        }
        break
      }
    }
    if {$place_x eq ""} {
      stop_flow [format "revision bit %s: no free site beside %s at (%.3f, %.3f)" $bit [$used getName] \
        [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
    }
    $open setOrient [$used getOrient]
    $open setLocation $place_x $used_y

    # Where the pairs are held at once, a later pair must keep off the sites that this one took
    if {[info exists ::hold_tie_pairs] && $::hold_tie_pairs} {
      foreach inst [list $used $open] {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend paired [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
pair_ties
detailed_placement

# Where a variant holds the pairs at once, each pair is found again on the legal sites and held, so that the
# legalizer moves the cells under it instead of parting it; a spare can take the open tie's site otherwise
set hold_pairs [expr {[info exists hold_tie_pairs] && $hold_tie_pairs}]
if {$hold_pairs} {
  pair_ties 1
  dict for {bit pair} $revision_bits {
    foreach inst [dict values $pair] {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
}

# Hold the legalized spares, then put the open ties back beside their pairs and hold them too
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}
dict for {bit pair} $revision_bits {
  [dict get $pair used] setPlacementStatus FIRM
}
if {!$hold_pairs} {
  pair_ties
}
dict for {bit pair} $revision_bits {
  [dict get $pair open] setPlacementStatus FIRM
}
detailed_placement
check_placement -verbose
optimize_mirroring
dict for {bit pair} $revision_bits {
  set cells [lsort -integer -index 1 [lmap inst [dict values $pair] { list $inst {*}[$inst getLocation] }]]
  lassign $cells first second
  set gap [expr {[lindex $second 1] - [lindex $first 1] - [[[lindex $first 0] getMaster] getWidth]}]
  if {[lindex $first 2] != [lindex $second 2] || $gap != 0} {
    stop_flow "revision bit $bit: the tie cells do not abut in one row"
  }
}
puts "spare: [dict size $revision_bits] revision bits, each with its open tie cell on the next site"

# List the spares and the revision ties, which the later stages must keep as placed here
set handle [open $stage_dir/spare_cells.txt w]
foreach inst $spare_cells {
  lassign [$inst getLocation] x y
  puts $handle [list [$inst getName] [[$inst getMaster] getName] $x $y [dict get $spare_clusters $inst]]
}
dict for {bit pair} $revision_bits {
  dict for {use inst} $pair {
    lassign [$inst getLocation] x y
    puts $handle [list [$inst getName] [[$inst getMaster] getName] $x $y revision_$use]
  }
}
close $handle
estimate_parasitics -placement

# Timing at the base period and at the stepping period
proc report_timing_at {period} {
  global stage_dir repo
  set ::core_clock_target $period
  read_checked_sdc $repo/constraints/func.sdc
  set setup_wns [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold_wns [worst_slack -min]
  puts [format "timing at %d ps: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $period $setup_wns $setup_tns $hold_wns]
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 1 > $stage_dir/setup_$period.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $stage_dir/hold_$period.rpt
  report_tns -digits 1 >> $stage_dir/setup_$period.rpt
  report_wns -digits 1 >> $stage_dir/setup_$period.rpt
}
foreach period $clock_periods_ps {
  report_timing_at $period
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area

# Save the stage
write_db $stage_dir/place.odb
write_def $stage_dir/place.def
write_verilog $stage_dir/place.v
