# ===================================================================
# scan_swap.tcl - plain flip-flops swapped for scan flip-flops
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    fail "scan_en drives nothing"
}

# The scan inputs are tied low until the chains are stitched after global
# placement. One tie cell serves all of them, because a net of thousands
# of pins weighs no more in placement than the clock or scan_en.
set tie [odb::dbInst_create $block [$db findMaster $scan_tie_cell] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

# -------------------------------------------------------------------
# Swap
# -------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_from [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set scan_master [$db findMaster [regsub $scan_flop_from $master_name $scan_flop_to]]
    if {$scan_master eq "NULL"} {
        fail "no scan flip-flop for $master_name"
    }
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en_net
    [$scan findITerm SI] connect $tie_net
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}

# -------------------------------------------------------------------
# Flip-flops left without scan
# -------------------------------------------------------------------
set others {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name]} {
        dict incr others $master_name
    }
}
puts "swapped $swapped flip-flops for scan flip-flops"
dict for {master_name count} $others {
    puts "left without scan: $count $master_name"
}

save_stage scan_swap
