# ===================================================================
# picture_gates.tcl - routed layout with the clock gates marked
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_libraries 0
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Cells only, so that the marked gates show
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true

set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        select -type Inst -name [$inst getName] -highlight 0
        incr gates
    }
}
if {$gates == 0} {
    fail "no clock gate in $::env(PICTURE_DEF)"
}
puts "marked $gates clock gates"

set die [$block getDieArea]
set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -width $width $::env(PICTURE_PNG)
exit
