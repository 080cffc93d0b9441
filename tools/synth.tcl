# Synthesis of Crocodile-DMX

# Usage: gatesyn tools/synth.tcl FILE_LIST MACRO_VIEWS OUTPUT_FOLDER [REVISION_DEFINE ...]
set defines [lassign $argv file_list macro_views output]
set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/settings.tcl
set_thread_count $thread_count

# Libraries: slow corner cells, then the SRAM copies
read_liberty {*}$slow_libs
read_liberty {*}[lmap name $macro_names { string cat $macro_views / $name .lib }]
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use $dont_use_cells

# Keep registers by name and polarity for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL in file-list order
set handle [open $file_list]
set sources {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources [file join $repo $line]
}
close $handle
foreach define $defines {
  read_rtl -define $define=1
}
read_rtl -top $design_top {*}$sources

# Keep every clock gate that the RTL places
read_sdc -read_dir /opt/signoff $repo/constraints/func.sdc
set_dont_touch [get_cells -hierarchical *u_icg]

# Keep both tie cells of each revision bit, so that metal alone can change the value
set_dont_touch [get_cells -hierarchical *u_revision_ties*]

# Clock gates on the enables of the registers that a revision names, with the hints that prove them
if {[info exists clock_gating_registers]} {
  set_clock_gating -cells $clock_gating_cell -max_bits $clock_gating_max_bits {*}$clock_gating_registers
}
synthesize -effort $synth_effort -stages $output/stages
if {[info exists clock_gating_registers]} {
  write_hints $output/stages
}
write_netlist $output/synth.v
report_results > $output/results.txt
report_cell_usage -flat > $output/cell_usage.txt
report_estimate > $output/estimate.txt
write_register_record -flat $output/registers.tsv
report_results

# Count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set handle [open $output/cell_usage.txt]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavor]} {
    dict incr counts $flavor $count
  }
}
close $handle
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set slvt_share [expr {double([dict get $counts SL]) / $total}]
puts [format "threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% of %d cells)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $slvt_share}] $total]
if {$slvt_share > $slvt_share_goal} {
  flow_warning "SLVT share [format %.1f [expr {100 * $slvt_share}]]% is over the aim"
}
if {$slvt_share >= $slvt_share_cap} {
  puts "SLVT share over the cap"
  exit 1
}
