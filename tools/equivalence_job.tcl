# Equivalence job of the placed netlist against the RTL

# Usage: tclsh tools/equivalence_job.tcl MACRO_VIEWS REFERENCE_FINDINGS JOB_FILE [gates_as_enables]
set options [lassign $argv macro_views findings_file job_file]
set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/settings.tcl
set libraries [concat $slow_libs [lmap name $macro_names { file normalize $macro_views/$name.lib }]]
# An x that the RTL leaves open may take any value in the netlist
set handle [open $findings_file]
set golden_x free
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $handle

set handle [open $job_file w]
puts $handle "input_paths:"
puts $handle "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $handle "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $handle "verilog_design1_top: '$design_top'"
puts $handle "verilog_design2_top: '$design_top'"
puts $handle "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $handle "mode: replace"
puts $handle "golden_x: $golden_x"
puts $handle "coarse_cells: true"
puts $handle "clock: \['core_clk', 'apb_pclk'\]"
puts $handle "control_rule: off"
puts $handle "constants: {scan_en: 0}"
# A revision that gates registers which the reference clocks freely proves each library clock gate as an enable
if {"gates_as_enables" in $options} {
  puts $handle "clock_gates: as_enables"
}
puts $handle "hints: \['in/stages'\]"
puts $handle "threads: $thread_count"
puts $handle "budget_wall_s: 3600"
puts $handle "report_json: report.json"
close $handle
