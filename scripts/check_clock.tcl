# Clock insertion and skew check

# Usage: openroad -exit scripts/check_clock.tcl, with LAYOUT_DEF, LAYOUT_SPEF, CORNER (slow, typical or fast),
# MACRO_VIEWS and optionally CLOCK_SDC, MAX_INSERTION_PS, MAX_SKEW_PS and MACRO_PINS (the count expected).
# Every register clock pin and every macro clock pin of core_clk counts; clock gates are no sinks.
proc fail {message} {
  puts "check_clock: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set repo [file dirname [file dirname [file normalize [info script]]]]
if {[catch {
  source $repo/flow/settings.tcl
  source $repo/flow/backend_settings.tcl
} message]} {
  fail "settings: $message"
}
set layout_def [setting LAYOUT_DEF ""]
set layout_spef [setting LAYOUT_SPEF ""]
set corner [setting CORNER ""]
set macro_views [setting MACRO_VIEWS ""]
set clock_sdc [setting CLOCK_SDC $repo/constraints/func.sdc]
set max_insertion [setting MAX_INSERTION_PS 350]
set max_skew [setting MAX_SKEW_PS 80]
set macro_pins_expected [setting MACRO_PINS 42]
if {$corner ni {slow typical fast}} {
  fail "unknown corner $corner"
}
foreach file [list $layout_def $layout_spef $clock_sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Read the layout at one corner with its parasitics
puts "check_clock: reading $layout_def at the $corner corner"
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  foreach name $macro_names {
    read_liberty $macro_views/$name.lib
  }
  read_def $layout_def
  set ::clock_tree_built 1
  read_sdc $clock_sdc
  set_propagated_clock [all_clocks]
  read_spef $layout_spef
} message]} {
  fail "reading the layout: $message"
}

# Register clock pins, without the clock gates, and the macro clock pins
set sinks {}
foreach pin [all_registers -clock $core_clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} {
    lappend sinks $pin
  }
}
set register_count [llength $sinks]
set macro_count 0
foreach name $macro_names {
  foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set library_pin [$pin liberty_port]
      if {$library_pin ne "NULL" && [get_property $library_pin is_clock]} {
        lappend sinks $pin
        incr macro_count
      }
    }
  }
}
puts "check_clock: $register_count register clock pins and $macro_count macro clock pins"
if {$register_count == 0} {
  fail "no register clock pin of $core_clock found"
}
if {$macro_count != $macro_pins_expected} {
  fail "found $macro_count macro clock pins, expected $macro_pins_expected"
}

# Rising arrival at each pin, the mean of early and late
set times {}
set missing 0
foreach pin $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    incr missing
    continue
  }
  lappend times [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
if {$missing} {
  fail "$missing clock pins have no arrival of $core_clock"
}
set times [lsort -real -index 0 $times]
lassign [lindex $times 0] least least_pin
lassign [lindex $times end] most most_pin
set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 0 }]] / [llength $times]}]
set skew [expr {$most - $least}]
puts [format "check_clock: %s insertion least %.1f ps (%s), mean %.1f ps, most %.1f ps (%s)" \
  $corner $least $least_pin $mean $most $most_pin]
puts [format "check_clock: %s skew %.1f ps over %d pins" $corner $skew [llength $times]]

# Judge against the limits
set failed 0
if {$most > $max_insertion} {
  puts [format "check_clock: FAIL insertion %.1f ps is over %s ps" $most $max_insertion]
  set failed 1
}
if {$skew > $max_skew} {
  puts [format "check_clock: FAIL skew %.1f ps is over %s ps" $skew $max_skew]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "check_clock: PASS at the $corner corner"
