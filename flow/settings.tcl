# Flow settings by stage

# Design and kit
set design_top crocodile_dmx
set thread_count 8
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
set macro_lefs [lmap name $macro_names { string cat $platform_dir/lef/ $name .lef }]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Slow corner Liberty: LVT first, then RVT and SLVT
set vt_order {LVT RVT SLVT}
set slow_libs {}
foreach vt $vt_order {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# Cells kept out of synthesis: tiny drives, flops without a scan twin, flops and clock cells off LVT, and RVT, so
# that logic stays on LVT and takes SLVT only where timing needs it
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFLQN* DFFHQN*_R DFFHQN*_SL DFFASRHQN*_R DFFASRHQN*_SL
                    ICG*_R ICG*_SL *_ASAP7_75t_R}

# Synthesis
set synth_effort high
set slvt_share_goal 0.20
set slvt_share_cap 0.32

# Floorplan: the outline frozen with the RTL, 54% utilization in a 2:1 rectangle (derived in the plan)
set core_width 237.06
set core_height 118.53
set core_margin 2.16
set target_utilization 0.54
set utilization_tolerance 3.0
set outline_aspect 2.0
set scan_flop_growth [expr {0.3645 - 0.2916}]
set repair_allowance 0.05
set macro_halo 1.08
set channel_width 8.64
set mouth_blockage_depth 4.32
set flush_tolerance 0.048
set apb_gap 17.28
set rx_parser_width 21.6
set corner_pin_span 8.64
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Scan
set scan_chain_count 32
set scan_apb_chain 31
set scan_max_chain_length 600

# Power grid: pitches from the static drop budget, each net once per pitch
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m5_strap_offset 2.7
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m6_strap_offset 1.35
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.7
set m6_m7_cut_pitch {0.34 0.08}
set sram_strap_width 0.12
set sram_strap_pitch 2.16
set sram_strap_offset 0.54

# Placement: repair may size scan flops, but keeps flops and clock gates on LVT
set place_density 0.62
set place_padding 0
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set scan_band_height 2.7
set scan_leaf_band 10.8
set port_buffer_cell BUFx2_ASAP7_75t_L
set place_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFHQN* SDFL* SDFH*_R SDFH*_SL DFFASRHQN*_R DFFASRHQN*_SL ICG*_R ICG*_SL}
set clock_periods_ps {980 943}

# Spare cells: one cluster at each point of a grid over the core, at twice the M7 strap pitch, all LVT. Every input of
# a cluster is held by its own tie cell, and the outputs stay open.
set spare_prefix spare_
set spare_pitch 21.6
set spare_cluster {
  flop  SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi22 AOI22x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx4_ASAP7_75t_L   1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L

# Revision ties: a tie-high and a tie-low cell for each bit of the revision byte, one of them used
set revision_width 8
set revision_tie_pattern {u_revision_ties\.g_bit\\?\[([0-9]+)\\?\]\.u_(?:high|low)$}

# A variant of the flow, such as the fast grade, sets some of the above anew in a file of its own
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  source [file join [file dirname [info script]] variants $::env(FLOW_VARIANT).tcl]
}
