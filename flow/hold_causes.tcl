# Hold cells of a stage by cause

source [file join [file dirname [info script]] backend_common.tcl]
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set_thread_count $::env(THREADS)
}
set started [clock seconds]

# Check the inputs before reading anything
foreach name {STAGE_ODB MACRO_VIEWS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop_flow "hold_causes: $name is not set"
  }
}
if {![file readable $::env(STAGE_ODB)]} {
  stop_flow "hold_causes: no database $::env(STAGE_ODB)"
}
set spefs {}
foreach corner {slow fast} {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![file readable $::env($name)]} {
      stop_flow "hold_causes: no parasitics $::env($name) for the $corner corner"
    }
    dict set spefs $corner $::env($name)
  }
}
if {[dict size $spefs] == 1} {
  stop_flow "hold_causes: SPEF_SLOW and SPEF_FAST go together, but only [dict keys $spefs] is given"
}

# Read the stage at both corners with the constraints of hold repair. The flow repairs hold in one functional
# session with scan_en and test_mode left free, so the shift links are timed there beside the functional paths.
read_corner_views $::env(MACRO_VIEWS)
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_flow_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scenes {slow fast}

# Read the parasitics: the given SPEFs, or the routes, or the placement
proc has_routes {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
if {[dict size $spefs]} {
  dict for {corner file} $spefs {
    read_spef -corner $corner $file
  }
  set parasitics "SPEF [join [dict values $spefs] {, }]"
} elseif {[has_routes]} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  set parasitics "extracted from the routes with the kit's rules"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# The flow's stages read the constraints before any parasitics, so the port budgets count from a register chosen
# on the bare tree. The hand-off views choose it with the parasitics read; PORT_REFERENCE=parasitics reads the
# constraints again to time the ports that way.
set port_reference "chosen before the parasitics are read, as in the flow"
set reference_choice [expr {[info exists ::env(PORT_REFERENCE)] ? $::env(PORT_REFERENCE) : ""}]
if {$reference_choice eq "parasitics"} {
  read_flow_constraints
  set port_reference "chosen with the parasitics read"
} elseif {$reference_choice ne ""} {
  stop_flow "hold_causes: PORT_REFERENCE is '$reference_choice', not parasitics or empty"
}
puts "hold_causes: read [file tail $::env(STAGE_ODB)], parasitics $parasitics"

# A SPEF of another layout leaves nets without parasitics, and their wires would count as zero. Only drivers
# without a load (spare outputs, tie cells, unused adder outputs) may lack them.
if {[dict size $spefs]} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text]} {
    stop_flow "hold_causes: no annotation count in:\n$text"
  }
  set bare 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin] && [set inst [$block findInst $inst_name]] ne "NULL"} {
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
      set net [$port getNet]
    } else {
      stop_flow "hold_causes: the driver $name without parasitics is not in the database"
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr bare
    }
  }
  if {$bare > 0} {
    stop_flow "hold_causes: $bare drivers with loads have no parasitics"
  }
}

# Find the hold cells: every hold-delay master, and the buffers that hold repair names hold<N>
set delay_master_pattern {^HB[1-4]xp67_ASAP7_75t_(L|R|SL)$}
set repair_name_pattern {^hold[0-9]+$}
set hold_cells {}
set master_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set delay_master [regexp $delay_master_pattern $master]
  if {!$delay_master && ![regexp $repair_name_pattern $name]} continue
  if {!$delay_master && ![string match BUFx* $master]} {
    stop_flow "hold_causes: $name, named as a hold repair cell, is a $master and not a buffer"
  }
  dict set hold_cells $name $inst
  dict incr master_count [regsub {_ASAP7_75t_.*} $master {}]
}
if {![dict size $hold_cells]} {
  stop_flow "hold_causes: no hold cell in [file tail $::env(STAGE_ODB)]"
}
set master_text [join [lmap master [lsort [dict keys $master_count]] { string cat "[dict get $master_count $master] $master" }] {, }]
puts "hold_causes: [dict size $hold_cells] hold cells ($master_text)"

# Connections: the single driver and the loads of a net
proc is_bterm {object} {
  string match *dbBTerm* $object
}

proc pin_name {object} {
  if {[is_bterm $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  if {[llength $drivers] != 1} {
    stop_flow "hold_causes: net [$net getName] has [llength $drivers] drivers"
  }
  lindex $drivers 0
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

proc signal_iterm {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    stop_flow "hold_causes: [$inst getName] has [llength $found] connected [string tolower $direction] pins"
  }
  lindex $found 0
}

proc hold_cell_of {object} {
  global hold_cells
  if {[is_bterm $object]} {
    return ""
  }
  set name [[$object getInst] getName]
  expr {[dict exists $hold_cells $name] ? $name : ""}
}

# Link every hold cell to its driver and loads
set upstream {}
set downstream {}
set real_loads {}
dict for {name inst} $hold_cells {
  dict set upstream $name [net_driver [[signal_iterm $inst Input] getNet]]
  set next {}
  set loads {}
  foreach load [net_loads [[signal_iterm $inst Output] getNet]] {
    set cell [hold_cell_of $load]
    if {$cell ne ""} {
      lappend next $cell
    } else {
      lappend loads $load
    }
  }
  dict set downstream $name $next
  dict set real_loads $name $loads
}

# Group the cells into chains, each the tree of hold cells below one cell fed by a real driver
set chains {}
set placed {}
dict for {name driver} $upstream {
  if {[hold_cell_of $driver] ne ""} continue
  set cells {}
  set queue [list $name]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    lappend cells $cell
    dict set placed $cell 1
    lappend queue {*}[dict get $downstream $cell]
  }
  set exits {}
  set sinks {}
  foreach cell $cells {
    if {[llength [dict get $real_loads $cell]]} {
      lappend exits $cell
      lappend sinks {*}[dict get $real_loads $cell]
    }
  }
  if {![llength $sinks]} {
    stop_flow "hold_causes: the hold cells from $name drive no pin but their own"
  }
  lappend chains [dict create root $name cells $cells exits $exits driver $driver sinks $sinks]
}
if {[dict size $placed] != [dict size $hold_cells]} {
  stop_flow "hold_causes: [expr {[dict size $hold_cells] - [dict size $placed]}] hold cells are on no chain from a real driver"
}
puts "hold_causes: [llength $chains] chains"

# Kinds of pin: registers, SRAMs and the ports' own buffers
proc clock_pin {inst} {
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock] && [get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  return ""
}

proc is_register {inst} {
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  expr {[clock_pin $inst] ne ""}
}

proc is_port_buffer {object} {
  if {[is_bterm $object]} {
    return 0
  }
  set inst [$object getInst]
  set cell [[sta::db_inst_to_sta $inst] liberty_cell]
  if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
    return 0
  }
  is_bterm [net_driver [[signal_iterm $inst Input] getNet]]
}

proc is_sram_pin {object} {
  expr {![is_bterm $object] && [[[$object getInst] getMaster] isBlock]}
}

proc is_scan_input {object} {
  expr {![is_bterm $object] && [[$object getMTerm] getName] eq "SI" && [is_register [$object getInst]]}
}

proc db_instance {pin} {
  global block
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    stop_flow "hold_causes: no instance for [get_full_name $pin]"
  }
  return $inst
}

# Kind of the start or end of a timed path
proc path_pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [db_instance $pin]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  set name [lindex [split [get_full_name $pin] /] end]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return gate
  }
  if {$name eq "SI"} {
    return scan
  }
  if {[is_register $inst]} {
    return [expr {$name eq "D" ? "data" : "register"}]
  }
  return other
}

# Rising arrival of a clock at a register or SRAM clock pin, early as a hold check takes the launch
set launch_cache {}
proc launch_arrival {pin clock scene} {
  global launch_cache
  set key "[get_full_name $pin] $clock $scene"
  if {![dict exists $launch_cache $key]} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
      stop_flow "hold_causes: no rising $clock arrival at [get_full_name $pin] at the $scene corner:\n$text"
    }
    dict set launch_cache $key $early
  }
  dict get $launch_cache $key
}

# Clock branch of a register or SRAM clock pin: the clock gate it hangs behind, or else the tap of its leaf
set branch_cache {}
proc clock_branch {pin} {
  global branch_cache apb_clock
  set key [get_full_name $pin]
  if {[dict exists $branch_cache $key]} {
    return [dict get $branch_cache $key]
  }
  set iterm [[db_instance $pin] findITerm [lindex [split $key /] end]]
  if {$iterm eq "NULL"} {
    stop_flow "hold_causes: no clock pin $key in the database"
  }
  set gate ""
  set kind "register leaf"
  while 1 {
    set driver [net_driver [$iterm getNet]]
    if {[is_bterm $driver]} {
      set tap [$driver getName]
      set kind [expr {$tap eq $apb_clock ? "APB clock" : "clock port"}]
      break
    }
    set cell [$driver getInst]
    set tap [$cell getName]
    if {[string match clock_tap_* $tap]} {
      break
    }
    if {[string match ICG* [[$cell getMaster] getName]]} {
      if {$gate eq ""} {
        set gate $tap
        set kind "register clock gate"
        foreach load [net_loads [$driver getNet]] {
          if {[is_sram_pin $load]} {
            set kind "SRAM clock gate"
          }
        }
      }
      set iterm [$cell findITerm CLK]
    } else {
      set iterm [signal_iterm $cell Input]
    }
  }
  set branch [list $kind $gate $tap]
  dict set branch_cache $key $branch
  return $branch
}

# Reference register of an input port's budget: the clock pin that its input delay counts from, read from the
# expanded clock path of the report, since a timed path starts at the port
set reference_cache {}
set references {}
proc reference_pin {start through scene clock} {
  global reference_cache
  set key "[get_full_name $start] $scene"
  if {![dict exists $reference_cache $key]} {
    with_output_to_variable text [list report_checks -path_delay min -from $start -through $through -scene $scene \
      -format full_clock_expanded -digits 3]
    set pin ""
    foreach line [split $text \n] {
      if {[string match "*input external delay*" $line]} break
      if {[regexp {^\s+\S+\s+\S+ [\^v] (\S+) \(} $line -> name]} {
        set pin $name
      }
    }
    set found [expr {$pin eq "" ? "" : [get_pins -quiet $pin]}]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $pin} {
      stop_flow "hold_causes: no reference register for the input delay of [get_full_name $start] at the $scene corner"
    }
    dict set reference_cache $key [lindex $found 0]
    dict set ::references $scene $pin [list [lindex $found 0] $clock]
  }
  dict get $reference_cache $key
}

# Clock pin of the start register or SRAM on the launch clock path
proc launch_clock_pin {end start} {
  set owner [get_full_name [$start instance]]
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_port] || [get_full_name [$pin instance]] ne $owner} continue
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock] && [get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  return ""
}

# Hold paths through one exit of a chain at one corner: slack, the chain's delay on the path, the clock arrivals
set path_cap 100000
proc exit_paths {chain_cells exit scene} {
  global path_cap block
  set pin [sta::db_to_sta_pin [signal_iterm [$block findInst $exit] Output]]
  set ends [find_timing_paths -path_delay min -through $pin -scene $scene -group_path_count $path_cap \
    -endpoint_path_count 1]
  if {[llength $ends] >= $path_cap} {
    stop_flow "hold_causes: over $path_cap hold paths through $exit"
  }
  set records {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      stop_flow "hold_causes: hold slack '$slack' through $exit at the $scene corner"
    }
    set endpoint [get_property $end endpoint]

    # Delay of each cell of the chain on the path, from its input to its output
    set delays {}
    set previous_cell ""
    set previous_arrival 0.0
    foreach point [get_property $end points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [expr {[get_property $point_pin is_port] ? "" : [get_full_name [$point_pin instance]]}]
      if {$cell ne "" && $cell eq $previous_cell && [dict exists $chain_cells $cell] && [$point_pin is_driver]} {
        dict set delays $cell [expr {$arrival - $previous_arrival}]
      }
      set previous_cell $cell
      set previous_arrival $arrival
    }
    if {![dict exists $delays $exit]} {
      stop_flow "hold_causes: a hold path through $exit at the $scene corner does not show its delay"
    }

    # Launch clock at the start register, or at the reference register of an input port
    set start [get_property $end startpoint]
    set clock [get_property $end startpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      stop_flow "hold_causes: the hold path through $exit to [get_full_name $endpoint] has no launch clock"
    }
    set clock [get_name $clock]
    if {[get_property $start is_port]} {
      set launch_pin [reference_pin $start $pin $scene $clock]
      set launch_branch [list "port reference register" "" ""]
    } else {
      set launch_pin [launch_clock_pin $end $start]
      set launch_branch ""
    }
    if {$launch_pin eq ""} {
      stop_flow "hold_causes: no launch clock pin for the hold path from [get_full_name $start] through $exit"
    }
    if {$launch_branch eq ""} {
      set launch_branch [clock_branch $launch_pin]
    } else {
      lset launch_branch 2 [get_full_name $launch_pin]
    }

    # Capture clock at the end register, or at the reference register of an output port
    set capture_path [$end target_clk_path]
    if {[get_property $endpoint is_port]} {
      set capture_branch [list "port reference register" "" \
        [expr {$capture_path eq "NULL" ? "" : [get_full_name [$capture_path pin]]}]]
    } elseif {$capture_path eq "NULL"} {
      stop_flow "hold_causes: the hold check at [get_full_name $endpoint] through $exit has no capture clock path"
    } else {
      set capture_branch [clock_branch [$capture_path pin]]
    }

    lappend records [dict create endpoint [get_full_name $endpoint] scene $scene slack $slack \
      chain_delay [tcl::mathop::+ {*}[dict values $delays]] delays $delays \
      launch [launch_arrival $launch_pin $clock $scene] capture [sta::time_sta_ui [$end target_clk_arrival]] \
      crpr [sta::time_sta_ui [$end crpr]] \
      start [get_full_name $start] start_kind [path_pin_kind $start] end_kind [path_pin_kind $endpoint] \
      launch_branch $launch_branch capture_branch $capture_branch]
  }
  return $records
}

# Time every chain at both corners through each of its exits, and setup at the slow corner
set index 0
set timed {}
foreach chain $chains {
  set chain_cells {}
  foreach cell [dict get $chain cells] {
    dict set chain_cells $cell 1
  }
  set records {}
  foreach exit [dict get $chain exits] {
    foreach scene $scenes {
      set found [exit_paths $chain_cells $exit $scene]
      if {![llength $found]} {
        stop_flow "hold_causes: no hold path through $exit (chain from [dict get $chain root]) at the $scene corner"
      }
      lappend records {*}$found
    }
  }
  set exit_pins [lmap exit [dict get $chain exits] { sta::db_to_sta_pin [signal_iterm [$block findInst $exit] Output] }]
  set setup_ends [find_timing_paths -path_delay max -through $exit_pins -scene slow -group_path_count 1 \
    -endpoint_path_count 1]
  dict set chain setup [expr {[llength $setup_ends] ? [get_property [lindex $setup_ends 0] slack] : ""}]
  dict set chain records $records
  lappend timed $chain
  incr index
  if {$index % 500 == 0} {
    puts "hold_causes: timed $index of [llength $chains] chains"
  }
}
set chains $timed
puts "hold_causes: timed [llength $chains] chains in [expr {[clock seconds] - $started}] s"

# Deciding path of a chain: each endpoint at the corner where its hold is worst, and of those the path that needs
# the chain most, with the least slack once the chain's delay is taken off
proc deciding_record {records} {
  set worst {}
  set worst_scene {}
  foreach record $records {
    set endpoint [dict get $record endpoint]
    if {![dict exists $worst $endpoint] || [dict get $record slack] < [dict get $worst $endpoint]} {
      dict set worst $endpoint [dict get $record slack]
      dict set worst_scene $endpoint [dict get $record scene]
    }
  }
  set best ""
  foreach record $records {
    if {[dict get $record scene] ne [dict get $worst_scene [dict get $record endpoint]]} continue
    set without [expr {[dict get $record slack] - [dict get $record chain_delay]}]
    if {$best eq "" || $without < [dict get $best without]} {
      set best [dict merge $record [dict create without $without]]
    }
  }
  dict set best skew [expr {[dict get $best capture] - [dict get $best launch] + [dict get $best crpr]}]
  return $best
}

proc skew_explains {decide} {
  expr {[dict get $decide without] < 0 && [dict get $decide without] + [dict get $decide skew] >= 0}
}

# Sort a chain by the first cause that its driver, loads and deciding path fit
proc chain_cause {chain decide} {
  set driver [dict get $chain driver]
  set sinks [dict get $chain sinks]
  set start [dict get $decide start_kind]
  set end [dict get $decide end_kind]
  if {[is_bterm $driver] || [is_port_buffer $driver] || $start eq "port"} {
    return port_inputs
  }
  if {[is_sram_pin $driver] || $start eq "sram" || $end eq "sram"
      || [llength [lmap sink $sinks { expr {[is_sram_pin $sink] ? 1 : [continue]} }]]} {
    return sram_pins
  }
  set scan_loads [lmap sink $sinks { expr {[is_scan_input $sink] ? 1 : [continue]} }]
  if {($end eq "scan" && $start eq "register") || ([is_register [$driver getInst]] && [llength $scan_loads])} {
    return scan_shift
  }
  if {[skew_explains $decide]} {
    return clock_skew
  }
  return other
}

proc other_reason {decide} {
  if {[dict get $decide without] >= 0} {
    return "meets hold without its cells"
  }
  if {[dict get $decide skew] <= 0} {
    return "fails without its cells and capture is not late"
  }
  return "fails without its cells by more than the skew"
}

set area_cache {}
proc area_of {cell} {
  global block dbu area_cache
  if {![dict exists $area_cache $cell]} {
    set master [[$block findInst $cell] getMaster]
    dict set area_cache $cell [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict get $area_cache $cell
}

proc area_sum {cells} {
  tcl::mathop::+ 0 {*}[lmap cell $cells { area_of $cell }]
}

# Surplus cells: those whose removal leaves every hold path through them above a margin at both corners, each
# alone, and together when taken largest first within a chain
proc surplus {chain keep} {
  set records [dict get $chain records]
  set alone {}
  foreach cell [dict get $chain cells] {
    set fits 1
    set seen 0
    foreach record $records {
      if {![dict exists $record delays $cell]} continue
      set seen 1
      if {[dict get $record slack] - [dict get $record delays $cell] <= $keep} {
        set fits 0
      }
    }
    if {!$seen} {
      stop_flow "hold_causes: hold cell $cell is on no timed hold path"
    }
    if {$fits} {
      lappend alone $cell
    }
  }
  set left [lmap record $records { dict get $record slack }]
  set together {}
  set largest [lmap item [lsort -real -decreasing -index 1 [lmap cell $alone { list $cell [area_of $cell] }]] { lindex $item 0 }]
  foreach cell $largest {
    set fits 1
    foreach record $records slack $left {
      if {[dict exists $record delays $cell] && $slack - [dict get $record delays $cell] <= $keep} {
        set fits 0
      }
    }
    if {!$fits} continue
    lappend together $cell
    set left [lmap record $records slack $left {
      expr {[dict exists $record delays $cell] ? $slack - [dict get $record delays $cell] : $slack}
    }]
  }
  list $alone $together
}

# Sort every chain and add up the classes
set causes {port_inputs sram_pins scan_shift clock_skew other}
set fields {chains cells area alone together together_area kept kept_area skew_fits skew_cells setup_fail setup_near}
set totals {}
foreach cause [concat $causes total] {
  foreach field $fields {
    dict set totals $cause $field 0
  }
}
proc add_to {cause field amount} {
  global totals
  foreach key [list $cause total] {
    dict set totals $key $field [expr {[dict get $totals $key $field] + $amount}]
  }
}
set period [get_property [get_clocks $core_clock] period]
set setup_near [expr {0.03 * $period}]
set sorted {}
foreach chain $chains {
  set decide [deciding_record [dict get $chain records]]
  set cause [chain_cause $chain $decide]
  dict set chain decide $decide
  dict set chain cause $cause
  dict set chain reason [expr {$cause eq "other" ? [other_reason $decide] : ""}]
  lassign [surplus $chain 0.0] alone together
  lassign [surplus $chain $routed_hold_margin] - kept
  dict set chain alone $alone
  dict set chain together $together
  dict set chain kept $kept
  set cells [dict get $chain cells]
  add_to $cause chains 1
  add_to $cause cells [llength $cells]
  add_to $cause area [area_sum $cells]
  add_to $cause alone [llength $alone]
  add_to $cause together [llength $together]
  add_to $cause together_area [area_sum $together]
  add_to $cause kept [llength $kept]
  add_to $cause kept_area [area_sum $kept]
  if {[skew_explains $decide]} {
    add_to $cause skew_fits 1
    add_to $cause skew_cells [llength $cells]
  }
  set setup [dict get $chain setup]
  if {$setup ne "" && $setup < 0} {
    add_to $cause setup_fail 1
  }
  if {$setup ne "" && $setup < $setup_near} {
    add_to $cause setup_near 1
  }
  lappend sorted $chain
}
set chains $sorted

# Every hold cell in exactly one class
set counted [tcl::mathop::+ {*}[lmap cause $causes { dict get $totals $cause cells }]]
if {$counted != [dict size $hold_cells] || [dict get $totals total cells] != [dict size $hold_cells]} {
  stop_flow "hold_causes: the classes hold $counted cells of [dict size $hold_cells]"
}

# Report
set lines {}
proc say {text} {
  global lines
  lappend lines $text
}

proc chain_text {chain} {
  set decide [dict get $chain decide]
  format "%s -> %s, %d cells %.2f um2; %s at %s: slack %.1f - chain %.1f = %.1f ps; launch %.1f capture %.1f skew %.1f\
 ps, CRPR %.1f ps" [pin_name [dict get $chain driver]] [pin_name [lindex [dict get $chain sinks] 0]] \
    [llength [dict get $chain cells]] [area_sum [dict get $chain cells]] [dict get $decide endpoint] \
    [dict get $decide scene] [dict get $decide slack] [dict get $decide chain_delay] [dict get $decide without] \
    [dict get $decide launch] [dict get $decide capture] [dict get $decide skew] [dict get $decide crpr]
}

proc chains_of {cause} {
  global chains
  lmap chain $chains { expr {[dict get $chain cause] eq $cause ? $chain : [continue]} }
}

proc cell_count {group} {
  tcl::mathop::+ 0 {*}[lmap chain $group { llength [dict get $chain cells] }]
}

set repair_buffers [llength [lsearch -all -regexp [dict keys $hold_cells] $repair_name_pattern]]
say "hold cells of [file normalize $::env(STAGE_ODB)], core_clk at [format %.0f $period] ps, corners $scenes"
say "parasitics: $parasitics"
say "constraints: func.sdc with scan_en and test_mode free, as hold repair reads them; port reference $port_reference"
say "cells: [dict size $hold_cells] ($master_text), of which $repair_buffers are named hold<N>"
say "hold WNS: [join [lmap scene $scenes { format "%s %.1f ps" $scene [worst_slack -min -scene $scene] }] {, }]"
say ""
say [format "%-12s %6s %6s %9s | %6s %9s %9s | %9s %9s | %6s %6s" "" "" "" "" surplus surplus together keeping keeping \
  "skew" "skew"]
say [format "%-12s %6s %6s %9s | %6s %9s %9s | %9s %9s | %6s %6s" cause chains cells "area um2" alone together "area um2" \
  "[format %.0f $routed_hold_margin] ps" "area um2" chains cells]
foreach cause [concat $causes total] {
  set row [dict get $totals $cause]
  say [format "%-12s %6d %6d %9.2f | %6d %9d %9.2f | %9d %9.2f | %6d %6d" $cause [dict get $row chains] \
    [dict get $row cells] [dict get $row area] [dict get $row alone] [dict get $row together] \
    [dict get $row together_area] [dict get $row kept] [dict get $row kept_area] [dict get $row skew_fits] \
    [dict get $row skew_cells]]
}
say ""
say "A chain is the tree of hold cells below one real driver pin. Its deciding path is, of the hold paths through it,"
say "each endpoint at its worse corner, the one with the least slack once the chain's delay is taken off. It takes the"
say "first cause that fits: port_inputs, the driver is an input port or its buffer or the path starts at one;"
say "sram_pins, the driver or a load is an SRAM pin or the path starts or ends at one; scan_shift, a register drives"
say "a scan input through it; clock_skew, without its cells the path fails hold but meets it with capture = launch;"
say "else other. Arithmetic: without = slack - chain delay (its cells' own input to output delays on the path);"
say "skew = capture - launch + CRPR, from the late capture and early launch clock arrivals and the reconvergence"
say "term (0 or less) that the hold check takes, so that slack = data term - skew; skew explains the chain when"
say "without < 0 <= without + skew (the skew columns count such chains in every class)."
say "Surplus: the removal leaves every hold path through the cell above 0 ps at both corners. Together counts the"
say "cells taken largest first within a chain while that holds for all of them; keeping counts the same with the"
say "routed hold margin in hand. The wire and load changes of a removal are not timed."

# Skew distribution and clock branches of each class
foreach cause $causes {
  set group [chains_of $cause]
  say ""
  say "$cause: skew (capture - launch + CRPR) of the deciding path, [llength $group] chains"
  if {![llength $group]} continue
  set skews [lsort -real [lmap chain $group { dict get $chain decide skew }]]
  say [format "  least %.1f, median %.1f, most %.1f ps" [lindex $skews 0] [lindex $skews [expr {[llength $skews] / 2}]] \
    [lindex $skews end]]
  set bins {}
  foreach chain $group {
    set bin [expr {max(-20, min(60, 10 * int(floor([dict get $chain decide skew] / 10.0))))}]
    dict lappend bins $bin $chain
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    set label [expr {$bin >= 60 ? "60 and over" : ($bin <= -20 ? "below -10" : "$bin to [expr {$bin + 10}]")}]
    say [format "  %-12s ps: %5d chains, %5d cells" $label [llength [dict get $bins $bin]] [cell_count [dict get $bins $bin]]]
  }
  say "$cause: clock branches, launch -> capture"
  set pairs {}
  foreach chain $group {
    dict lappend pairs "[lindex [dict get $chain decide launch_branch] 0] -> [lindex [dict get $chain decide capture_branch] 0]" $chain
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {key members} $pairs { list $key [cell_count $members] $members }]]
  foreach item $ranked {
    lassign $item key cells members
    set mean [expr {[tcl::mathop::+ {*}[lmap chain $members { dict get $chain decide skew }]] / [llength $members]}]
    say [format "  %-50s %5d chains, %5d cells, mean skew %5.1f ps" $key [llength $members] $cells $mean]
  }
  say "$cause: busiest branch pairs, gate (tap) or tap, launch -> capture"
  set places {}
  foreach chain $group {
    set ends {}
    foreach side {launch_branch capture_branch} {
      lassign [dict get $chain decide $side] kind gate tap
      lappend ends [expr {$gate ne "" ? "$gate ($tap)" : $tap}]
    }
    dict lappend places [join $ends " -> "] $chain
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {key members} $places { list $key [cell_count $members] $members }]]
  foreach item [lrange $ranked 0 5] {
    lassign $item key cells members
    say [format "  %4d chains, %4d cells: %s" [llength $members] $cells $key]
  }
}

# Other: what is in it
say ""
say "other: slack of the deciding path without its cells"
set bins {}
foreach chain [chains_of other] {
  set without [dict get $chain decide without]
  dict lappend bins [expr {$without < 0 ? "below 0" : ($without < 5 ? "0 to 5" : ($without < $routed_hold_margin ?
    "5 to [format %.0f $routed_hold_margin]" : "[format %.0f $routed_hold_margin] and over"))}] $chain
}
dict for {label group} $bins {
  say [format "  %-12s ps: %5d chains, %5d cells" $label [llength $group] [cell_count $group]]
}
say "other: by reason and deciding endpoint"
set reasons {}
foreach chain [chains_of other] {
  dict lappend reasons "[dict get $chain reason], ends at [dict get $chain decide end_kind]" $chain
}
foreach key [lsort [dict keys $reasons]] {
  set group [dict get $reasons $key]
  say [format "  %-60s %5d chains, %5d cells" $key [llength $group] [cell_count $group]]
  foreach chain [lrange $group 0 1] {
    say "    [chain_text $chain]"
  }
}

# Port reference registers against the mean clock arrival
say ""
say "port reference registers of the input ports, mean of early and late arrival, against the mean of all clock pins"
dict for {scene pins} $references {
  dict for {name item} $pins {
    lassign $item pin clock
    if {![regexp {mean (\S+)} [clock_spread $clock $scene] -> mean]} {
      stop_flow "hold_causes: no mean arrival of $clock at the $scene corner"
    }
    set arrival [pin_arrival $pin $clock $scene]
    say [format "  %-5s %-9s %-50s %6.1f ps, mean %6.1f ps, offset %+5.1f ps" $scene $clock $name $arrival $mean \
      [expr {$arrival - $mean}]]
  }
}

# Setup through the hold cells
say ""
say [format "setup at the slow corner through the chains: failing, and within %.1f ps (3%% of the period)" $setup_near]
foreach cause [concat $causes total] {
  say [format "  %-12s failing %5d  within %5d" $cause [dict get $totals $cause setup_fail] [dict get $totals $cause setup_near]]
}

# Examples of each cause, the largest chains first
say ""
say "examples, largest chains first"
foreach cause $causes {
  set group [lsort -integer -decreasing -index 0 [lmap chain [chains_of $cause] { list [llength [dict get $chain cells]] $chain }]]
  foreach chain [lmap item [lrange $group 0 2] { lindex $item 1 }] {
    say "  $cause: [chain_text $chain]"
  }
}

set handle [open $::env(REPORT) w]
foreach line $lines {
  puts $handle $line
  puts $line
}
close $handle

# One row per chain beside the report
set table [file rootname $::env(REPORT)].csv
set handle [open $table w]
puts $handle [join {cause reason root cell_count area_um2 driver sinks endpoint start_kind end_kind corner slack_ps \
  chain_delay_ps without_ps launch_ps capture_ps skew_ps crpr_ps launch_branch capture_branch setup_slack_ps surplus_alone \
  surplus_together surplus_keeping cells} ,]
foreach chain $chains {
  set decide [dict get $chain decide]
  set row [list [dict get $chain cause] [dict get $chain reason] [dict get $chain root] [llength [dict get $chain cells]] \
    [format %.4f [area_sum [dict get $chain cells]]] [pin_name [dict get $chain driver]] \
    [join [lmap sink [dict get $chain sinks] { pin_name $sink }] " "] [dict get $decide endpoint] \
    [dict get $decide start_kind] [dict get $decide end_kind] [dict get $decide scene]]
  foreach field {slack chain_delay without launch capture skew crpr} {
    lappend row [format %.2f [dict get $decide $field]]
  }
  lappend row [join [dict get $decide launch_branch] " "] [join [dict get $decide capture_branch] " "] \
    [expr {[dict get $chain setup] eq "" ? "" : [format %.2f [dict get $chain setup]]}] \
    [join [dict get $chain alone] " "] [join [dict get $chain together] " "] [join [dict get $chain kept] " "] \
    [join [dict get $chain cells] " "]
  puts $handle [join $row ,]
}
close $handle
puts "hold_causes: wrote $::env(REPORT) and [file tail $table] in [expr {[clock seconds] - $started}] s"
