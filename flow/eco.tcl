# ===================================================================
# eco.tcl - last violations, threshold and leakage recovery, downsizing
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/corners.tcl

open_corners repair
prepare_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
file mkdir $build/reports
set report [open $build/reports/eco.txt w]
set faults {}

extract_parasitics -ext_model_file $extraction_rules -for_timing

# Changed cells are placed with every other cell locked, and only
# their nets are routed again
proc start_change {} {
    global block
    remove_fillers
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    apply_route_adjustments
    global_route -start_incremental
    return $masters
}

proc finish_change {masters label} {
    global block build route_iterations filler_cells extraction_rules report faults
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
        fail "placement is not legal after the $label: $message"
    }

    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_iterations $route_iterations
    set drc_report $build/reports/eco_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
    }
    puts $report "$label: cells added or resized: [llength $changed], nets routed again: [dict size $touched]"
    puts $report "router violations: $violations"
    if {$violations > 0} {
        lappend faults "$violations router violations after the $label, see $drc_report"
    }
    filler_placement $filler_cells
    connect_supplies
    extract_parasitics -ext_model_file $extraction_rules -for_timing
}

# -------------------------------------------------------------------
# Test nets
# -------------------------------------------------------------------

# The test controls are constant under the functional constraints, so
# the timer hides the slews of their nets, and routing left the test
# enable of the 234 clock gates 470 ps at SS against sign-off's 320 ps.
# Their nets are checked and repaired with the case analysis lifted, as
# in the clock stage, before the constraints are read again.
unset_case_analysis [get_ports $test_controls]
if {[limit_violators "test nets, routed"] > 0} {
    set masters [start_change]
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    finish_change $masters "test net repair"
    if {[limit_violators "test nets, repaired"] > 0} {
        lappend faults "slew or load limits of the test nets still broken"
    }
}
read_constraints
set_propagated_clock [all_clocks]

# Hold at the ports against the register nearest the mean arrival at
# FF. The extra minimum delays add to those of the constraints, and the
# worse of the two is timed.
foreach {clock inputs outputs} $hold_ports {
    set arrivals [dict get [::clock_arrival::sinks $clock] fast]
    set mean [::clock_arrival::mean $arrivals]
    set reference ""
    set nearest 1e9
    dict for {pin time} $arrivals {
        if {abs($time - $mean) < $nearest} {
            set nearest [expr {abs($time - $mean)}]
            set reference $pin
        }
    }
    set_input_delay -clock $clock -reference_pin $reference -min 0 -add_delay [get_ports $inputs]
    set_output_delay -clock $clock -reference_pin $reference -min 0 -add_delay [get_ports $outputs]
    puts $report "hold at the $clock ports from [get_full_name $reference], [format %.1f $mean] ps at FF, the mean"
}
lassign [note_slack "routed, extracted" $report] setup_before hold_before


# -------------------------------------------------------------------
# Last violations
# -------------------------------------------------------------------

# Timing repair on the extracted wires, for setup and hold below their
# margins, since sign-off read both worse than this stage. A layout that
# meets both passes through unchanged.
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin} {
    set masters [start_change]
    if {$setup_before < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_utilization
    }
    if {$hold_before < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_utilization
    }
    finish_change $masters repair
    note_slack "after the ECO" $report
} else {
    puts $report "setup met and hold above its margin: nothing to repair"
}

# -------------------------------------------------------------------
# Port buffers
# -------------------------------------------------------------------

# The port buffers are kept from repair since the clock stage. The two
# recoveries below may still give one its twin of another threshold,
# which has the same footprint and pins, and the buffer is let go for
# that swap alone.
set port_buffers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[$inst isDoNotTouch] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        dict set port_buffers [$inst getName] 1
    }
}
puts $report "port buffers kept: [dict size $port_buffers]"

proc swap_master {cell master} {
    global block
    set inst [$block findInst [get_full_name $cell]]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell $master
    $inst setDoNotTouch $kept
}

# -------------------------------------------------------------------
# Threshold recovery
# -------------------------------------------------------------------

# An SLVT cell whose worst setup slack at SS stays above the margin
# takes its LVT twin, which has the same footprint and pins, so no wire
# changes. Swaps go in batches, worst slack last, and a batch that
# takes the worst slack below the figure before the step, or below
# zero, is undone.
proc cell_slack {cell} {
    set worst -1e9
    set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $pins] > 0} {
        set worst 1e9
    }
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc count_cells {} {
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return [list $cells $area]
}

proc count_slvt {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $cells]
}

lassign [note_slack "before recovery" $report] setup_start hold_start
# The floor is the worst slack before the step, or the margin kept for
# sign-off's extraction where the layout has more
set setup_floor [expr {min($setup_start, $threshold_floor)}]
lassign [count_slvt] slvt_before cells
set candidates {}
foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL" *] {
    set master [get_property $cell ref_name]
    set twin [regsub {_SL$} $master _L]
    if {[string match FILLER* $master] || [$db findMaster $twin] eq "NULL"} {
        continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ([$inst isDoNotTouch] && ![dict exists $port_buffers [$inst getName]])} {
        continue
    }
    set slack [cell_slack $cell]
    if {$slack > $threshold_margin} {
        lappend candidates [list $slack $cell $twin $master]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]

set swapped 0
set undone 0
for {set first 0} {$first < [llength $candidates]} {incr first $threshold_batch} {
    set batch [lrange $candidates $first [expr {$first + $threshold_batch - 1}]]
    set done {}
    foreach candidate $batch {
        lassign $candidate slack cell twin master
        swap_master $cell $twin
    }
    if {[worst_slack -max -scene slow] < $setup_floor} {
        foreach candidate $batch {
            lassign $candidate slack cell twin master
            swap_master $cell $master
        }
        incr undone [llength $batch]
    } else {
        incr swapped [llength $batch]
    }
}
lassign [count_slvt] slvt_after cells
puts $report [format "threshold recovery: %d SLVT cells above %.0f ps of slack, %d swapped to LVT, %d undone" \
    [llength $candidates] $threshold_margin $swapped $undone]
puts $report [format "SLVT share: %.2f%% before, %.2f%% after, of %d standard cells" \
    [expr {100.0 * $slvt_before / $cells}] [expr {100.0 * $slvt_after / $cells}] $cells]
lassign [note_slack "after recovery" $report] setup_after hold_after
if {$setup_after < 0 || $hold_after < 0} {
    lappend faults [format "setup %.1f ps or hold %.1f ps still negative after the ECO" $setup_after $hold_after]
}
set setup_before_downsizing $setup_after
set hold_before_downsizing $hold_after

# -------------------------------------------------------------------
# Downsizing
# -------------------------------------------------------------------

# A logic cell whose worst setup slack at SS is above twice the margin
# takes the next smaller drive of its function and threshold voltage.
# Swaps go in batches, and a batch that takes the worst setup slack
# below the margin, or hold below the ECO's hold margin (either figure
# before the step where that is lower), or that breaks a slew or load
# limit, is undone. The resized cells are then
# placed and their nets routed again. Clock tree cells, clock gates,
# flip-flops, spare cells and the cells behind the test controls keep
# their size.
proc smaller_master {master} {
    global db
    if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(R|L|SL)$} $master -> function whole part fast vt]} {
        return ""
    }
    set drive [expr {$whole + ($part eq "" ? 0.0 : "0.[string range $part 1 end]")}]
    set best ""
    set best_drive 0.0
    foreach lib_cell [get_lib_cells -quiet "*/${function}x*_ASAP7_75t_$vt"] {
        set name [get_name $lib_cell]
        if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(R|L|SL)$} $name -> other_function other_whole other_part other_fast]} {
            continue
        }
        if {$other_function ne $function || [get_property $lib_cell dont_use]} {
            continue
        }
        set other_drive [expr {$other_whole + ($other_part eq "" ? 0.0 : "0.[string range $other_part 1 end]")}]
        if {$other_drive < $drive && $other_drive > $best_drive && [$db findMaster $name] ne "NULL"} {
            set best $name
            set best_drive $other_drive
        }
    }
    return $best
}

# Candidates are {slack cell new_master old_master}. A batch that takes
# setup or hold below its floor, or breaks a limit, is undone and tried
# again in two halves, down to a quarter of the batch size, so that one
# bad cell does not throw away the rest of its batch.
proc swap_in_batches {candidates size setup_floor hold_floor} {
    set limit_floor [limit_count]
    set queue {}
    for {set first 0} {$first < [llength $candidates]} {incr first $size} {
        lappend queue [lrange $candidates $first [expr {$first + $size - 1}]]
    }
    set kept 0
    set undone 0
    while {[llength $queue] > 0} {
        set queue [lassign $queue batch]
        foreach candidate $batch {
            lassign $candidate slack cell new_master old_master
            swap_master $cell $new_master
        }
        if {[worst_slack -max -scene slow] >= $setup_floor && [worst_slack -min -scene fast] >= $hold_floor
            && [limit_count] <= $limit_floor} {
            incr kept [llength $batch]
            continue
        }
        foreach candidate $batch {
            lassign $candidate slack cell new_master old_master
            swap_master $cell $old_master
        }
        if {[llength $batch] > $size / 4} {
            set half [expr {[llength $batch] / 2}]
            set queue [linsert $queue 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
        } else {
            incr undone [llength $batch]
        }
    }
    return [list $kept $undone]
}

proc limit_violator_drivers {} {
    set drivers {}
    foreach check {max_slew max_capacitance} {
        with_output_to_variable text [list report_check_types -$check -violators]
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
                continue
            }
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                lappend drivers [get_full_name [get_cells -of_objects $driver]]
            }
        }
    }
    return [lsort -unique $drivers]
}

proc limit_count {} {
    set count 0
    foreach check {max_slew max_capacitance} {
        with_output_to_variable text [list report_check_types -$check -violators]
        incr count [regexp -all -line {\(VIOLATED\)} $text]
    }
    return $count
}

# The test controls are constant under the functional constraints, so
# the timer reports no slew on their nets, and a downsizing that shrank
# the scan-enable buffers left 1,367 scan-enable pins over sign-off's
# slew limit. Every cell that they reach keeps its size.
# The cone is traced in the database, since the timer stops at the
# constants.
set test_cone [dict create]
set queue {}
foreach port $test_controls {
    lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $test_cone [$inst getName]]} {
            continue
        }
        dict set test_cone [$inst getName] 1
        if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
puts $report "downsizing: [dict size $test_cone] cells reached by the test controls keep their size"
if {[dict size $test_cone] < 1000} {
    lappend faults "only [dict size $test_cone] cells found behind the test controls"
}

lassign [count_cells] cells_before area_before
set downsize_floor [expr {min($setup_before_downsizing, $downsize_margin)}]
set downsize_hold_floor [expr {min($hold_before_downsizing, $eco_hold_margin)}]
set masters [start_change]
set candidates {}
set smaller_masters [dict create]
foreach cell [get_cells -quiet *] {
    set master [get_property $cell ref_name]
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
        || [dict exists $test_cone [$inst getName]]
        || [regexp {^(DFF|SDF|DHL|DLL|ICG|FILLER|TAP|TIE)} $master]
        || [regexp {^(clkbuf_|memory_clock_buffer|\w+_root_buffer)} [$inst getName]]} {
        continue
    }
    if {![dict exists $smaller_masters $master]} {
        dict set smaller_masters $master [smaller_master $master]
    }
    set smaller [dict get $smaller_masters $master]
    if {$smaller eq ""} {
        continue
    }
    set slack [cell_slack $cell]
    if {$slack > 2 * $downsize_margin} {
        lappend candidates [list $slack $cell $smaller $master]
    }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
lassign [swap_in_batches $candidates $downsize_batch $downsize_floor $downsize_hold_floor] resized undone
finish_change $masters downsizing

# The resized cells' nets are routed again, and a new wire can leave a
# pin over its slew or load limit. A resized cell that drives such a
# net takes its old master back, and what is left is repaired.
if {[limit_count] > 0} {
    set undo {}
    foreach name [limit_violator_drivers] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend undo $name [dict get $masters $name]
        }
    }
    set masters [start_change]
    foreach {name master} $undo {
        replace_cell [get_cells $name] $master
    }
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    finish_change $masters "limit violators after the downsizing"
    incr resized [expr {-[llength $undo] / 2}]
    incr undone [expr {[llength $undo] / 2}]
}
lassign [count_cells] cells_after area_after
puts $report [format "downsizing: %d cells above %.0f ps of slack, %d resized, %d undone, cell area %.1f to %.1f um2" \
    [llength $candidates] [expr {2 * $downsize_margin}] $resized $undone $area_before $area_after]
lassign [note_slack "after downsizing" $report] setup_after hold_after
set limit_violations [limit_violators "after downsizing"]
# The batches keep the hold margin on the placed cells. Routing the
# resized cells' nets again can take a little of it, and hold must then
# still be met.
if {$setup_after < $downsize_floor || $hold_after < 0 || $limit_violations > 0} {
    lappend faults [format "downsizing left setup %.1f ps, hold %.1f ps and %d limit violators" \
        $setup_after $hold_after $limit_violations]
}

# -------------------------------------------------------------------
# Leakage recovery
# -------------------------------------------------------------------

# After the downsizing, a logic cell or flip-flop in LVT whose worst
# setup slack at SS is above the margin takes its RVT twin, which leaks
# far less and has the same footprint and pins, so no wire changes.
# Batches go worst slack last, and a batch that takes setup below the
# floor, hold below the ECO's hold margin, or that breaks a slew or load
# limit, is undone. The clock tree and clock gates keep their threshold,
# so that the tree's arrivals stay as built, and so do the cells behind
# the test controls, whose slew the timer does not see.
lassign [count_cells] cells area
set leakage_floor [expr {min($setup_after, $leakage_min_slack)}]
set leakage_hold_floor [expr {min($hold_after, $eco_hold_margin)}]
set banned [dict create]
foreach name [banned_cells] {
    dict set banned $name 1
}
set candidates {}
set vt_counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells -quiet *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr vt_counts $vt
    }
    if {![string match *_ASAP7_75t_L $master]} {
        continue
    }
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ([$inst isDoNotTouch] && ![dict exists $port_buffers [$inst getName]])
        || [dict exists $test_cone [$inst getName]]
        || [regexp {^(ICG|FILLER|TAP|TIE|DECAP)} $master]
        || [regexp {^(clkbuf_|memory_clock_buffer|\w+_root_buffer|spare_)} [$inst getName]]} {
        continue
    }
    # Scan flip-flops are kept from synthesis and repair by the dont-use
    # list, not by the kit update, so their RVT twins are allowed here
    set twin [regsub {_L$} $master _R]
    set twin_cell [get_lib_cells -quiet */$twin]
    if {[$db findMaster $twin] eq "NULL" || $twin_cell eq "" || [dict exists $banned $twin]
        || ([get_property [lindex $twin_cell 0] dont_use] && ![string match SDF* $twin])} {
        continue
    }
    set slack [cell_slack $cell]
    if {$slack > $leakage_margin} {
        lappend candidates [list $slack $cell $twin $master]
    }
}
puts $report [format "threshold mix before leakage recovery: %d LVT, %d RVT, %d SLVT" \
    [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL]]
set candidates [lsort -real -decreasing -index 0 $candidates]
lassign [swap_in_batches $candidates $leakage_batch $leakage_floor $leakage_hold_floor] swapped undone
puts $report [format "leakage recovery: %d LVT cells above %.0f ps of slack, %d swapped to RVT, %d undone" \
    [llength $candidates] $leakage_margin $swapped $undone]
lassign [note_slack "after leakage recovery" $report] setup_after hold_after
set limit_violations [limit_violators "after leakage recovery"]
if {$setup_after < $leakage_floor || $hold_after < 0 || $limit_violations > 0} {
    lappend faults [format "leakage recovery left setup %.1f ps, hold %.1f ps and %d limit violators" \
        $setup_after $hold_after $limit_violations]
}

# -------------------------------------------------------------------
# Final views
# -------------------------------------------------------------------
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $build/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/reports/eco_hold.rpt
close $report
exec cat $build/reports/eco.txt >@ stdout
if {[llength $faults] > 0} {
    fail [join $faults "; "]
}
write_def $build/final.def
write_verilog -remove_cells $netlist_removals $build/final.v
save_stage eco
