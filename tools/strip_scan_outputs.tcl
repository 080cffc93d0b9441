# Netlist copy without the scan outputs, for the equivalence check

# Usage: tclsh tools/strip_scan_outputs.tcl PLACED.v OUTPUT.v
lassign $argv source_file output_file
set handle [open $source_file]
set text [read $handle]
close $handle

# Drop the port, its declaration and its assigns; the chains' last buffers stay unread
set before [string length $text]
regsub {,\s*scan_out\)} $text ")" text
regsub -all {,\s*scan_out,} $text "," text
regsub -line {^\s*output \[31:0\] scan_out;\n} $text "" text
set assigns [regsub -all -line {^\s*assign scan_out\[\d+\] = .*;\n} $text "" text]
if {[string length $text] == $before || [regexp {\mscan_out\M[^\[]} $text]} {
  puts "strip_scan_outputs: scan_out not found or not removed in $source_file"
  exit 1
}
set handle [open $output_file w]
puts -nonewline $handle $text
close $handle
puts "strip_scan_outputs: port scan_out and $assigns assigns removed"
