# Back-end settings by stage

# Corners: the slow Liberty of the front end, and its typical and fast twins
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
set core_clock core_clk
set apb_clock apb_pclk

# Clock tree: trunk and spine cells, all LVT
set trunk_buffer BUFx24_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set trunk_repeaters 0
set spine_columns 4
set tap_offset 16.0
set clock_ndr clock_trunk
set clock_ndr_layers M6:M7
set clock_ndr_width *1
set clock_ndr_spacing *2
set clock_wire_layer M5
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 35
set macro_gate_cell ICGx3_ASAP7_75t_L
set macro_gate_gap 0.5

# Repair after the tree
set setup_margin 10
set hold_margin 5
set max_utilization 80

# The kit's hold-delay cells, which the tiny-drive pattern of the dont-use list bars, are freed for hold repair alone
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing: the last hold repair keeps more in hand, since sign-off times each corner alone and the port budgets
# then count from another register's mean arrival
set route_threads 8
set routed_hold_margin 12
set global_route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set pin_edge_keepout 0.1

# ECO against the frozen base. A small hold margin covers the difference between the kit's extraction and
# sign-off's; a larger one pads many narrow ends and spends the 3% budget.
set eco_budget_share 0.03
set eco_hold_margin 2

# A variant of the flow sets some of the back end's settings anew in a file of its own
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  set variant_backend [file join [file dirname [info script]] variants $::env(FLOW_VARIANT)_backend.tcl]
  if {[file exists $variant_backend]} {
    source $variant_backend
  }
}
