# ===================================================================
# repair.tcl - electrical repair on the routed design, final views
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/corners.tcl

open_corners route
prepare_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/reports/repair.txt w]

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

# -------------------------------------------------------------------
# Cells before the repair
# -------------------------------------------------------------------
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# -------------------------------------------------------------------
# Repair on global routes
# -------------------------------------------------------------------

# The routed nets are routed again globally only where the repair
# touches them. The margins cover what extraction adds to the estimate
# of the global routes, which left pins a few picoseconds over the slew
# limit when routing repaired without them.
apply_route_adjustments
global_route -start_incremental
estimate_parasitics -global_routing
note_slack "routed, estimated" $report
limit_violators "before repair"

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# -------------------------------------------------------------------
# Placement of new and resized cells
# -------------------------------------------------------------------

# Every cell that kept its master is locked, so that the legalizer
# moves only those that the repair made or resized
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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
# take them up again
set touched [dict create]
foreach inst $changed {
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

set drc_report $build/reports/$repair_drc_report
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
# Fill and supplies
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

# -------------------------------------------------------------------
# Final views
# -------------------------------------------------------------------

# Written before extraction, which drops the router's patches. The
# database keeps a name of its own until the limits are checked on the
# extracted wires, so that a faulty stage runs again.
write_def $build/repair.def
write_db $build/repair_unchecked.odb

extract_parasitics -ext_model_file $extraction_rules -for_timing
note_slack "repaired, extracted" $report
if {[limit_violators "after repair"] > 0} {
    lappend faults "slew, capacitance or fanout limits still broken, see $build/reports/repair.txt"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $build/reports/repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/reports/repair_hold.rpt
close $report
exec cat $build/reports/repair.txt >@ stdout
if {[llength $faults] > 0} {
    fail [join $faults "; "]
}
file rename -force $build/repair_unchecked.odb $build/repair.odb
puts [format "stage repair done in %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
