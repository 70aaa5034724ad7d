# ===================================================================
# place_detail.tcl - design repair and detailed placement
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_stage scan_stitch
prepare_timing
read_constraints

estimate_parasitics -placement
repair_design

detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
}

connect_supplies
save_stage place_detail
