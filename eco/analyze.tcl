# Stepping ECO round: timing of the input

source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend_common.tcl]
set timing_dir $::env(TIMING_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN)
file mkdir $timing_dir
set_thread_count $::env(ECO_THREADS)

# Read the input layout with sign-off's parasitics, then the constraints at the stepping's period
read_corner_views $::env(MACRO_VIEWS) {slow fast}
read_db $::env(INPUT_ODB)
set ::clock_tree_built 1
foreach {corner file} {slow SS fast FF} {
  set spef $::env(PARASITICS_DIR)/$file.spef
  if {![file exists $spef]} {
    stop_flow "sign-off's parasitics $spef are missing"
  }
  read_spef -corner $corner $spef
}
read_flow_constraints
set block [ord::get_db_block]
puts "analyze: core clock period [get_property [get_clocks $core_clock] period] ps, setup margin $setup_margin ps,\
  hold margin $eco_hold_margin ps"

# Write one tab-separated table
proc write_table {file header rows} {
  set handle [open $file w]
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

# Round a time to 1 fs, so that a path just under the margin does not read as on it
proc ps {value} {
  if {$value in {"" inf} || abs($value) > 1e20} {
    return inf
  }
  format %.3f $value
}

# Summarize the input: worst slacks and the threshold mix
set summary {}
foreach scene {slow fast} {
  lappend summary [list setup_$scene [ps [worst_slack -max -scene $scene]]]
  lappend summary [list hold_$scene [ps [worst_slack -min -scene $scene]]]
}
lappend summary [list setup_tns [ps [total_negative_slack -max]]]
set mix {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  dict incr mix cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr mix $vt
  }
}
foreach key {cells R L SL} {
  lappend summary [list $key [expr {[dict exists $mix $key] ? [dict get $mix $key] : 0}]]
}

# Masters by family: same pins, the kit's threshold flavours and drive strengths
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set masters [$master getName] $master
  }
}
proc barred {name} {
  global place_dont_use_cells
  foreach pattern $place_dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc pin_names {master} {
  lsort [lmap term [$master getMTerms] { $term getName }]
}
set family {}
dict for {name master} $masters {
  if {[regexp {^([A-Z0-9]+?)x(\d+p?\d*f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive vt] && ![barred $name]
      && [get_lib_cells -quiet */$name] ne ""} {
    dict lappend family $function $name
  }
}

# Cells that may change: not registers, clock gates, tie cells or the clock tree
proc editable {inst cell} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return 0
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|FILLER|TAPCELL|DECAP)} [$master getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      return 0
    }
  }
  return 1
}

# Other masters for an instance: the same drive in another flavour, or another drive
proc alternatives {inst} {
  global family masters
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+?)x(\d+p?\d*f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} {
    return {}
  }
  if {![dict exists $family $function]} {
    return {}
  }
  set pins [pin_names [$inst getMaster]]
  set options {}
  foreach other [dict get $family $function] {
    if {$other eq $name || [pin_names [dict get $masters $other]] ne $pins} continue
    regexp {x(\d+p?\d*f?)_ASAP7_75t_(R|L|SL)$} $other -> other_drive other_vt
    lappend options [list $other [expr {$other_drive eq $drive ? "vt" : "size"}]]
  }
  return $options
}

# Worst setup and hold slack through a set of pins, in ps
proc worst_through {pins side} {
  set worst inf
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "inf" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Output pins of the instance, and the output pins that drive its inputs
proc own_outputs {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}
proc driver_outputs {cell} {
  set drivers {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers $driver
    }
  }
  return $drivers
}

# Free sites beside each instance in its row, fillers counted as free
set dbu [$block getDefUnits]
set site_dbu [expr {round($site_width * $dbu)}]
set rows {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($row_height * $dbu)}]} {
    dict lappend rows $y [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set core [$block getCoreArea]
set free_left {}
set free_right {}
dict for {y spans} $rows {
  set spans [lsort -integer -index 0 $spans]
  set previous [$core xMin]
  set count [llength $spans]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $spans $index] x0 x1 name
    set next [expr {$index + 1 < $count ? [lindex $spans $index+1 0] : [$core xMax]}]
    set left [expr {($x0 - $previous) / $site_dbu}]
    set right [expr {($next - $x1) / $site_dbu}]
    if {![dict exists $free_left $name] || $left < [dict get $free_left $name]} {
      dict set free_left $name $left
    }
    if {![dict exists $free_right $name] || $right < [dict get $free_right $name]} {
      dict set free_right $name $right
    }
    set previous $x1
  }
}

# Setup: every path under the margin, up to 20 to an endpoint, so that a path behind the worst one is seen too
set endpoint_rows {}
set stage_rows {}
set candidates {}
set path_id 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 20 \
               -unique_paths_to_endpoint -slack_max $setup_margin] {
  incr path_id
  set endpoint [get_full_name [$end pin]]
  lappend endpoint_rows [list $path_id setup $endpoint [ps [sta::time_sta_ui [$end slack]]]]
  set index 0
  foreach pin [lreverse [[$end path] pins]] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port] || [get_property $pin is_clock]} continue
    set cell [$pin instance]
    set cell_name [get_full_name $cell]
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      stop_flow "the timer's instance $cell_name is not in the database"
    }
    incr index
    lappend stage_rows [list $path_id $index $cell_name [[$inst getMaster] getName] [get_full_name $pin]]
    if {![dict exists $candidates $cell_name] && [editable $inst $cell]} {
      dict set candidates $cell_name $cell
    }
  }
}
set setup_ends [llength [lsort -unique [lmap row $endpoint_rows { lindex $row 2 }]]]
puts "analyze: $path_id setup paths under the margin to $setup_ends endpoints, [dict size $candidates] cells on them"

# Hold: every endpoint under the hold margin
set hold_ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
  incr path_id
  set endpoint [get_full_name [$end pin]]
  lappend endpoint_rows [list $path_id hold $endpoint [ps [worst_through [list [$end pin]] min]]]
  if {![get_property [$end pin] is_port]} {
    lappend hold_ends [$end pin]
  }
}
puts "analyze: [llength $hold_ends] hold endpoints under the margin"

# Try each alternative master in place and read the slacks it gives, then put the original back
set option_rows {}
set tried 0
dict for {cell_name cell} $candidates {
  set inst [$block findInst $cell_name]
  set master [[$inst getMaster] getName]
  set outputs [own_outputs $cell]
  set drivers [driver_outputs $cell]
  set setup_before [worst_through $outputs max]
  set side_before [worst_through $drivers max]
  set hold_before [worst_through [concat $outputs $drivers] min]
  set width [expr {[[$inst getMaster] getWidth] / $site_dbu}]
  foreach option [alternatives $inst] {
    lassign $option other kind
    replace_cell $cell $other
    incr tried
    set setup_after [worst_through $outputs max]
    set side_after [worst_through $drivers max]
    set hold_after [worst_through [concat $outputs $drivers] min]
    lappend option_rows [list $cell_name $master $other $kind $width \
      [expr {[[dict get $masters $other] getWidth] / $site_dbu}] \
      [dict get $free_left $cell_name] [dict get $free_right $cell_name] \
      [ps $setup_before] [ps $setup_after] [ps $side_before] [ps $side_after] [ps $hold_before] [ps $hold_after]]
  }
  replace_cell $cell $master
}
puts "analyze: $tried alternative masters tried"

# Hold fixes: a delay buffer in front of each endpoint under the hold margin, tried and taken out again
set delay_buffers {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set buffer_rows {}
foreach pin $hold_ends {
  set endpoint [get_full_name $pin]
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} continue
  set hold_before [worst_through [list $pin] min]
  set setup_before [worst_through [list $pin] max]
  set location [lmap value [$inst getLocation] { expr {double($value) / $dbu} }]
  foreach buffer $delay_buffers {
    set new [insert_buffer -buffer_cell $buffer -load_pins [list $pin] -location $location \
      -buffer_name eco_trial -net_name eco_trial_net]
    set hold_after [worst_through [list $pin] min]
    set setup_after [worst_through [list $pin] max]
    set new_name [expr {[catch {$new getName} name] ? [get_full_name $new] : $name}]
    if {$new_name eq ""} {
      stop_flow "no trial buffer was inserted at $endpoint"
    }
    remove_buffers [list $new_name]
    lappend buffer_rows [list $endpoint $buffer [ps $setup_before] [ps $setup_after] [ps $hold_before] [ps $hold_after] \
      [join $location ,]]
  }
}

# Leakage recovery: measured only when every endpoint has its margins, since the selection recovers only then
set recovery_rows {}
set delay_rows {}
set logic_depth 0
if {$path_id > 0} {
  puts "analyze: recovery not measured, $path_id endpoints under a margin"
} else {
  # Find the driver and the loads of every signal net outside the clock network
  set net_driver {}
  set net_loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        dict set net_driver [$net getName] [$term getInst]
      } elseif {[$term isInputSignal]} {
        dict lappend net_loads [$net getName] [$term getInst]
      }
    }
  }

  # Count the combinational cells on the longest path through each cell, from a register, macro or port up to the
  # cell (depth) and from the cell on to an end (height)
  proc combinational {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|FILLER|TAPCELL|DECAP)} [$master getName]]}
  }
  proc logic_depth {inst} {
    global depth net_driver
    set name [$inst getName]
    if {[dict exists $depth $name]} {
      set value [dict get $depth $name]
      if {$value < 0} {
        stop_flow "a combinational loop runs through $name"
      }
      return $value
    }
    dict set depth $name -1
    set deepest 0
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || ![dict exists $net_driver [$net getName]]} continue
      set driver [dict get $net_driver [$net getName]]
      if {[combinational $driver]} {
        set deepest [expr {max($deepest, [logic_depth $driver])}]
      }
    }
    dict set depth $name [incr deepest]
    return $deepest
  }
  proc logic_height {inst} {
    global height net_loads
    set name [$inst getName]
    if {[dict exists $height $name]} {
      set value [dict get $height $name]
      if {$value < 0} {
        stop_flow "a combinational loop runs through $name"
      }
      return $value
    }
    dict set height $name -1
    set highest 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || ![dict exists $net_loads [$net getName]]} continue
      foreach load [dict get $net_loads [$net getName]] {
        if {[combinational $load]} {
          set highest [expr {max($highest, [logic_height $load])}]
        }
      }
    }
    dict set height $name [incr highest]
    return $highest
  }
  interp recursionlimit {} 20000
  set depth {}
  set height {}
  set through {}
  foreach inst [$block getInsts] {
    if {[combinational $inst]} {
      set cells [expr {[logic_depth $inst] + [logic_height $inst] - 1}]
      dict set through [$inst getName] $cells
      set logic_depth [expr {max($logic_depth, $cells)}]
    }
  }
  puts "analyze: logic depth $logic_depth cells"

  # List LVT logic whose RVT twin has the same outline and pins, spares, revision ties and port buffers aside
  proc on_port {inst} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getBTermCount] > 0} {
        return 1
      }
    }
    return 0
  }
  proc same_outline {from to} {
    expr {[$from getWidth] == [$to getWidth] && [pin_names $from] eq [pin_names $to]}
  }
  set by_master {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^([A-Z0-9]+?)x(\d+p?\d*f?)_ASAP7_75t_L$} [$master getName] -> function drive]} continue
    set name [$inst getName]
    if {[regexp {^(clock|clkbuf|clkload|cts|spare_)} $name] || [string match u_config_regs.u_revision_ties.* $name]} {
      continue
    }
    set target ${function}x${drive}_ASAP7_75t_R
    if {![dict exists $masters $target] || [barred $target] || [get_lib_cells -quiet */$target] eq ""
        || ![same_outline $master [dict get $masters $target]] || [on_port $inst]} {
      continue
    }
    set cell [sta::find_instance $name]
    if {![editable $inst $cell]} continue
    set fanout 0
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        incr fanout [expr {[llength [[$term getNet] getITerms]] - 1}]
      }
    }
    set outputs [own_outputs $cell]
    set setup [worst_through $outputs max]
    lappend recovery_rows [list $name [$master getName] $target $fanout [dict get $through $name] [ps $setup] \
      [ps [worst_through $outputs min]] [ps [worst_through [driver_outputs $cell] min]]]
    if {$setup ne "inf"} {
      dict lappend by_master [$master getName] [list $name $target $fanout]
    }
  }
  puts "analyze: [llength $recovery_rows] LVT logic cells could go to RVT in place"

  # Swap the most loaded cells of each master to RVT in place and read the slack that they lose
  set samples 6
  dict for {master cells} $by_master {
    foreach item [lrange [lsort -integer -decreasing -index 2 $cells] 0 [expr {$samples - 1}]] {
      lassign $item name target fanout
      set cell [sta::find_instance $name]
      set outputs [own_outputs $cell]
      set drivers [driver_outputs $cell]
      set setup_before [worst_through $outputs max]
      set hold_before [worst_through $drivers min]
      replace_cell $cell $target
      set setup_after [worst_through $outputs max]
      set hold_after [worst_through $drivers min]
      replace_cell $cell $master
      lappend delay_rows [list $master $target $name $fanout [ps $setup_before] [ps $setup_after] \
        [ps $hold_before] [ps $hold_after]]
    }
  }
  puts "analyze: [llength $delay_rows] RVT swaps timed in [dict size $by_master] masters"
}
lappend summary [list logic_depth $logic_depth]

# Write the tables for the selection
write_table $timing_dir/summary.tsv {key value} $summary
write_table $timing_dir/endpoints.tsv {path check endpoint slack} $endpoint_rows
write_table $timing_dir/stages.tsv {path stage instance master output} $stage_rows
write_table $timing_dir/options.tsv {instance master option kind width option_width free_left free_right setup_before
  setup_after side_before side_after hold_before hold_after} $option_rows
write_table $timing_dir/buffers.tsv {endpoint buffer setup_before setup_after hold_before hold_after location} $buffer_rows
write_table $timing_dir/recovery.tsv {instance master target fanout depth setup hold driver_hold} $recovery_rows
write_table $timing_dir/swap_delays.tsv {master target instance fanout setup_before setup_after driver_hold_before
  driver_hold_after} $delay_rows
foreach row $summary {
  puts "analyze: [join $row { }]"
}
