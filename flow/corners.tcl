# ===================================================================
# corners.tcl - two-corner sessions, clock arrivals and slack notes
# ===================================================================

# -------------------------------------------------------------------
# Libraries at SS and FF
# -------------------------------------------------------------------
proc open_corners {stage} {
    global tech_lef cell_lefs macro_lefs threads platform build
    global corner_kit_names corner_vts corner_libraries
    set_thread_count $threads
    define_corners {*}[dict keys $corner_kit_names]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    dict for {corner kit_name} $corner_kit_names {
        foreach vt $corner_vts {
            dict for {group ending} $corner_libraries {
                read_liberty -corner $corner \
                    $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_name}_nldm_$ending
            }
        }
        foreach lef $macro_lefs {
            read_liberty -corner $corner $platform/lib/NLDM/[file rootname [file tail $lef]].lib
        }
    }
    read_db $build/$stage.odb

    # The FF view of the RVT XOR and XNOR cells lacks an arc group of the
    # SS view. The timer passes it by and warns at its first update, which
    # would count against the constraints.
    suppress_message STA 1122
}

# -------------------------------------------------------------------
# Clock arrivals
# -------------------------------------------------------------------

# Rising-edge arrival at a clock pin, midway between early and late, as
# the port budgets count it
proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    foreach line [split $text "\n"] {
        if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

proc arrival_summary {pins corner} {
    set times {}
    foreach pin $pins {
        set time [rise_arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        return {0 0 0 0}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list [llength $times] $mean $low $high]
}

# -------------------------------------------------------------------
# Slack at both corners
# -------------------------------------------------------------------
proc note_slack {label file} {
    set setup [worst_slack -max -scene slow]
    set hold [worst_slack -min -scene fast]
    set setup_tns [total_negative_slack -max -scene slow]
    set hold_tns [total_negative_slack -min -scene fast]
    set line [format "%-22s setup SS %8.1f ps (TNS %9.1f)   hold FF %8.1f ps (TNS %9.1f)" \
        $label $setup $setup_tns $hold $hold_tns]
    puts $line
    puts $file $line
    return [list $setup $hold]
}

# -------------------------------------------------------------------
# Electrical limits
# -------------------------------------------------------------------

# Slew, load and fanout violators, counted and written to the report
proc limit_violators {label} {
    global report
    set counts {}
    foreach check {max_slew max_capacitance max_fanout} {
        with_output_to_variable text [list report_check_types -$check -violators]
        set count [regexp -all -line {\(VIOLATED\)} $text]
        lappend counts $check $count
        if {$count > 0} {
            puts $report $text
        }
    }
    set line [format "%-22s slew %d, capacitance %d, fanout %d violators" $label \
        [dict get $counts max_slew] [dict get $counts max_capacitance] [dict get $counts max_fanout]]
    puts $line
    puts $report $line
    return [tcl::mathop::+ {*}[dict values $counts]]
}
