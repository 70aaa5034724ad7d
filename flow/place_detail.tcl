# ===================================================================
# place_detail.tcl - design repair and detailed placement
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_stage scan_stitch
prepare_timing
read_constraints

estimate_parasitics -placement
repair_design

# -------------------------------------------------------------------
# Spare cells
# -------------------------------------------------------------------

# Each group stands at the unit's cell nearest the mean place of the
# unit's cells and is legalized with them. Inputs are tied low, outputs
# stay open, and the flip-flop takes clk, since a metal-only ECO cannot
# add a clock branch. The spares come after scan stitching, so they lie
# on no chain, and they are kept from repair, which would otherwise
# remove them or give each tied pin a tie cell of its own. A group joins
# the region of that cell, without which legalization pushed it out of
# the region to the first free rows beside it. The mean alone can fall
# inside a region that the unit is kept out of (the register file
# around the matcher), and two groups were then pushed to one place.
set block [ord::get_db_block]
set db    [ord::get_db]
set clock_net [[$block findBTerm $core_clock] getNet]
set spare_count 0
foreach {group pattern} $spare_groups {
    set sum_x 0.0
    set sum_y 0.0
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend members $inst
    }
    if {[llength $members] == 0} {
        fail "no cell of spare group $group matches $pattern"
    }
    set mean_x [expr {$sum_x / [llength $members]}]
    set mean_y [expr {$sum_y / [llength $members]}]
    set nearest_distance Inf
    foreach inst $members {
        lassign [$inst getLocation] member_x member_y
        set distance [expr {hypot($member_x - $mean_x, $member_y - $mean_y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $inst
        }
    }
    lassign [$nearest getLocation] x y
    set region_group [$nearest getGroup]
    if {[regexp {^engine([0-9]+)$} $group -> engine] && $region_group ne [$block findGroup engine_$engine]} {
        fail "spare group $group is not placed in the region of engine $engine"
    }

    foreach tie {a b} {
        set tie_inst [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_${group}_tie_$tie]
        $tie_inst setLocation $x $y
        $tie_inst setPlacementStatus PLACED
        set tie_net($tie) [odb::dbNet_create $block spare_${group}_low_$tie]
        [$tie_inst findITerm L] connect $tie_net($tie)
        $tie_inst setDoNotTouch 1
        if {$region_group ne "NULL"} {
            $region_group addInst $tie_inst
        }
    }
    set index 0
    foreach {master tie} $spare_cells {
        set name spare_${group}_[string tolower [lindex [split $master _] 0]]_$index
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net($tie)
            }
        }
        $inst setDoNotTouch 1
        if {$region_group ne "NULL"} {
            $region_group addInst $inst
        }
        incr index
        incr spare_count
    }
    foreach tie {a b} {
        $tie_net($tie) setDoNotTouch 1
    }
}
puts "spare cells: $spare_count in [expr {[llength $spare_groups] / 2}] groups"

detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
}

# Where each group landed. An engine's group must lie inside its region,
# and no two groups may share a place.
set places {}
foreach {group pattern} $spare_groups {
    set box [[$block findInst spare_${group}_tie_a] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^engine([0-9]+)$} $group -> engine]} {
        set inside 0
        foreach region_box [[$block findRegion engine_$engine] getBoundaries] {
            if {$x >= [$region_box xMin] && $x <= [$region_box xMax] && $y >= [$region_box yMin] && $y <= [$region_box yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            fail "spare group $group lies outside the region of engine $engine"
        }
    }
    foreach {other other_x other_y} $places {
        if {abs($x - $other_x) < [dbu 5.0] && abs($y - $other_y) < [dbu 5.0]} {
            fail "spare groups $group and $other share a place"
        }
    }
    lappend places $group $x $y
    puts [format "spare group %-8s at %.1f, %.1f um" $group [um $x] [um $y]]
}

connect_supplies
save_stage place_detail
