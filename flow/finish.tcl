# Hand-off views of Crocodile-DMX

source [file join [file dirname [info script]] backend_common.tcl]
set stage_dir $::env(STAGE_DIR)
read_corner_views $::env(MACRO_VIEWS)
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# Rename cells and nets with an unescaped bus index inside the name, such as scan_in[0]_buffer. The SPEF escapes those
# brackets, and a timer that reads the layout from the DEF then finds neither the cell nor the net.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {(^|[^\\])\[[0-9]+\].} $name] && [$block findBTerm $name] eq "NULL"} {
    $object rename [string map {[ _ ] _} $name]
    incr renamed
  }
}
puts "finish: $renamed cells and nets renamed"

# Check that every spare and revision tie stands as the placement stage left it
if {![info exists ::env(SPARE_LIST)] || ![file exists $::env(SPARE_LIST)]} {
  stop_flow "no list of the placed spare cells"
}
set handle [open $::env(SPARE_LIST)]
set spare_list [split [string trim [read $handle]] \n]
close $handle
set problems {}
set map {}
foreach line $spare_list {
  lassign $line name master x y cluster
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is gone"
    continue
  }
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
    lappend problems "$name is [[$inst getMaster] getName] at [$inst getLocation], placed as $master at $x $y"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
    lappend problems "$name is [$inst getPlacementStatus] and [expr {[$inst isDoNotTouch] ? {} : {not }}]dont-touch"
  }
  if {[regexp {^revision_(used|open)$} $cluster -> use]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
    if {($use eq "used") != ($loads > 0)} {
      lappend problems "revision tie $name was $use and drives $loads pins"
    }
    set cluster revision
  }
  lappend map [list $name $master $x $y $cluster]
}
if {[llength $problems]} {
  stop_flow "spare cells changed after placement:\n[join [lrange $problems 0 19] \n]"
}
puts "finish: [llength $map] spare cells and revision ties as placed"

# Database, DEF and netlist; the netlist leaves out taps and fillers
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $stage_dir/final.v

# Spare map for metal-only changes, in microns at each cell's origin
set handle [open $stage_dir/spare_map.csv w]
puts $handle "instance,cell,x_um,y_um,cluster"
set dbu [$block getDefUnits]
foreach item $map {
  lassign $item name master x y cluster
  puts $handle [format "%s,%s,%.3f,%.3f,%s" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $cluster]
}
close $handle

# Parasitics; the kit has one set of extraction rules, so every corner gets the same file
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
foreach corner {slow typical fast} {
  write_spef $stage_dir/$design_top.$corner.spef
}

# Abstract with every used layer blocked and the pins and supply straps kept
write_abstract_lef -bloat_occupied_layers $stage_dir/$design_top.lef

# GDS: the DEF merged with the kit's cell layouts; the SRAM macros have none and stay black boxes
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set status [catch {exec klayout -zz -r $repo/flow/stream_gds.py -rd design_def=$stage_dir/final.def \
  -rd out=$stage_dir/final.gds -rd lyt=$platform_dir/KLayout/asap7.lyt -rd lefs=$lefs -rd cells=$cell_gds \
  -rd top=$design_top -rd allow_empty=fake.* >@ stdout 2>@ stderr} message]
if {$status} {
  stop_flow "GDS merge failed: $message"
}
