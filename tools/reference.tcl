# Equivalence reference of the RTL, without the scan outputs

# Usage: gatesyn tools/reference.tcl FILE_LIST MACRO_VIEWS OUTPUT_FOLDER [REVISION_DEFINE ...]
set defines [lassign $argv file_list macro_views output]
set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/settings.tcl
set_thread_count $thread_count

# Cells and SRAMs stay boxes of their libraries
read_liberty {*}$slow_libs
read_liberty {*}[lmap name $macro_names { string cat $macro_views / $name .lib }]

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

# The flow drives scan_out from the chains, which the RTL ties low
remove_ports scan_out
write_reference -findings $output/reference_findings.txt $output/reference.v
