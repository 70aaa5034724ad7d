# ===================================================================
# engine_regions.tcl - one placement region for each cluster engine
# ===================================================================

# Cells carry the path of their unit in their names, but gates that
# synthesis builds at the top level are numbered only. Such a gate joins
# an engine when the registers and macros that it feeds all belong to
# that engine alone.

proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc engine_of {name} {
    global engine_pattern
    if {[regexp $engine_pattern $name -> engine]} {
        return $engine
    }
    return other
}

# -------------------------------------------------------------------
# Owners of each gate, traced back from registers, macros and outputs
# -------------------------------------------------------------------
array unset owners
set queue {}

proc visit_drivers {inst owner} {
    global owners queue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [is_register $master]} {
            continue
        }
        if {![info exists owners($source)] || $owner ni $owners($source)} {
            lappend owners($source) $owner
            lappend queue $source $owner
        }
    }
}

set engines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master]} {
        set owner [engine_of [$inst getName]]
        if {$owner ne "other" && $owner ni $engines} {
            lappend engines $owner
        }
        visit_drivers $inst $owner
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set source [$driver getInst]
        if {![is_register [$source getMaster]] && ![info exists owners($source)]} {
            set owners($source) other
            lappend queue $source other
        }
    }
}
for {set head 0} {$head < [llength $queue]} {incr head 2} {
    visit_drivers [lindex $queue $head] [lindex $queue $head+1]
}

# -------------------------------------------------------------------
# Members and area of each engine
# -------------------------------------------------------------------
set engines [lsort -integer $engines]
foreach engine $engines {
    set members($engine) {}
    set engine_area($engine) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set engine [engine_of $name]
    if {$engine eq "other" && ![regexp {[./]} $name] && [info exists owners($inst)] && [llength $owners($inst)] == 1} {
        set engine [lindex $owners($inst) 0]
    }
    if {$engine ne "other"} {
        lappend members($engine) $inst
        set engine_area($engine) [expr {$engine_area($engine) + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# -------------------------------------------------------------------
# Regions stacked in the centre column
# -------------------------------------------------------------------

# Each region is sized for its engine at a low density, so that repair
# buffers, which join no group, still find room beside the engine's cells.
set region_x1 [expr {$centre_x1 + [dbu $engine_side]}]
set region_x2 [expr {$centre_x2 - [dbu $engine_side]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom [expr {$core_y1 + [dbu $centre_south]}]
set top    [expr {$core_y2 - [dbu $centre_north]}]

set used 0
foreach engine $engines {
    set height [dbu [expr {$engine_area($engine) / $engine_density / [um [expr {$region_x2 - $region_x1}]]}]]
    set region_height($engine) [expr {int(ceil(double($height) / $row_height)) * $row_height}]
    incr used $region_height($engine)
}
set spare [expr {$top - $bottom - $used}]
if {[llength $engines] == 0 || $spare < ([llength $engines] - 1) * [dbu $engine_gap]} {
    fail "no room for [llength $engines] engine regions in the centre column"
}
set gap [expr {($spare / ([llength $engines] + 1)) / $row_height * $row_height}]

set y [expr {$bottom + $gap}]
foreach engine $engines {
    set region [odb::dbRegion_create $block engine_$engine]
    $region setRegionType $engine_region_type
    odb::dbBox_create $region $region_x1 $y $region_x2 [expr {$y + $region_height($engine)}]
    set group [odb::dbGroup_create $region engine_$engine]
    foreach inst $members($engine) {
        $group addInst $inst
    }
    puts [format "engine %s: %d cells, %.1f um2, region %.2f x %.2f um at y %.2f" \
        $engine [llength $members($engine)] $engine_area($engine) \
        [um [expr {$region_x2 - $region_x1}]] [um $region_height($engine)] [um $y]]
    set y [expr {$y + $region_height($engine) + $gap}]
}
