# ===================================================================
# route.tcl - global and detailed routing, fill
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/corners.tcl

open_corners cts
prepare_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
file mkdir $build/reports
set report [open $build/reports/route.txt w]

# -------------------------------------------------------------------
# M7 reservation before routing
# -------------------------------------------------------------------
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
if {$reserved_before == 0} {
    fail "no $reserve_layer obstructions to keep the reserved tracks free"
}

# -------------------------------------------------------------------
# Global route
# -------------------------------------------------------------------
apply_route_adjustments

proc route_globally {label} {
    global route_iterations report
    global build
    set command [list global_route -congestion_iterations $route_iterations -verbose \
        -congestion_report_file $build/reports/congestion_[string map {" " _} $label].rpt]
    if {[catch {tee -quiet -variable route_log $command} message]} {
        fail "global route ($label) stopped: $message"
    }
    set in_table 0
    set overflow 0
    foreach line [split $route_log "\n"] {
        if {[string match "*Final congestion report*" $line]} {
            set in_table 1
            puts $report "\nglobal route, $label"
        }
        if {$in_table && [string trim $line] ne ""} {
            puts $report $line
        }
        if {[string match -nocase "*overflow*" $line]} {
            puts $report $line
        }
        if {$in_table && [regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow]} {
            set in_table 0
        }
    }
    return $overflow
}

# Faults after global routing are counted, and the stage still writes its
# views, so that the sign-off checks can show them
set faults {}

# The first routes time the repair. Detailed routing follows the second,
# after the repair has moved cells, so only the second must end with no
# overflow, and the first is reported.
set overflow [route_globally "first"]
puts $report "overflow after the first global route: $overflow"
estimate_parasitics -global_routing
note_slack "global route" $report

# -------------------------------------------------------------------
# Repair on global routes
# -------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after repair: $message"
}

set overflow [route_globally "after repair"]
if {$overflow > 0} {
    lappend faults "$overflow overflow after the second global route"
}
estimate_parasitics -global_routing
note_slack "global route, repaired" $report

# -------------------------------------------------------------------
# Detailed route
# -------------------------------------------------------------------
set drc_report $build/reports/$route_drc_report
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
puts $report "router violations: $violations"
if {$violations > 0} {
    lappend faults "$violations router violations, see $drc_report"
}

# ASAP7's technology LEF states no antenna rules, so this finds nothing
set antennas [check_antennas -report_file $build/reports/antenna.rpt]
puts $report "antenna violations: $antennas (the kit states no antenna rules)"

# -------------------------------------------------------------------
# Fill and supplies
# -------------------------------------------------------------------
filler_placement $filler_cells
connect_supplies
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after fill: $message"
}

set reserved_after [reserved_obstructions]
puts $report "reserved $reserve_layer obstructions: $reserved_before before routing, $reserved_after after"
if {$reserved_after != $reserved_before} {
    lappend faults "the router removed [expr {$reserved_before - $reserved_after}] $reserve_layer obstructions"
}

# -------------------------------------------------------------------
# Routed views
# -------------------------------------------------------------------

# Saved before extraction, which drops the router's patches. A faulty
# route goes under another name with its DEF, so that the stage runs
# again. The ECO stage writes the final views.
if {[llength $faults] == 0} {
    save_stage route
} else {
    write_db $build/route_faulty.odb
    write_def $build/route_faulty.def
}

extract_parasitics -ext_model_file $extraction_rules -for_timing
note_slack "routed, extracted" $report
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $build/reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/reports/route_hold.rpt
close $report
exec cat $build/reports/route.txt >@ stdout
if {[llength $faults] > 0} {
    fail [join $faults "; "]
}
