# Congestion picture of a layout stage

# Usage: openroad -gui flow/congestion_picture.tcl with LAYOUT_DEF and PICTURE set, and QT_QPA_PLATFORM=offscreen.
# The heat map is drawn only in the GUI and needs global routes in the session, so the DEF is routed globally again
# here with the routing stage's layers and adjustments.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend_settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer share} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -allow_congestion

# Show the routing congestion over the cells and macros, without the wires
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
save_image -resolution 0.2 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  expr {double($value) / $dbu}
}] $::env(PICTURE)
exit
