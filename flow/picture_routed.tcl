# ===================================================================
# picture_routed.tcl - picture of the routed layout from its DEF
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_libraries 0
read_def $::env(PICTURE_DEF)

# Signal wires and cells show, the M8 and M9 mesh would cover them
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# Offscreen, the viewer has no size of its own, so the area is given
set die [[ord::get_db_block] getDieArea]
set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -width $width $::env(PICTURE_PNG)
exit
