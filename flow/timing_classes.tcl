# Setup endpoints of a stage by class: failing ones, those within 3% of the period, and the worst slack of each
# class among the endpoints within 15% of the period
#
# Run by make timing-classes, with STAGE_ODB, MACRO_VIEWS, REPORT and SPEF (optional) in the environment
# Each endpoint counts once, by its worst path. A path belongs to the first class that it fits:
#   other            reset recovery from the reset pins, and the bounded crossings between the two clocks
#   port budget      starts at an input or ends at an output port
#   clock at macros  starts or ends at an SRAM and loses over 20 ps to the clock skew between its two ends
#   macro outputs    starts at an SRAM's read data
#   macro inputs     ends at an SRAM's address, data or enable
#   inside a unit    starts and ends in one unit (the first level of the hierarchy)
#   across units     runs between two units
source [file join [file dirname [info script]] backend_common.tcl]
read_corner_views $::env(MACRO_VIEWS) {slow}
read_db $::env(STAGE_ODB)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set period [get_property [get_clocks $core_clock] period]
set near [expr {0.03 * $period}]
set reach [expr {0.15 * $period}]
set skew_cost 20.0

proc is_macro_pin {pin} {
  global macro_names
  if {[get_property $pin is_port]} {
    return 0
  }
  expr {[get_property [get_property $pin instance] ref_name] in $macro_names}
}

# Clock arrival at the clock pin of a path's register or macro, in ps, or 0 for a port
proc clock_arrival {pin} {
  if {[get_property $pin is_port]} {
    return 0.0
  }
  set inst [get_property $pin instance]
  foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
    set port [$candidate liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      with_output_to_variable text [list report_arrival -digits 3 $candidate]
      if {[regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} {
        return [expr {($early + $late) / 2.0}]
      }
    }
  }
  return 0.0
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[^./]+)} $name -> unit]} {
    return $unit
  }
  return top
}

set classes {port_budget clock_at_macros macro_outputs macro_inputs inside_a_unit across_units other}
foreach class $classes {
  dict set failing $class 0
  dict set close $class 0
  dict set worst $class ""
  dict set example $class ""
}
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $reach]
foreach end $ends {
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set crossing [expr {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]}]
  if {$crossing || [get_full_name $start] in {core_rst_n apb_presetn}} {
    set class other
  } elseif {[get_property $start is_port] || [get_property $finish is_port]} {
    set class port_budget
  } elseif {[is_macro_pin $start] || [is_macro_pin $finish]} {
    if {$::clock_tree_built && [clock_arrival $start] - [clock_arrival $finish] > $skew_cost} {
      set class clock_at_macros
    } elseif {[is_macro_pin $start]} {
      set class macro_outputs
    } else {
      set class macro_inputs
    }
  } elseif {[unit_of $start] eq [unit_of $finish]} {
    set class inside_a_unit
  } else {
    set class across_units
  }
  if {$slack < 0} {
    dict incr failing $class
  }
  if {$slack < $near} {
    dict incr close $class
  }
  if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
    dict set example $class "[get_full_name $start] -> [get_full_name $finish]"
  }
}

set handle [open $::env(REPORT) w]
set title [format "setup endpoints at %.0f ps by class: failing, within %.1f ps (3%% of the period), worst slack\
 (of those within %.1f ps)" $period $near $reach]
puts $handle $title
puts $title
foreach class $classes {
  set line [format "class %-16s failing %5d  within %5d  worst %s  %s" $class [dict get $failing $class] \
    [dict get $close $class] \
    [expr {[dict get $worst $class] eq "" ? "-" : [format %.1f [dict get $worst $class]]}] [dict get $example $class]]
  puts $handle $line
  puts $line
}
close $handle
