# ===================================================================
# common.tcl - libraries, stage databases and shared checks
# ===================================================================

set stage_start [clock milliseconds]

proc fail {message} {
    puts "FLOW FAILED: $message"
    exit 1
}

proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# -------------------------------------------------------------------
# Libraries and databases
# -------------------------------------------------------------------
proc open_libraries {{with_liberty 1}} {
    global tech_lef cell_lefs macro_lefs liberty_files threads
    set_thread_count $threads
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {$with_liberty} {
        foreach lib $liberty_files {
            read_liberty $lib
        }
    }
}

proc open_stage {stage} {
    global build
    open_libraries
    read_db $build/$stage.odb
}

proc save_stage {stage} {
    global build stage_start
    write_db $build/$stage.odb
    write_def $build/$stage.def
    set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
    puts [format "stage %s done in %.1f s" $stage $seconds]
}

# -------------------------------------------------------------------
# Constraints, layers and parasitics
# -------------------------------------------------------------------

# A constraint that names nothing only warns while the SDC is read, so
# every warning and error of read_sdc is counted and fails the stage.
proc read_constraints {} {
    global sdc_file
    if {[catch {tee -quiet -variable sdc_log [list read_sdc $sdc_file]} message]} {
        fail "read_sdc stopped: $message"
    }
    puts $sdc_log
    set faults [regexp -all -line {^\s*\[?(WARNING|ERROR|Warning|Error)} $sdc_log]
    if {$faults > 0} {
        fail "$faults warnings or errors while reading $sdc_file"
    }
}

proc check_constraints {} {
    tee -quiet -variable setup_log {check_setup -verbose}
    puts $setup_log
    set faults [regexp -all -line {^\s*\[?(WARNING|Warning|ERROR|Error)} $setup_log]
    if {$faults > 0} {
        fail "check_setup reports $faults problems, unconstrained endpoints among them"
    }
}

proc prepare_timing {} {
    global platform kit_dir m8_resistance m9_resistance dont_use signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    source $platform/setRC.tcl
    # The updated kit's layer RC replaces M2 to M7
    source $kit_dir/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops power analysis
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_dont_use [concat $dont_use [banned_cells]]
}

# Banned cells of the updated kit that the libraries hold. The list also
# names flavours that the flow does not load.
proc banned_cells {} {
    global kit_dir
    set names {}
    set list_file [open $kit_dir/banned_cells.txt]
    foreach line [split [read $list_file] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} {
            lappend names $line
        }
    }
    close $list_file
    if {[llength $names] == 0} {
        fail "no banned cell listed in $kit_dir/banned_cells.txt"
    }
    set loaded {}
    foreach name $names {
        if {[[ord::get_db] findMaster $name] ne "NULL"} {
            lappend loaded $name
        }
    }
    return $loaded
}

# -------------------------------------------------------------------
# Supplies
# -------------------------------------------------------------------

# Cells added by a stage get their supplies from the rules that the power
# grid stage stored in the database
proc connect_supplies {} {
    global_connect
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply pin not connected: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_pins
            }
        }
    }
    if {$open_pins > 0} {
        fail "$open_pins supply pins are not connected"
    }
}

# -------------------------------------------------------------------
# Macro legality
# -------------------------------------------------------------------
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            lappend faults "$name lies outside the die"
        }
        if {$x1 % $grid || $y1 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {($x1 - [$core xMin]) % $site_width || ($y1 - [$core yMin]) % $row_height} {
            lappend faults "$name is off the placement grid"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is turned to [$inst getOrient]"
        }
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        foreach {other ox1 oy1 ox2 oy2} $boxes {
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x1 $y1 $x2 $y2
    }
    return $faults
}

# -------------------------------------------------------------------
# Clock sources and power shapes
# -------------------------------------------------------------------

# The port whose clock reaches a clock pin, through clock gates, buffers
# and inverters
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend inputs $input
            }
        }
        set clock_input [$inst findITerm CLK]
        if {$clock_input eq "NULL"} {
            if {[llength $inputs] != 1} {
                return ""
            }
            set clock_input [lindex $inputs 0]
        }
        set net [$clock_input getNet]
    }
    return ""
}

# Supply shapes and via metal that overlap the given x intervals on a
# vertical layer
proc power_on_tracks {layer intervals} {
    set block [ord::get_db_block]
    set clashes 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                set shapes {}
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set via_x [lindex [$sbox getViaXY] 0]
                    foreach box [$via getBoxes] {
                        if {[$box getTechLayer] eq $layer} {
                            lappend shapes [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]
                        }
                    }
                } elseif {[$sbox getTechLayer] eq $layer} {
                    lappend shapes [$sbox xMin] [$sbox xMax]
                }
                foreach {x1 x2} $shapes {
                    foreach {r1 r2} $intervals {
                        if {$r1 >= $x2} {
                            break
                        }
                        if {$x1 < $r2} {
                            incr clashes
                        }
                    }
                }
            }
        }
    }
    return $clashes
}

# -------------------------------------------------------------------
# Global routing capacity
# -------------------------------------------------------------------

# The layer adjustments hold back capacity for pin access. Standard
# cells have their pins on M1 and M2, and only the memories have pins
# on M4, all along one edge. M4 therefore holds back capacity only
# beside those pin edges, and keeps all of it elsewhere, in the bands
# of standard cells above and below the macro tiers in particular,
# where the die's east-west routes pass the macros.
proc apply_route_adjustments {} {
    global route_adjustments macro_pin_layer macro_pin_adjustment macro_pin_reach
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set reach [dbu $macro_pin_reach]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            set box [$iterm getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {[llength $xs] == 0} {
            continue
        }
        set region [list [um [expr {max([tcl::mathfunc::min {*}$xs] - $reach, [$die xMin])}]] \
                         [um [tcl::mathfunc::min {*}$ys]] \
                         [um [expr {min([tcl::mathfunc::max {*}$xs] + $reach, [$die xMax])}]] \
                         [um [tcl::mathfunc::max {*}$ys]]]
        set_global_routing_region_adjustment $region -layer $macro_pin_layer -adjustment $macro_pin_adjustment
    }
}
