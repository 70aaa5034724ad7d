# ===================================================================
# report_closing.tcl - worst paths of a routed layout, one corner
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl

set corner    $::env(CLOSING_CORNER)
set mode      $::env(CLOSING_MODE)
set layout    $::env(CLOSING_DEF)
set spef      $::env(CLOSING_SPEF)
set out_file  $::env(CLOSING_OUT)
set kit_name  [dict get $corner_kit_names $corner]
set path_rows 5

foreach input [list $layout $spef $flow_dir/../constraints/lusaka_crs_$mode.sdc] {
    if {![file exists $input]} {
        fail "$input does not exist"
    }
}

# -------------------------------------------------------------------
# One corner and one mode a session
# -------------------------------------------------------------------
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach vt $corner_vts {
    dict for {group ending} $corner_libraries {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_name}_nldm_$ending
    }
}
foreach lef $macro_lefs {
    read_liberty $platform/lib/NLDM/[file rootname [file tail $lef]].lib
}
read_def $layout
read_spef $spef

set ::clock_tree_built 1
set sdc_file $flow_dir/../constraints/lusaka_crs_$mode.sdc
read_constraints
set_propagated_clock [all_clocks]

set report [open $out_file w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

# -------------------------------------------------------------------
# Path summaries
# -------------------------------------------------------------------

# Each path of report_checks is read back from its text. Input pin
# lines carry the wire delay into a cell, output pin lines the cell's
# own delay. The clock network delays give the launch and capture
# latencies, so the skew is capture minus launch.
proc path_rows {side count} {
    with_output_to_variable text {
        report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
            -sort_by_slack -fields {input_pins} -digits 1
    }
    set rows {}
    foreach block [split [regsub -all {\nStartpoint: } "\n$text" "\x01"] "\x01"] {
        if {![regexp {^(\S+)} $block -> start]} {
            continue
        }
        if {![regexp {Endpoint: (\S+)} $block -> end]} {
            continue
        }
        if {![regexp {\n\s*([-0-9.]+)\s+slack} $block -> slack]} {
            fail "no slack in the path from $start"
        }
        set latencies [regexp -all -line -inline {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $block]
        # A set_max_delay path between the clocks has no capture clock
        if {[llength $latencies] == 4} {
            set skew [format "%.1f" [expr {[lindex $latencies 3] - [lindex $latencies 1]}]]
        } else {
            set skew "-"
        }
        set cell 0.0
        set wire 0.0
        set outputs 0
        set in_data 0
        set register_start 0
        foreach line [split $block "\n"] {
            if {[string match "*data arrival time*" $line]} {
                break
            }
            if {[string match "*clock network delay*" $line]} {
                set in_data 1
                continue
            }
            if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+) \((\S+)\)} $line -> delay time pin cell_name]} {
                continue
            }
            # A set_max_delay path shows no clock network and starts at
            # the launching register's clock pin
            if {!$in_data && [string first "$start/" $pin] == 0} {
                set in_data 1
            }
            if {!$in_data} {
                continue
            }
            if {$cell_name in {in out}} {
                set cell [expr {$cell + $delay}]
            } elseif {[get_property [get_pins $pin] direction] eq "output"} {
                set cell [expr {$cell + $delay}]
                incr outputs
            } elseif {[string first "$start/" $pin] == 0} {
                set register_start 1
            } else {
                set wire [expr {$wire + $delay}]
            }
        }
        set levels [expr {$outputs - $register_start}]
        lappend rows [list $slack $start $end $skew $cell $wire $levels]
    }
    return $rows
}

proc note_paths {title side} {
    global path_rows
    set rows [lrange [path_rows $side [expr {2 * $path_rows}]] 0 [expr {$path_rows - 1}]]
    if {[llength $rows] == 0} {
        fail "no $side paths reported"
    }
    note "\n$title"
    note [format "%8s %8s %8s %8s %6s  %s" "slack" "skew" "cell" "wire" "levels" "start -> end"]
    foreach row $rows {
        lassign $row slack start end skew cell wire levels
        note [format "%8.1f %8s %8.1f %8.1f %6d  %s -> %s" $slack $skew $cell $wire $levels $start $end]
    }
}

note "layout $layout"
note "parasitics $spef"
note "mode $mode, corner $kit_name, times in ps"
note [format "worst setup slack %.1f, worst hold slack %.1f" [worst_slack -max] [worst_slack -min]]
note_paths "five worst setup paths" max
note_paths "five worst hold paths" min

# -------------------------------------------------------------------
# Memory read paths
# -------------------------------------------------------------------

# From each memory macro through its select into the register that
# takes the read data in the read cycle
if {$mode eq "func"} {
    note "\nmemory read paths, worst setup slack"
    set macros [get_cells -filter "ref_name =~ fakeram*" *]
    if {[llength $macros] != 21} {
        fail "[llength $macros] memory macros found, 21 expected"
    }
    foreach {label pattern} {
        "frame store to rd_pixels"      {u_xbar.g_bank*u_port.rd_pixels*}
        "candidate list to test_word"   {u_match.test_word*}
        "record queue to prefetch_data" {u_recq.prefetch_data*}
    } {
        set registers [get_cells $pattern]
        if {[llength $registers] == 0} {
            fail "no register matches $pattern"
        }
        set ends [find_timing_paths -from $macros -to $registers -path_delay max -sort_by_slack]
        if {[llength $ends] == 0} {
            fail "no timed path from a memory to $pattern"
        }
        set end [lindex $ends 0]
        note [format "%8.1f  %-30s %s -> %s" [get_property $end slack] $label \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# -------------------------------------------------------------------
# Slack histogram
# -------------------------------------------------------------------

# Worst slack of every endpoint, in bins of 25 ps, setup at the slow
# corner and hold at the fast one
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set counts [dict create]
set endpoints 0
foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set bin [expr {int(floor([get_property $end slack] / 25.0)) * 25}]
    if {$bin >= 500} {
        set bin 500
    }
    dict incr counts $bin
    incr endpoints
}
if {$endpoints == 0} {
    fail "no endpoint timed for the histogram"
}
note "\n[expr {$delay eq "max" ? "setup" : "hold"}] slack histogram, $endpoints endpoints (ps)"
foreach bin [lsort -integer [dict keys $counts]] {
    set label [expr {$bin == 500 ? "500 and more" : "$bin to [expr {$bin + 25}]"}]
    note [format "  %-14s %7d" $label [dict get $counts $bin]]
}

# -------------------------------------------------------------------
# Slew and capacitance
# -------------------------------------------------------------------
note "\nworst slew and capacitance pins"
with_output_to_variable text {report_check_types -max_slew -max_capacitance -digits 1}
set lines 0
foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+} $line] || [regexp {^max } $line]} {
        note $line
        incr lines
    }
}
if {$lines == 0} {
    fail "no slew or capacitance check reported"
}

close $report
set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "closing report %s %s done in %.1f s" $mode $kit_name $seconds]
