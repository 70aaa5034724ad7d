# ===================================================================
# picture.tcl - routed layout with the ECO's nets marked
# ===================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_libraries 0
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Misc/Instances/*" visible true

# Marked nets and the box around the cells that they join
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $::env(PICTURE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        fail "net $name is missing or has no wire"
    }
    select -type Net -name $name -highlight 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [um [$box xMin]])}]
        set y0 [expr {min($y0, [um [$box yMin]])}]
        set x1 [expr {max($x1, [um [$box xMax]])}]
        set y1 [expr {max($y1, [um [$box yMax]])}]
    }
}
puts "marked [llength $::env(PICTURE_NETS)] nets, cells within ($x0 $y0) ($x1 $y1) um"

# The frame is drawn wide enough to show on the whole die
set margin 6.0
set fx0 [expr {$x0 - $margin}]
set fy0 [expr {$y0 - $margin}]
set fx1 [expr {$x1 + $margin}]
set fy1 [expr {$y1 + $margin}]
gui::add_ruler $fx0 $fy0 $fx1 $fy0 "" frame_south
gui::add_ruler $fx1 $fy0 $fx1 $fy1 "" frame_east
gui::add_ruler $fx1 $fy1 $fx0 $fy1 "" frame_north
gui::add_ruler $fx0 $fy1 $fx0 $fy0 "" frame_west

set die [$block getDieArea]
set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -width $width $::env(PICTURE_PNG)

# Close view of the frame, with only the marked nets' wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible false
set close [file rootname $::env(PICTURE_PNG)]_close.png
save_image -area [list [expr {$fx0 - 2}] [expr {$fy0 - 2}] [expr {$fx1 + 2}] [expr {$fy1 + 2}]] -width 1200 $close
exit
