# ===================================================================
# skew_split.tcl - clock skew of the worst paths, by end
# ===================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl

set layout   $::env(SPLIT_DEF)
set spef     $::env(SPLIT_SPEF)
set kit_name [dict get $corner_kit_names slow]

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
set sdc_file $flow_dir/../constraints/lusaka_crs_func.sdc
read_constraints
set_propagated_clock [all_clocks]

# Arrivals at every clk sink, and their mean over the registers
set arrivals [lindex [dict values [::clock_arrival::sinks clk]] 0]
set registers [dict create]
dict for {pin time} $arrivals {
    if {![[[get_cells -of_objects [get_pins $pin]] getMaster] isBlock]} {
        dict set registers $pin $time
    }
}
set mean [::clock_arrival::mean $registers]
puts [format "clk sinks %d, registers %d, mean register arrival %.1f ps" \
    [dict size $arrivals] [dict size $registers] $mean]
set port_arrivals [lindex [dict values [::clock_arrival::sinks reg_clk]] 0]
puts [format "reg_clk sinks %d, mean arrival %.1f ps" [dict size $port_arrivals] \
    [::clock_arrival::mean $port_arrivals]]

proc clock_pin_of {pin} {
    global arrivals
    if {[llength [get_pins -quiet $pin]] == 0} {
        return ""
    }
    set cell [get_cells -of_objects [get_pins $pin]]
    foreach candidate [get_pins -of_objects $cell] {
        if {[dict exists $arrivals $candidate]} {
            return $candidate
        }
    }
    return ""
}

# Early and late rising arrival at a clock pin
proc arrival_range {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach line [split $text "\n"] {
        if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $early $late]
        }
    }
    fail "no rising arrival at [get_full_name $pin]"
}

# Clock network delays of a path as report_checks gives them: launch
# late, capture early, after the common path credit
proc path_latencies {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    with_output_to_variable text {report_checks -path_delay max -from $start -to $end -digits 3}
    set latencies [regexp -all -line -inline {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    if {[llength $latencies] != 4} {
        fail "no clock network delays on the path from $start to $end"
    }
    return [list [lindex $latencies 1] [lindex $latencies 3]]
}

# The five worst paths of clk that start and end at clock pins. The
# skew of report_checks splits into the launch register's place in the
# tree, the capture pin's, and the timing derate between the late
# launch and the early capture.
puts [format "%7s %7s %9s %9s %7s  %s" slack skew launch capture derate path]
set shown 0
foreach path [find_timing_paths -path_delay max -from [get_clocks clk] -to [get_clocks clk] -group_path_count 50 -sort_by_slack] {
    if {$shown == 5} {
        break
    }
    set start [clock_pin_of [get_full_name [get_property $path startpoint]]]
    set end [clock_pin_of [get_full_name [get_property $path endpoint]]]
    if {$start eq "" || $end eq ""} {
        continue
    }
    incr shown
    lassign [arrival_range $start] launch_early launch_late
    lassign [arrival_range $end] capture_early capture_late
    lassign [path_latencies $path] launch_path capture_path
    set skew [expr {$capture_path - $launch_path}]
    set launch [expr {($launch_early + $launch_late) / 2.0 - $mean}]
    set capture [expr {($capture_early + $capture_late) / 2.0 - $mean}]
    set derate [expr {$skew - ($capture - $launch)}]
    puts [format "%7.1f %7.1f %+9.1f %+9.1f %7.1f  %s -> %s" [get_property $path slack] $skew $launch \
        $capture $derate [get_full_name $start] [get_full_name $end]]
}
