# Power estimate of a stage

# Run by make power-estimate, with STAGE_ODB, MACRO_VIEWS, ACTIVITY and REPORT in the environment. The activity file
# is the workload's run on this stage's netlist, as sign-off writes it; the SRAMs count at the specification's
# fixed charge, as in sign-off.
source [file join [file dirname [info script]] backend_common.tcl]
read_corner_views $::env(MACRO_VIEWS) {typical}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Apply the workload's toggle rates (per second in the file) and duties to every pin and port
set_cmd_units -time ns
if {![file exists $::env(ACTIVITY)]} {
  stop_flow "no activity file $::env(ACTIVITY)"
}
namespace eval ::so {}
array set ::so::activity {}
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $handle
set pins 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} continue
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr pins
  } else {
    incr missing
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  }
}
puts "power_estimate: activity on $pins pins, none on $missing"
if {$pins == 0} {
  stop_flow "the activity file names no pin of this netlist"
}

# Groups in mW, with the fixed charge of 3 mW for each SRAM that the specification sets
set sram_power_mw 3.0
report_power -digits 6 > $::env(REPORT).full
set handle [open $::env(REPORT).full]
set table [read $handle]
close $handle
set groups {}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $table -> internal switching leakage total]} {
    stop_flow "no $group row in the power report"
  }
  dict set groups $group [list $internal $switching $leakage $total]
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set handle [open $::env(REPORT) w]
dict for {group values} $groups {
  lassign $values internal switching leakage total
  set line [format "power_estimate: %-13s internal %7.3f switching %7.3f leakage %7.4f total %7.3f mW" [string tolower $group] \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
  puts $line
  puts $handle $line
}
set logic [expr {1e3 * [lindex [dict get $groups Total] 3]}]
set line [format "power_estimate: logic %.3f mW; with %d SRAMs at %.1f mW, %.3f mW" $logic $macro_count $sram_power_mw \
  [expr {$logic + $macro_count * $sram_power_mw}]]
puts $line
puts $handle $line
close $handle
