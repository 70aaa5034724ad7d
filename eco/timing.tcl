# ===================================================================
# timing.tcl - register-port reset ECO, slack at SS and FF
# ===================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/corners.tcl

open_corners final
prepare_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules -for_timing

set mode [file rootname [file tail $sdc_file]]
set report [open $build/reports/timing_$mode.txt w]
note_slack $mode $report

# Paths through the hold select, whose inputs the ECO moved
set hold_select [get_pins $::env(ECO_HOLD_SELECT)]
puts $report "through [get_full_name $hold_select]:"
foreach {kind scene} {max slow min fast} {
    set path [find_timing_paths -path_delay $kind -scene $scene -through $hold_select]
    if {[llength $path] == 0} {
        close $report
        fail "no $kind path through [get_full_name $hold_select]"
    }
    puts $report [format "  %s %s slack %.1f ps, to %s" $kind $scene [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -scenes slow -through $hold_select -digits 1 > $build/reports/timing_${mode}_setup.rpt
report_checks -path_delay min -scenes fast -through $hold_select -digits 1 > $build/reports/timing_${mode}_hold.rpt
exec cat $build/reports/timing_$mode.txt >@ stdout
