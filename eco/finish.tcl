# ===================================================================
# finish.tcl - register-port reset ECO, final database and checks
# ===================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl

open_libraries 0
read_def $build/routed.def

# Rule check of the whole routed layout, and opens or dead ends by
# metal alone
set drc_report $build/reports/final_drc.rpt
detailed_route -check_only -output_drc $drc_report -verbose 0
set violations [regexp -all -line {violation type} [exec cat $drc_report]]
set wiring_faults [check_wiring -verbose]
puts "rule violations: $violations, wiring faults: $wiring_faults"
if {$violations > 0 || $wiring_faults > 0} {
    fail "$violations rule violations and $wiring_faults wiring faults in the ECO layout"
}

# The spliced DEF is the final one. Written again by the tool, it would
# list the region groups' members in another order.
connect_supplies
write_verilog -remove_cells $netlist_removals $build/final.v
write_db $build/final.odb
file copy -force $build/routed.def $build/final.def
puts [format "stage final done in %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
