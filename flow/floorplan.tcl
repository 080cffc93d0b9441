# Floorplan of Crocodile-DMX

source [file join [file dirname [info script]] common.tcl]
set synth_dir $::env(SYNTH_DIR)
set stage_dir $::env(STAGE_DIR)
read_views $::env(MACRO_VIEWS)
read_verilog $synth_dir/synth.v
link_design $design_top
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQNx*_ASAP7_75t_L [$master getName]]} {
    incr flop_count
  }
}
puts [format "synthesized: cells %.1f um2, macros %.1f um2, %d flops to scan" $cell_area $macro_area $flop_count]

# Estimate the utilization that the frozen outline gives this netlist, after scan, taps and repair
proc snap {value step} {
  expr {round(ceil($value / $step - 1e-9)) * $step}
}
set placed_area [expr {($cell_area + $flop_count * $scan_flop_growth) * (1.0 + $repair_allowance)}]
set tap_area [expr {0.108 * $row_height}]
set tap_estimate [expr {$core_height / $row_height * ($core_width / $tap_distance + 2) * $tap_area}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, planned utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($placed_area + $tap_estimate + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Find each macro by its instance name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop_flow "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Place a macro with its lower left corner at x y; the pins of R0 face west, those of MY east
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Place a pair facing one channel: the west macro mirrored, the east one upright
proc put_pair {west east x y_of_top_or_bottom edge} {
  global channel_width
  lassign [macro_size $west] width height
  set y [expr {$edge eq "north" ? [macro_top_y $y_of_top_or_bottom $height] : $y_of_top_or_bottom}]
  put_macro $west $x $y MY
  set east_x [expr {$x + $width + $channel_width}]
  lassign [macro_size $east] east_width east_height
  set east_y [expr {$edge eq "north" ? [macro_top_y $y_of_top_or_bottom $east_height] : $y_of_top_or_bottom}]
  put_macro $east $east_x $east_y R0
  return [expr {$east_x + $east_width}]
}

# Keep the macro top flush with the core edge, lowered at most one M4 pitch so that its pins meet the tracks
proc macro_top_y {top height} {
  set pitch 0.048
  expr {floor(($top - $height) / $pitch + 1e-9) * $pitch}
}

# North row: TX slot table and six change FIFOs west of the APB gap, two FIFOs and the shadow banks east. The gap
# stands at the middle unless the settings place it.
set spacing [expr {2 * $macro_halo}]
set core_middle [expr {($core_left + $core_right) / 2.0}]
set gap_centre [expr {[info exists apb_gap_centre] ? $apb_gap_centre : $core_middle}]
set tx_table [find_macro *u_tx_slot_table*]
set fifos [lmap index {0 1 2 3 4 5 6 7} { find_macro *u_change_fifo_${index}.*u_tx_fifo* }]
set shadows [lmap index {0 1 2 3} { find_macro *u_tx_shadow_${index}.* }]
set west_group [lrange $fifos 0 5]
set east_group [concat [lrange $fifos 6 7] $shadows]
lassign [macro_size [lindex $fifos 0]] fifo_width
set group_span [expr {3 * (2 * $fifo_width + $channel_width) + 2 * $spacing}]
set x [snap [expr {$gap_centre - $apb_gap / 2.0 - $group_span}] $site_width]
set west_group_start $x
foreach {west east} $west_group {
  set x [expr {[put_pair $west $east $x $core_top north] + $spacing}]
}
set x [snap [expr {$gap_centre + $apb_gap / 2.0}] $site_width]
foreach {west east} $east_group {
  set x [expr {[put_pair $west $east $x $core_top north] + $spacing}]
}
lassign [macro_size $tx_table] table_width table_height
put_macro $tx_table [snap [expr {$west_group_start - $spacing - $table_width}] $site_width] \
  [macro_top_y $core_top $table_height] R0

# South row: RX slot table beside the parser, then the four banks centred, state and landing facing one channel
set rx_table [find_macro *u_rx_slot_table*]
put_macro $rx_table [snap [expr {$core_left + $rx_parser_width}] $site_width] $core_bottom R0
lassign [macro_size [find_macro *u_rx_bank_0.*u_rx_state*]] bank_width
set bank_span [expr {4 * (2 * $bank_width + $channel_width) + 3 * $spacing}]
set x [snap [expr {$core_middle - $bank_span / 2.0}] $site_width]
foreach index {0 1 2 3} {
  set state [find_macro *u_rx_bank_${index}.*u_rx_state*]
  set landing [find_macro *u_rx_bank_${index}.*u_rx_landing*]
  set x [expr {[put_pair $state $landing $x $core_bottom south] + $spacing}]
}

# Check that every macro is placed upright, inside the core and clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    stop_flow "macro [$inst getName] is not placed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    stop_flow "macro [$inst getName] has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < round($core_left * $dbu) || [$box yMin] < round($core_bottom * $dbu)
      || [$box xMax] > round($core_right * $dbu) || [$box yMax] > round($core_top * $dbu)} {
    stop_flow "macro [$inst getName] leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      stop_flow "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Record a halo around each macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Soft blockages at the channel mouths, so that the channels keep room for the macro pins' routes
proc mouth_blockage {west east edge} {
  global dbu mouth_blockage_depth block
  set a [$west getBBox]
  set b [$east getBBox]
  set depth [expr {round($mouth_blockage_depth * $dbu)}]
  if {$edge eq "north"} {
    set y1 [expr {max([$a yMin], [$b yMin])}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {min([$a yMax], [$b yMax])}]
    set y1 [expr {$y0 + $depth}]
  }
  set blockage [odb::dbBlockage_create $block [$a xMax] $y0 [$b xMin] $y1]
  $blockage setSoft
}
foreach {west east} [concat $fifos $shadows] {
  mouth_blockage $west $east north
}
foreach index {0 1 2 3} {
  mouth_blockage [find_macro *u_rx_bank_${index}.*u_rx_state*] [find_macro *u_rx_bank_${index}.*u_rx_landing*] south
}

# Tap cells, with rows cut around the macro halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}
set die_middle_y [expr {$die_height / 2.0}]
set die_middle_x [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [port_names {pcs_tx_data[*] pcs_tx_valid}] \
  -region left:[expr {$die_middle_y + 1}]-[expr {$die_height - 1}]
set_io_pin_constraint -pin_names [port_names {pcs_rx_data[*] pcs_rx_valid}] \
  -region left:1-[expr {$die_middle_y - 1}]
set_io_pin_constraint -pin_names [port_names {fab_in_data[*] fab_in_valid fab_in_last fab_in_ready}] \
  -region right:[expr {$die_middle_y + 3}]-[expr {$die_height - 1}]
set_io_pin_constraint -pin_names [port_names {fab_out_data[*] fab_out_valid fab_out_last fab_out_ready}] \
  -region right:1-[expr {$die_middle_y - 3}]
set_io_pin_constraint -pin_names [port_names {ctl_*}] \
  -region right:[expr {$die_middle_y - 2}]-[expr {$die_middle_y + 2}]
set_io_pin_constraint -pin_names [port_names {apb_*}] \
  -region top:[expr {$die_middle_x - $apb_gap / 2.0 + 1}]-[expr {$die_middle_x + $apb_gap / 2.0 - 1}]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] \
  -region bottom:1-[expr {1 + $corner_pin_span}]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] \
  -region bottom:[expr {2 + $corner_pin_span}]-[expr {$die_middle_x - 1}]

# Draw each pin's shape where a list puts it: a variant that keeps another revision's pins names the list as pin_list
proc place_listed_pins {path} {
  global block
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set handle [open $path]
  set listed {}
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    if {[llength $line] != 6} {
      stop_flow "pin list $path: cannot read the line '$line'"
    }
    lassign $line name layer_name x0 y0 x1 y1
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
      stop_flow "pin list $path names $name, which is no port"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      stop_flow "pin list $path puts $name on $layer_name, which is no layer"
    }
    foreach old [$port getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    $pin setPlacementStatus PLACED
    dict set listed $name 1
  }
  close $handle
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$port getName]]} {
      stop_flow "pin list $path has no place for the port [$port getName]"
    }
  }
  puts "pins: [dict size $listed] placed as listed in [file tail $path]"
}
if {[info exists pin_list] && $pin_list ne ""} {
  place_listed_pins $pin_list
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1
}

# Swap every scan-capable flop to its scan twin; the reset synchronizers have no twin and stay
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $name -> drive]} continue
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
  set old_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${old_name}__scan"]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $old_name
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"
if {$swapped != $flop_count} {
  stop_flow "scan swap found $swapped of $flop_count flops"
}

# Give the scan enable to every clock gate whose test enable a tie cell holds low, as synthesis leaves the gates that
# it makes, so that the shift clock passes them
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} continue
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "scan: $opened clock gates with a tied test enable given the scan enable"

# Save the stage
write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
