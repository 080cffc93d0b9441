# Power grid of Crocodile-DMX

source [file join [file dirname [info script]] common.tcl]
set stage_dir $::env(STAGE_DIR)
read_views $::env(MACRO_VIEWS)
read_db $::env(FLOORPLAN_DIR)/floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps, M7 straps as the block's supply pins
proc even_spacing {width pitch} {
  expr {$pitch / 2.0 - $width}
}
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -spacing [even_spacing $m5_strap_width $m5_strap_pitch] -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
  -spacing [even_spacing $m6_strap_width $m6_strap_pitch] -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -spacing [even_spacing $m7_strap_width $m7_strap_pitch] -offset $m7_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want the M6 to M7 cuts 45 nm apart, wider than the stock via arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM grid: M5 straps over each macro reach its M4 supply pins
define_pdn_grid -name sram -macro -cells $macro_names -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [even_spacing $sram_strap_width $sram_strap_pitch] -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that every supply pin is on its net and that each net is one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      stop_flow "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid_faults.rpt} message]} {
    stop_flow "supply net $net: $message"
  }
}

# Count the straps over each macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        set overlap [expr {min([$wire yMax], [$box yMax]) - max([$wire yMin], [$box yMin])}]
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && $overlap > 0.75 * ([$box yMax] - [$box yMin])} {
          incr straps
        }
      }
    }
    if {$straps == 0} {
      stop_flow "no $net strap crosses macro [$inst getName]"
    }
  }
}
puts "power grid: every macro crossed by M5 straps of both nets"

# Save the stage
write_db $stage_dir/pdn.odb
write_def $stage_dir/pdn.def
