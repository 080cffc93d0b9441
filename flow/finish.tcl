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

# Database, DEF and netlist; the netlist leaves out taps and fillers
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $stage_dir/final.v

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
