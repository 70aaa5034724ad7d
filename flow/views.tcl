# ===================================================================
# views.tcl - hand-off views of the routed block, one corner
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/views_common.tcl

# -------------------------------------------------------------------
# One corner a session
# -------------------------------------------------------------------

# With both corners loaded the fast model took the slow clock-to-output
# delays, which would hide hold misses at the top level, so each corner
# is written in a session of its own.
set rules [open_view_layout]

set ::clock_tree_built 1
set sdc_file $view_dir/sdc/lusaka_crs_$mode.sdc
read_constraints
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $rules -for_timing

# -------------------------------------------------------------------
# Timing model
# -------------------------------------------------------------------
write_timing_model -library_name $view_name -cell_name lusaka_crs $view_dir/$view_name.lib
puts "timing model: $view_dir/$view_name.lib"

# -------------------------------------------------------------------
# Abstract, netlist and parasitics
# -------------------------------------------------------------------

# These depend on neither mode nor corner and come with the functional
# session at SS
if {$mode eq "func" && $corner eq "slow"} {
    # Every used layer is blocked whole; the reserved M7 tracks are opened
    # again afterwards, since the top level routes on them
    write_abstract_lef -bloat_occupied_layers $view_dir/lusaka_crs_blocked.lef
    write_verilog -remove_cells $netlist_removals $view_dir/lusaka_crs.v
    write_spef $view_dir/lusaka_crs.spef
    puts "abstract, netlist and parasitics written to $view_dir"
}

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "views of %s done in %.1f s" $view_name $seconds]
