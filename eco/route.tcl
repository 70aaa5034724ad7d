# ===================================================================
# route.tcl - register-port reset ECO, routing of the changed nets
# ===================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

# Every other net is a special net of fixed shapes in this DEF, so the
# router can neither move nor reroute it
open_libraries 0
read_def $build/hold.def

set eco_nets {}
foreach line [split [string trim [exec cat $build/eco_nets.txt]] "\n"] {
    lappend eco_nets [string trim $line]
}

# The changed nets, and the nets that may make way for them, keep to M2
# and M3 with vias down to the M1 pins, so that no mask above M3 changes
set eco_layers M2-M3
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
        set_net_routing -layers $eco_layers [get_nets [$net getName]]
    }
}

global_route -start_incremental
global_route -end_incremental
set drc_report $build/reports/route_drc.rpt
detailed_route -no_timing -output_drc $drc_report -verbose 1

set violations [regexp -all -line {violation type} [exec cat $drc_report]]
set wiring_faults [check_wiring -verbose]
puts "router violations: $violations, wiring faults: $wiring_faults"
if {$violations > 0 || $wiring_faults > 0} {
    fail "$violations router violations and $wiring_faults wiring faults after the ECO route"
}
write_def $build/hold_routed.def
