# ===================================================================
# views.tcl - hand-off views of the routed block, one corner
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl

set corner    $::env(VIEW_CORNER)
set view_dir  $::env(VIEW_DIR)
set layout    $::env(VIEW_DEF)
set kit_name  [dict get $corner_kit_names $corner]

# -------------------------------------------------------------------
# One corner a session
# -------------------------------------------------------------------

# With both corners loaded the fast model took the slow clock-to-output
# delays, which would hide hold misses at the top level, so each corner
# is written in a session of its own.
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

prepare_timing

# The ECO database is timed with the updated kit's layer RC and rules
set rules $platform/$extraction_rules
if {[info exists ::env(VIEW_KIT_DIR)] && $::env(VIEW_KIT_DIR) ne ""} {
    source $::env(VIEW_KIT_DIR)/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set rules $::env(VIEW_KIT_DIR)/rcx_patterns.rules
}

set ::clock_tree_built 1
set sdc_file $view_dir/sdc/lusaka_crs_func.sdc
read_constraints
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $rules -for_timing

# -------------------------------------------------------------------
# Timing model
# -------------------------------------------------------------------
set model_name lusaka_crs_$kit_name
write_timing_model -library_name $model_name -cell_name lusaka_crs $view_dir/$model_name.lib
puts "timing model: $view_dir/$model_name.lib"

# -------------------------------------------------------------------
# Abstract, netlist and parasitics
# -------------------------------------------------------------------

# These do not depend on the corner and come with the slow session
if {$corner eq "slow"} {
    # Every used layer is blocked whole; the reserved M7 tracks are opened
    # again afterwards, since the top level routes on them
    write_abstract_lef -bloat_occupied_layers $view_dir/lusaka_crs_blocked.lef
    write_verilog -remove_cells $netlist_removals $view_dir/lusaka_crs.v
    write_spef $view_dir/lusaka_crs.spef
    puts "abstract, netlist and parasitics written to $view_dir"
}

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "views at %s done in %.1f s" $kit_name $seconds]
