# ===================================================================
# picture_congestion.tcl - routing heat map of a layout, by layer
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl

open_libraries 0
read_def $::env(PICTURE_DEF)
set_thread_count $threads

# The heat map needs the global router's grid, built here with the
# routing stage's layers and adjustments. The routed wires of the DEF
# take up the grid's capacity, so the map shows the routed layout.
set_routing_layers -signal $signal_layers -clock $clock_layers
apply_route_adjustments
global_route -congestion_iterations $route_iterations -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

# One picture a layer, named after the given file
set die [[ord::get_db_block] getDieArea]
set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
foreach layer $::env(PICTURE_LAYERS) {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    set picture [file rootname $::env(PICTURE_PNG)]_$layer.png
    save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -width $width $picture
}
exit
