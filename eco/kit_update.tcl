# ===================================================================
# kit_update.tcl - kit update ECO on the frozen routed database
# ===================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/corners.tcl

set kit_dir   $::env(UPDATE_KIT_DIR)
set eco_build $::env(ECO_BUILD)
set start     $::env(ECO_START)

# The frozen database is read from the flow's build folder, and every
# result goes to the ECO's own
open_corners $start
set build $eco_build
file mkdir $build/reports
set report [open $build/reports/kit_update.txt w]

# -------------------------------------------------------------------
# Updated kit
# -------------------------------------------------------------------
set banned {}
set list_file [open $kit_dir/banned_cells.txt]
foreach line [split [read $list_file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend banned $line
    }
}
close $list_file
if {[llength $banned] == 0} {
    fail "no banned cell listed in $kit_dir/banned_cells.txt"
}

# The kit's layer RC first, then the update's, which replaces M2 to M7
prepare_timing
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
# The list also names flavours that the flow does not load
set banned_loaded {}
foreach name $banned {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
        lappend banned_loaded $name
    }
}
set_dont_use [concat $dont_use $banned_loaded]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

proc limit_violators {label} {
    global report
    set counts {}
    foreach check {max_slew max_capacitance max_fanout} {
        with_output_to_variable text [list report_check_types -$check -violators]
        set count [regexp -all -line {\(VIOLATED\)} $text]
        lappend counts $check $count
    }
    set line [format "%-22s slew %d, capacitance %d, fanout %d violators" $label \
        [dict get $counts max_slew] [dict get $counts max_capacitance] [dict get $counts max_fanout]]
    puts $line
    puts $report $line
    return [tcl::mathop::+ {*}[dict values $counts]]
}

proc reserved_obstructions {} {
    global block reserve_layer
    set count 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserve_layer} {
            incr count
        }
    }
    return $count
}
set reserved_before [reserved_obstructions]

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
note_slack "frozen, updated kit" $report
limit_violators "frozen, updated kit"

# -------------------------------------------------------------------
# Banned cells
# -------------------------------------------------------------------

# An SLVT flip-flop becomes its LVT twin, and a weakest AOI or OAI cell
# the next drive of its function and flavour that the flow may use
proc replacement {master_name} {
    global db banned dont_use
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
        set candidate ${base}_ASAP7_75t_L
        if {[$db findMaster $candidate] ne "NULL" && $candidate ni $banned} {
            return $candidate
        }
        return ""
    }
    if {![regexp {^([A-Z]+[0-9]+)x(\S+)_ASAP7_75t_(\S+)$} $master_name -> function drive flavour]} {
        return ""
    }
    set best ""
    set best_drive 1e9
    set current [drive_value $drive]
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^${function}x(\\S+)_ASAP7_75t_${flavour}\$" $name -> other]} {
                continue
            }
            set value [drive_value $other]
            if {$value <= $current || $name in $banned || $value >= $best_drive} {
                continue
            }
            set usable 1
            foreach pattern $dont_use {
                if {[string match $pattern $name]} {
                    set usable 0
                }
            }
            if {$usable} {
                set best $name
                set best_drive $value
            }
        }
    }
    return $best
}

# Drive names: xp33 is 0.33, x1p5 is 1.5
proc drive_value {text} {
    if {[regexp {^p([0-9]+)$} $text -> fraction]} {
        return "0.$fraction"
    }
    if {[regexp {^([0-9]+)p([0-9]+)$} $text -> whole fraction]} {
        return "$whole.$fraction"
    }
    return $text
}

set swaps [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $banned} {
        continue
    }
    set new_name [replacement $master_name]
    if {$new_name eq ""} {
        fail "no allowed replacement for [$inst getName] ($master_name)"
    }
    if {![$inst swapMaster [$db findMaster $new_name]]} {
        fail "[$inst getName] could not be swapped to $new_name"
    }
    dict incr swaps "$master_name -> $new_name"
}
set swapped [tcl::mathop::+ 0 {*}[dict values $swaps]]
puts $report "banned instances swapped: $swapped"
dict for {change count} $swaps {
    puts $report [format "  %-50s %d" $change $count]
}

# -------------------------------------------------------------------
# Repair at the raised capacitance
# -------------------------------------------------------------------
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -global_routing
note_slack "global routes, updated kit" $report

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
note_slack "repaired, estimated" $report

# -------------------------------------------------------------------
# Placement of new and resized cells
# -------------------------------------------------------------------

# Every cell that kept its master is locked, so that the legalizer moves
# only those that the swaps and the repair made or resized
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after the repair: $message"
}
puts $report "cells added or resized: [llength $changed]"

# Nets on the pins of those cells lose their wires, so that both routers
# take them up again. Swapped cells keep their pins, and their nets keep
# their wires unless the cell moved.
set touched [dict create]
foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 1] eq [$inst getLocation]
        && [dict exists $swaps "[lindex [dict get $masters $name] 0] -> [[$inst getMaster] getName]"]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "nets routed again: [dict size $touched]"

# -------------------------------------------------------------------
# Routing of the touched nets
# -------------------------------------------------------------------
set faults {}
global_route -end_incremental -congestion_iterations $route_iterations

set drc_report $build/reports/kit_update_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
puts $report "router violations: $violations"
if {$violations > 0} {
    lappend faults "$violations router violations, see $drc_report"
}

# -------------------------------------------------------------------
# Fill, supplies and checks
# -------------------------------------------------------------------
filler_placement $filler_cells
connect_supplies
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after fill: $message"
}

set reserved_after [reserved_obstructions]
puts $report "reserved $reserve_layer obstructions: $reserved_before before, $reserved_after after"
if {$reserved_after != $reserved_before} {
    lappend faults "the router removed [expr {$reserved_before - $reserved_after}] $reserve_layer obstructions"
}

set left_banned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
        incr left_banned
    }
}
puts $report "banned instances left: $left_banned"
if {$left_banned > 0} {
    lappend faults "$left_banned banned instances left"
}

# -------------------------------------------------------------------
# Final views
# -------------------------------------------------------------------

# Written before extraction, which drops the router's patches. The
# database keeps a name of its own until the limits are checked on the
# extracted wires, so that a faulty stage runs again.
write_def $build/final.def
write_verilog -remove_cells $netlist_removals $build/final.v
write_db $build/kit_update_unchecked.odb

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
note_slack "ECO, extracted" $report
if {[limit_violators "ECO, extracted"] > 0} {
    lappend faults "slew, capacitance or fanout limits still broken, see $build/reports/kit_update.txt"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $build/reports/kit_update_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/reports/kit_update_hold.rpt
close $report
exec cat $build/reports/kit_update.txt >@ stdout
if {[llength $faults] > 0} {
    fail [join $faults "; "]
}
file rename -force $build/kit_update_unchecked.odb $build/kit_update.odb
puts [format "stage kit_update done in %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
