# SRAM Liberty copies without internal power or leakage

# Usage: tclsh flow/macro_views.tcl OUTPUT_FOLDER
set repo [file dirname [file dirname [file normalize [info script]]]]
source $repo/flow/settings.tcl
set output [lindex $argv 0]
file mkdir $output

# Drop every internal_power group, braces matched, so that each SRAM counts only its fixed power
proc strip_groups {text group} {
  set open_brace [format %c 123]
  set close_brace [format %c 125]
  set kept ""
  set start 0
  while {[regexp -start $start -indices "\\m${group}\\s*\\(\[^)\]*\\)\\s*\\$open_brace" $text match]} {
    lassign $match open_at brace_at
    append kept [string range $text $start [expr {$open_at - 1}]]
    set depth 0
    for {set i $brace_at} {$i < [string length $text]} {incr i} {
      set character [string index $text $i]
      if {$character eq $open_brace} {
        incr depth
      } elseif {$character eq $close_brace} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    set start [expr {$i + 1}]
  }
  append kept [string range $text $start end]
  return $kept
}

foreach name $macro_names {
  set source_file $platform_dir/lib/NLDM/$name.lib
  set handle [open $source_file]
  set text [read $handle]
  close $handle
  set stripped [strip_groups $text internal_power]
  # Zero the leakage too, so that each SRAM counts exactly the 3 mW that the limits configure
  set leakage_lines [regsub -all {(\mcell_leakage_power\s*:\s*)[0-9.eE+-]+} $stripped {\10.0} stripped]
  set handle [open $output/$name.lib w]
  puts -nonewline $handle $stripped
  close $handle
  set removed [expr {[regexp -all {\minternal_power\s*\(} $text] - [regexp -all {\minternal_power\s*\(} $stripped]}]
  puts "macro view $name: $removed internal power groups removed, $leakage_lines leakage value zeroed"
  if {$leakage_lines != 1} {
    error "macro view $name: expected one cell leakage value, found $leakage_lines"
  }
}
