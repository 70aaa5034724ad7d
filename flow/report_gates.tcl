# ===================================================================
# report_gates.tcl - worst paths to the clock gates' enables
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/corners.tcl

open_corners eco
prepare_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules -for_timing

set enables {}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    lappend enables [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
}
if {[llength $enables] == 0} {
    fail "no clock gate enable found"
}
puts "clock gate enables: [llength $enables]"
file mkdir $build/reports

report_checks -path_delay max -scenes slow -to $enables -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $build/reports/gate_enables_setup.rpt
report_checks -path_delay min -scenes fast -to $enables -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $build/reports/gate_enables_hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $build/reports/worst_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > $build/reports/worst_hold.rpt
