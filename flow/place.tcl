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

# Global placement, timing driven
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding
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
detailed_placement
check_placement -verbose
optimize_mirroring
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
