# Shared steps of the back-end stages

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]

# Time a stepping round at its own period
if {[info exists ::env(CORE_CLOCK_TARGET)]} {
  set ::core_clock_target $::env(CORE_CLOCK_TARGET)
}

# Read the kit's views at the slow and the fast corner; the SRAMs have typical views only
proc read_corner_views {macro_views {corners {slow fast}}} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs typical_libs macro_names
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
    foreach name $macro_names {
      read_liberty -corner $corner $macro_views/$name.lib
    }
  }
}

# Read the functional constraints with scan_en and test_mode left free, so that shift paths get hold repair too
proc read_flow_constraints {} {
  global clock_wire_layer
  read_constraints
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_wire_rc -clock -layer $clock_wire_layer
}

# Pick the port budgets' reference register again with the parasitics now loaded, where the settings ask for it.
# Read before any parasitics, the constraints count the budgets from a register up to 14 ps off the mean arrival
# that sign-off's extraction gives, which pads input ports and starves output ports of hold.
proc refresh_port_reference {} {
  global port_reference_after_parasitics
  if {[info exists port_reference_after_parasitics] && $port_reference_after_parasitics} {
    read_flow_constraints
  }
}

# Print and keep the slack of a stage at each corner
proc report_stage_timing {stage_dir label} {
  set summary {}
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    lappend summary [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  set handle [open $stage_dir/timing_$label.txt w]
  foreach line $summary {
    puts $line
    puts $handle $line
  }
  close $handle
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/setup_$label.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage_dir/hold_$label.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical_$label.rpt
}

# Print and keep the clock insertion and skew at each corner
proc report_clock_stage {stage_dir label} {
  global core_clock apb_clock
  set handle [open $stage_dir/clock_$label.txt w]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    foreach clock [list $core_clock $apb_clock] {
      set line "$label $corner $clock: [clock_spread $clock $corner]"
      puts $line
      puts $handle $line
    }
  }
  close $handle
  report_clock_skew > $stage_dir/clock_skew_$label.rpt
  report_clock_latency >> $stage_dir/clock_skew_$label.rpt
}

# Rising arrival at every register and macro clock pin of a clock: least, mean and most, and their spread
proc clock_spread {clock corner} {
  set times {}
  foreach pin [clock_sink_pins $clock] {
    set arrival [pin_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  if {![llength $times]} {
    return "no clock pin reached"
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "%d pins, insertion least %.1f mean %.1f most %.1f ps, spread %.1f ps" \
    [llength $times] $low $mean $high [expr {$high - $low}]
}

# Clock pins of the registers and macros of a clock; clock gates are no sinks
proc clock_sink_pins {clock} {
  global core_clock macro_names
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {$clock ne $core_clock} {
    return $pins
  }
  foreach name $macro_names {
    foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set library_pin [$pin liberty_port]
        if {$library_pin ne "NULL" && [get_property $library_pin is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

# Mean of the early and late rising arrival at a pin, in ps
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}
