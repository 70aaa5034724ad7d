# ===================================================================
# crossing_eco.tcl - register-port crossing ECO on the routed database
# ===================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/corners.tcl

set kit_dir   $::env(UPDATE_KIT_DIR)
set base_dir  $::env(ECO_BASE)
set eco_build $::env(ECO_BUILD)

# The kit update database is read from its own folder, and every result
# goes to this stage's
set build $base_dir
open_corners kit_update
set build $eco_build
file mkdir $build/reports
set report [open $build/reports/crossing_eco.txt w]

proc say {line} {
    global report
    puts $line
    puts $report $line
}

# -------------------------------------------------------------------
# Updated kit and constraints
# -------------------------------------------------------------------
set banned {}
set list_file [open $kit_dir/banned_cells.txt]
foreach line [split [read $list_file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend banned $line
    }
}
close $list_file
if {[llength $banned] == 0} {
    fail "no banned cell listed in $kit_dir/banned_cells.txt"
}

prepare_timing
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set banned_loaded {}
foreach name $banned {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
        lappend banned_loaded $name
    }
}
set_dont_use [concat $dont_use $banned_loaded]

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# -------------------------------------------------------------------
# Netlist queries
# -------------------------------------------------------------------
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "instance $name not found"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "net [$net getName] has no driving cell"
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The input nets of a two-input gate, with the one that is not $known
proc other_input {gate known} {
    set other ""
    foreach pin {A B} {
        set net [pin_net $gate $pin]
        if {$net ne $known} {
            set other $net
        }
    }
    if {$other eq "" || [pin_net $gate A] ne $known && [pin_net $gate B] ne $known} {
        fail "[$gate getName] does not read [$known getName]"
    }
    return $other
}

# Follows buffers and inverters from a net back to the register that
# drives it, and gives the register and whether the net equals its state
proc source_register {net} {
    set inverted 0
    for {set step 0} {$step < 20} {incr step} {
        set inst [driver_inst $net]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq $net && [[$iterm getMTerm] getName] eq "QN"} {
                    set inverted [expr {!$inverted}]
                }
            }
            return [list $inst [expr {!$inverted}]]
        }
        set net [pin_net $inst A]
    }
    fail "no register found behind [$net getName]"
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        fail "[$inst getName] is $master, expected $pattern"
    }
}

# -------------------------------------------------------------------
# Crossing registers and the gates in front of them
# -------------------------------------------------------------------
set request_reg [find_inst {u_regs.request$_SDFF_PP0_}]
set stage_regs  [list [find_inst {u_regs.u_request_sync.stage[0]$_SDFF_PP0_}] \
                      [find_inst {u_regs.u_request_sync.stage[1]$_SDFF_PP0_}]]
set ack_reg     [find_inst {u_regs.core_ack$_SDFF_PP0_}]

# Each synchronizer stage is loaded through NOR2(previous QN, reset)
set stage_gates {}
set stage_inputs {}
set reset_nets {}
set previous $request_reg
foreach stage $stage_regs {
    set gate [driver_inst [pin_net $stage D]]
    expect_master $gate NOR2*
    set data_net [pin_net $previous QN]
    set reset_net [other_input $gate $data_net]
    lassign [source_register $reset_net] reset_reg same_polarity
    if {![string match {u_core_reset.reset$*} [$reset_reg getName]] || !$same_polarity} {
        fail "[$gate getName] reads [$reset_net getName], which is not the core reset"
    }
    lappend stage_gates $gate
    lappend stage_inputs $data_net
    lappend reset_nets $reset_net
    set previous $stage
}
set core_reset_net [lindex $reset_nets 0]

# The acknowledge is loaded through AND2(request_sync, not reset), where
# request_sync is the inverted QN of the second stage
set ack_gate [driver_inst [pin_net $ack_reg D]]
expect_master $ack_gate AND2*
set sync_qn_net [pin_net [lindex $stage_regs 1] QN]
set sync_inverter ""
foreach pin {A B} {
    set inst [driver_inst [pin_net $ack_gate $pin]]
    if {[string match INV* [[$inst getMaster] getName]] && [pin_net $inst A] eq $sync_qn_net} {
        set sync_inverter $inst
    }
}
if {$sync_inverter eq ""} {
    fail "[$ack_gate getName] does not read the synchronized request"
}

# -------------------------------------------------------------------
# Timing before the change
# -------------------------------------------------------------------
proc crossing_paths {label} {
    global build stage_regs ack_reg
    set file $build/reports/crossing_paths_$label.rpt
    set pins {}
    foreach inst [concat $stage_regs [list $ack_reg]] {
        lappend pins [get_pins "[string map {\[ \\\[ \] \\\]} [$inst getName]]/D"]
    }
    report_checks -path_delay max -scenes slow -to $pins -group_path_count 3 -digits 1 > $file
    report_checks -path_delay min -scenes fast -to $pins -group_path_count 3 -digits 1 >> $file
}

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
note_slack "base, extracted" $report
crossing_paths before

# -------------------------------------------------------------------
# Netlist change
# -------------------------------------------------------------------
remove_fillers
set start_state [dict create]
foreach inst [$block getInsts] {
    dict set start_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Nets whose pins change lose their wires further down
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}
proc touch_inst {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
        }
    }
}

set added   {}
set removed {}
set renamed {}

# A new cell takes the place of the gate that it replaces
proc replace_gate {gate master_name new_name connections} {
    global block db added removed
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    set location [$gate getLocation]
    set orient [$gate getOrient]
    touch_inst $gate
    lappend removed "[$gate getName] ([[$gate getMaster] getName])"
    odb::dbInst_destroy $gate

    set inst [odb::dbInst_create $block $master $new_name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend added "$new_name ($master_name)"
    return $inst
}

# Synthesis of the new RTL names a register by its new type, and the
# equivalence check pairs registers by name
proc rename_register {inst old_type new_type} {
    global renamed
    set name [$inst getName]
    set length [string length $old_type]
    if {[string range $name end-[expr {$length - 1}] end] ne $old_type} {
        fail "$name does not end in $old_type"
    }
    set new_name "[string range $name 0 end-$length]$new_type"
    lappend renamed "$name -> $new_name"
    $inst rename $new_name
}

# The synchronizer stages take the request without the core reset
set new_cells {}
foreach stage $stage_regs gate $stage_gates data_net $stage_inputs index {0 1} {
    set d_net [pin_net $stage D]
    set flavour [lindex [split [[$gate getMaster] getName] _] end]
    lappend new_cells [replace_gate $gate INVx1_ASAP7_75t_$flavour "u_regs.u_request_sync.eco_stage${index}_d" \
        [dict create A $data_net Y $d_net]]
    rename_register $stage {$_SDFF_PP0_} {$_DFF_P_}
}

# The acknowledge becomes request_sync and (core_ack or not reset):
# AOI21(core_ack QN, reset, stage 1 QN)
set d_net [pin_net $ack_reg D]
set flavour [lindex [split [[$ack_gate getMaster] getName] _] end]
lappend new_cells [replace_gate $ack_gate AOI21x1_ASAP7_75t_$flavour "u_regs.eco_core_ack_d" \
    [dict create A1 [pin_net $ack_reg QN] A2 $core_reset_net B $sync_qn_net Y $d_net]]
rename_register $ack_reg {$_SDFF_PP0_} {$_DFFE_PP_}

# An inverter left without loads goes too
set sync_out [pin_net $sync_inverter Y]
if {[loads $sync_out] == 0} {
    touch_inst $sync_inverter
    lappend removed "[$sync_inverter getName] ([[$sync_inverter getMaster] getName])"
    odb::dbInst_destroy $sync_inverter
    if {[llength [$sync_out getITerms]] == 0 && [llength [$sync_out getBTerms]] == 0} {
        dict unset touched [$sync_out getName]
        odb::dbNet_destroy $sync_out
    }
}

foreach {label list} [list "instances added" $added "instances removed" $removed "registers renamed" $renamed] {
    say "$label: [llength $list]"
    foreach item $list {
        say "  $item"
    }
}

# -------------------------------------------------------------------
# Placement of the new cells
# -------------------------------------------------------------------

# Every other cell is locked, so that the legalizer moves only the new
# ones, beside the logic that they serve
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after the change: $message"
}

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_state $name] && [lindex [dict get $start_state $name] 1] ne [$inst getLocation]} {
        lappend moved $name
    }
}
say "instances moved: [llength $moved]"
foreach name $moved {
    say "  $name"
}
foreach inst $new_cells {
    say [format "  %-40s at %s" [$inst getName] [$inst getLocation]]
}

set resized 0
dict for {name state} $start_state {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $state 0]} {
        incr resized
    }
}

# -------------------------------------------------------------------
# Routing of the touched nets
# -------------------------------------------------------------------
proc reserved_obstructions {} {
    global block reserve_layer
    set count 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserve_layer} {
            incr count
        }
    }
    return $count
}
set reserved_before [reserved_obstructions]

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
say "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    say "  $name"
}

set faults {}
global_route -end_incremental -congestion_iterations $route_iterations

set drc_report $build/reports/crossing_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $drc_report]]
}
say "router violations: $violations"
if {$violations > 0} {
    lappend faults "$violations router violations, see $drc_report"
}

# -------------------------------------------------------------------
# Fill, supplies and checks
# -------------------------------------------------------------------
filler_placement $filler_cells
connect_supplies
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal after fill: $message"
}

set reserved_after [reserved_obstructions]
say "reserved $reserve_layer obstructions: $reserved_before before, $reserved_after after"
if {$reserved_after != $reserved_before} {
    lappend faults "the router removed [expr {$reserved_before - $reserved_after}] $reserve_layer obstructions"
}

set left_banned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
        incr left_banned
    }
}
say "banned instances: $left_banned"
if {$left_banned > 0} {
    lappend faults "$left_banned banned instances"
}
say "instances resized: $resized"
if {$resized > 0} {
    lappend faults "$resized instances changed their master"
}

# -------------------------------------------------------------------
# Final views
# -------------------------------------------------------------------
write_def $build/final.def
write_verilog -remove_cells $netlist_removals $build/final.v
write_db $build/crossing_eco_unchecked.odb

proc limit_violators {label} {
    set counts {}
    foreach check {max_slew max_capacitance max_fanout} {
        with_output_to_variable text [list report_check_types -$check -violators]
        lappend counts $check [regexp -all -line {\(VIOLATED\)} $text]
    }
    say [format "%-22s slew %d, capacitance %d, fanout %d violators" $label \
        [dict get $counts max_slew] [dict get $counts max_capacitance] [dict get $counts max_fanout]]
    return [tcl::mathop::+ {*}[dict values $counts]]
}

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
lassign [note_slack "ECO, extracted" $report] setup hold
crossing_paths after
if {[limit_violators "ECO, extracted"] > 0} {
    lappend faults "slew, capacitance or fanout limits broken, see $build/reports/crossing_eco.txt"
}
if {$setup < 0 || $hold < 0} {
    lappend faults "negative slack after the change"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1 > $build/reports/crossing_eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $build/reports/crossing_eco_hold.rpt
close $report
if {[llength $faults] > 0} {
    fail [join $faults "; "]
}
file rename -force $build/crossing_eco_unchecked.odb $build/crossing_eco.odb
puts [format "stage crossing_eco done in %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
