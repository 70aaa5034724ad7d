# ===================================================================
# views_common.tcl - one-corner libraries and layout for view sessions
# ===================================================================

set view_dir  $::env(VIEW_DIR)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set kit_name  [dict get $corner_kit_names $corner]
set view_name lusaka_crs_${mode}_$kit_name

# -------------------------------------------------------------------
# Libraries of one corner
# -------------------------------------------------------------------
proc read_corner_libraries {} {
    global threads tech_lef cell_lefs macro_lefs platform kit_name corner_vts corner_libraries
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

    # The FF view of the RVT XOR and XNOR cells lacks an arc group of the
    # SS view. The timer passes it by and warns at its first update, which
    # check_constraints would count as a fault.
    suppress_message STA 1122
}

# -------------------------------------------------------------------
# Routed layout, extracted
# -------------------------------------------------------------------

proc open_view_layout {} {
    global extraction_rules
    read_corner_libraries
    read_def $::env(VIEW_DEF)
    prepare_timing
    set rules $extraction_rules
    return $rules
}

# -------------------------------------------------------------------
# Unconstrained endpoints
# -------------------------------------------------------------------

# The timer lists an input that drives nothing among the unconstrained
# endpoints. Some data and write-data bits are unused and their ports
# have no load, so such inputs are counted apart and every other entry
# fails the session.
proc check_view_constraints {} {
    tee -quiet -variable setup_log {check_setup -verbose}
    set block [ord::get_db_block]
    set faults {}
    set unused {}
    set listing 0
    foreach line [split $setup_log "\n"] {
        if {[regexp {^\s*\[?(WARNING|Warning|ERROR|Error)} $line]} {
            set listing [regexp {There are \d+ unconstrained endpoints} $line]
            if {!$listing} {
                lappend faults $line
            }
        } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            set port [$block findBTerm $name]
            if {$port ne "NULL" && [$port getIoType] eq "INPUT"
                    && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
                lappend unused $name
            } else {
                lappend faults "unconstrained endpoint $name"
            }
        } else {
            set listing 0
        }
    }
    puts "[llength $unused] unused inputs drive nothing: $unused"
    foreach fault $faults {
        puts $fault
    }
    if {[llength $faults] > 0} {
        fail "check_setup reports [llength $faults] problems"
    }
}

# -------------------------------------------------------------------
# Worst slacks
# -------------------------------------------------------------------
# Worst setup and hold slack of the paths that end inside the block and
# of those that end at an output port
proc write_slacks {file_name} {
    file mkdir [file dirname $file_name]
    set file [open $file_name w]
    foreach {side delay} {setup max hold min} {
        set worst [dict create internal "" output ""]
        foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                         -sort_by_slack] {
            set kind [expr {[get_property [get_property $end endpoint] is_port] ? "output" : "internal"}]
            if {[dict get $worst $kind] eq ""} {
                dict set worst $kind [get_property $end slack]
            }
            if {[dict get $worst internal] ne "" && [dict get $worst output] ne ""} {
                break
            }
        }
        dict for {kind slack} $worst {
            if {$slack eq ""} {
                error "no $side path to an endpoint of kind $kind"
            }
            puts $file [format "%s_%s %.4f" $side $kind $slack]
        }
    }
    close $file
}
