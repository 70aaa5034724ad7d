# ===================================================================
# place_global.tcl - timing-driven global placement
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_stage pdn
prepare_timing
read_constraints

global_placement -timing_driven -density $place_density

connect_supplies
save_stage place_global
