# ===================================================================
# cts.tcl - clock trees, memory clock taps and timing repair
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/corners.tcl

open_corners place_detail
prepare_timing
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
file mkdir $build/reports
set report [open $build/reports/cts.txt w]

# -------------------------------------------------------------------
# Port buffers and test controls
# -------------------------------------------------------------------

# The test controls are constant under the functional case analysis, so
# port buffering and repair would leave their nets alone, and scan_en
# drives every scan flip-flop. The analysis is lifted while both run and
# comes back with the constraints.
unset_case_analysis [get_ports $test_controls]
buffer_ports -inputs -outputs

# The port buffers are kept from every later repair. A hold buffer put
# between a port and its buffer makes the buffer an ordinary one, and
# the setup repair on global routes once removed such a chain, leaving
# roi_data[1] on two logic gates.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr port_buffers
    }
}
puts "port buffers kept: $port_buffers"
if {$port_buffers == 0} {
    fail "no port buffer found after buffering the ports"
}
repair_design
read_constraints
detailed_placement

# -------------------------------------------------------------------
# Memory clock pins off the tree
# -------------------------------------------------------------------

# The tree builder would put the memories on a macro tree of their own,
# far ahead of the registers, so their pins are taken off before the
# tree is built and joined to it afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm $macro_clock_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "[$inst getName] has no clock net on $macro_clock_pin"
        }
        lappend macro_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "memory clock pins taken off: [expr {[llength $macro_pins] / 2}]"

# -------------------------------------------------------------------
# Clock sources of the registers
# -------------------------------------------------------------------

# The first cell above a clock pin that is not a buffer: a clock gate, or
# none for the clock port. The tree and the taps below move buffers
# only, so every register must keep its source, which is checked at the
# end of the stage.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc clock_sources {} {
    global block
    set sources [dict create]
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            continue
        }
        dict set sources [$inst getName] [clock_source $clock]
    }
    return $sources
}
set sources_before [clock_sources]

# -------------------------------------------------------------------
# Clock gates at their registers
# -------------------------------------------------------------------

# The placer leaves a clock gate between its registers and the clock
# net, up to 69 um from their middle for the engines' wide sum groups.
# Each gate is moved to the middle of the registers that it clocks, so
# that its branch of the tree starts among them.
set gate_distances {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        fail "clock gate [$inst getName] clocks nothing"
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    lassign [$inst getLocation] old_x old_y
    lappend gate_distances [um [expr {abs($x - $old_x) + abs($y - $old_y)}]]
    $inst setLocation $x $y
}
detailed_placement
puts $report [format "%-22s %d moved to their registers, up to %.1f um" "clock gates" \
    [llength $gate_distances] [tcl::mathfunc::max 0 {*}$gate_distances]]

# -------------------------------------------------------------------
# Trees
# -------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf $tree_root_buffer \
    -max_skew $tree_max_skew \
    -max_slew $tree_max_slew \
    -sink_clustering_enable \
    -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_span

# Placement regions keep out every cell that is not a member, so a tree
# buffer among an engine's or the matcher's registers was legalized
# outside the region, up to 35 um from its sinks, and 48 clock pins of an
# engine reached 100 ps of slew at SS. A buffer whose loads all belong
# to one region joins it, from the leaves up.
set joined 1
set region_buffers 0
while {$joined > 0} {
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set groups {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            set group [[$iterm getInst] getGroup]
            lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
            [$block findGroup [lindex $groups 0]] addInst $inst
            incr joined
            incr region_buffers
        }
    }
}

# The legalizer still left some buffers that drive registers up to 40 um
# from them, where their region had room, so each such buffer is moved
# to the middle of its registers, as the clock gates were, and placed
# again.
set leaf_distances {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![regexp {^(DFF|SDF)} [[$load getMaster] getName]]} {
            continue
        }
        lassign [$load getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        continue
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    lassign [$inst getLocation] old_x old_y
    lappend leaf_distances [um [expr {abs($x - $old_x) + abs($y - $old_y)}]]
    $inst setLocation $x $y
}
detailed_placement
puts $report [format "%-22s %d tree buffers join the region of their loads" "region buffers" $region_buffers]
puts $report [format "%-22s %d moved to their registers, up to %.1f um" "leaf buffers" \
    [llength $leaf_distances] [tcl::mathfunc::max 0 {*}$leaf_distances]]

# The builder puts the root buffer at the top of every gated branch as
# well. Behind a clock gate it drives a few leaf buffers, so a smaller
# one serves, which takes less power and room among the registers. In
# the first layout a crowded row of them beside the matcher's hold
# buffer left one edge of global routing over its tracks.
set branch_master [[ord::get_db] findMaster $gated_root_buffer]
set branch_roots 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst && [[$load getMaster] getName] eq $tree_root_buffer} {
            $load swapMaster $branch_master
            incr branch_roots
        }
    }
}
puts $report [format "%-22s %d roots of gated branches take %s" "gated branches" $branch_roots $gated_root_buffer]

# A clock with a handful of registers may be left without a tree
foreach clock_name [list $core_clock $port_clock] {
    set net [$block findNet $clock_name]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in [concat $tree_buffers $tree_root_buffer $small_tree_buffer]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        puts "$clock_name has no tree, one buffer is added"
        insert_buffer -net $clock_name -buffer_cell $small_tree_buffer \
            -buffer_name ${clock_name}_root_buffer -net_name ${clock_name}_root
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -------------------------------------------------------------------
# Memory clock taps
# -------------------------------------------------------------------

# Each memory gets a buffer of its own beside its clock pin, because the
# pin (25 fF) would slow any tree net that it joined, and a long wire to
# it would break the slew limit. The buffer takes the input net of a
# tree buffer near the memory, the one whose arrival at SS lies closest
# to the aim. A far tree buffer pays 0.1 ps a micron, so that the tap
# wire stays short. The taps are chosen again until the memories arrive
# within a few picoseconds of the aim.
set macro_names [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [string map {\\ ""} [$inst getName]] 1
    }
}
proc register_clock_pins {clock_name} {
    global macro_names
    set pins {}
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set name [string map {\\ ""} [get_full_name [$pin instance]]]
        if {![dict exists $macro_names $name] && ![string match ICG* [get_property [$pin instance] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}
set register_pins [register_clock_pins $core_clock]
lassign [arrival_summary $register_pins slow] count register_mean low high
puts $report [format "%-22s registers at SS %.1f to %.1f ps, mean %.1f ps" "tree" $low $high $register_mean]
set aim [expr {$register_mean - $macro_clock_lead}]
puts [format "registers on %s: %d, mean arrival at SS %.1f ps, memory aim %.1f ps" \
    $core_clock $count $register_mean $aim]

# A tap must lie on the free-running tree, with only tree buffers between
# it and the clock port, never behind a clock gate
proc free_running {net clock_name} {
    global tree_buffers tree_root_buffer
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $clock_name}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni [concat $tree_buffers $tree_root_buffer]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni [concat $tree_buffers $tree_root_buffer]} {
        continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL" || ![free_running $net $core_clock]} {
        continue
    }
    lassign [$input getAvgXY] ok x y
    lappend taps [list $net $x $y [get_pins [$inst getName]/A]]
}

set reach [dbu $macro_search_reach]
set arrivals [dict create]
proc nearest_tap {x0 y0 tap_aim} {
    global taps reach arrivals
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net x y pin
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance > $reach} {
            continue
        }
        if {![dict exists $arrivals $pin]} {
            dict set arrivals $pin [rise_arrival $pin slow]
        }
        set cost [expr {abs([dict get $arrivals $pin] - $tap_aim) + 0.1 * [um $distance]}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $net [dict get $arrivals $pin] $x $y]
        }
    }
    return $best
}

# A tree buffer that takes a memory tap drives the tap buffer and its
# wire on top of its own branch. The branches at the die edges, which
# hold the port registers, then arrived about 30 ps after the mean, so
# each such driver gets the drive of the root buffer.
set root_master [[ord::get_db] findMaster $tree_root_buffer]
proc strengthen_driver {net} {
    global tree_buffers root_master
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tree_buffers} {
        [$driver getInst] swapMaster $root_master
    }
}

set memory_buffers {}
foreach {iterm old_net} $macro_pins {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set tap [nearest_tap $pin_x $pin_y [expr {$aim - $macro_buffer_delay}]]
    if {$tap eq ""} {
        fail "no tree buffer within $macro_search_reach um of [[$iterm getInst] getName]"
    }
    lassign $tap net tap_arrival x y
    set macro_name [[$iterm getInst] getName]
    $iterm connect $net
    strengthen_driver $net
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer \
        -load_pins [get_pins $macro_name/$macro_clock_pin] \
        -location [list [um $pin_x] [um $pin_y]] -buffer_name memory_clock_buffer -net_name memory_clock]
    lappend memory_buffers [list [$block findInst [get_full_name $buffer]] $macro_name [lindex $tap 1]]
}
detailed_placement
estimate_parasitics -placement
set arrivals [dict create]

for {set pass 0} {$pass < 5} {incr pass} {
    set moved 0
    set next {}
    # Tree arrivals change with every tap and stronger driver
    set arrivals [dict create]
    foreach entry $memory_buffers {
        lassign $entry buffer macro_name tap_arrival
        set error [expr {[rise_arrival [get_pins $macro_name/$macro_clock_pin] slow] - $aim}]
        if {abs($error) > 8} {
            lassign [[[$block findInst $macro_name] findITerm $macro_clock_pin] getAvgXY] ok pin_x pin_y
            set tap_arrival [rise_arrival [get_pins [$buffer getName]/A] slow]
            set tap [nearest_tap $pin_x $pin_y [expr {$tap_arrival - $error}]]
            if {$tap ne "" && [lindex $tap 0] ne [[$buffer findITerm A] getNet]} {
                lassign $tap net tap_arrival x y
                set input [$buffer findITerm A]
                $input disconnect
                $input connect $net
                strengthen_driver $net
                incr moved
            }
        }
        lappend next [list $buffer $macro_name $tap_arrival]
    }
    set memory_buffers $next
    puts "memory tap pass $pass: $moved moved"
    if {$moved == 0} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
lassign [arrival_summary $register_pins slow] count mean low high
puts $report [format "%-22s registers at SS %.1f to %.1f ps, mean %.1f ps" "memory taps" $low $high $mean]
foreach entry $memory_buffers {
    set macro_name [lindex $entry 1]
    puts $report [format "    %-40s %6.1f ps from the aim" $macro_name \
        [expr {[rise_arrival [get_pins $macro_name/$macro_clock_pin] slow] - $aim}]]
}

# -------------------------------------------------------------------
# Port register taps
# -------------------------------------------------------------------

# Registers on port paths: those that a data port reaches or that reach
# one. The clocks, resets and test controls are left out.
proc port_register_names {} {
    set skipped [get_ports {clk reg_clk rst_n reg_rst_n scan_en test_mode}]
    set data_inputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $skipped $port] < 0} {
            lappend data_inputs $port
        }
    }
    set names {}
    foreach inst [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
                      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        if {[get_full_name $inst] ne ""} {
            lappend names [get_full_name $inst]
        }
    }
    return [lsort -unique $names]
}
set port_registers [port_register_names]

# With the clock gates' branches in the tree, the builder balances the
# free branches coarsely, and in the first build the hit and ROI port
# registers hung 45 ps after the registers' mean. Each leaf buffer that
# clocks port registers is therefore moved, like a memory tap, to a tree
# net whose arrival brings those registers to the mean. A net below the
# buffer itself is never taken.
proc below_buffer {net inst} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[$driver getInst] eq $inst} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Port sinks of each leaf buffer, and their mean distance from the
# registers' mean
proc port_leaves {} {
    global register_pins port_registers block tree_buffers core_clock
    set leaves [dict create]
    foreach pin $register_pins {
        set name [get_full_name [$pin instance]]
        if {$name ni $port_registers} {
            continue
        }
        set net [[[$block findInst $name] findITerm [get_property $pin lib_pin_name]] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
            continue
        }
        # A leaf behind a clock gate stays there
        set input_net [[[$driver getInst] findITerm A] getNet]
        if {![free_running $input_net $core_clock]} {
            continue
        }
        dict lappend leaves [[$driver getInst] getName] $pin
    }
    return $leaves
}

proc leaf_error {pins mean} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin slow]}]
    }
    return [expr {$sum / [llength $pins] - $mean}]
}

# A move is kept only if it brings the leaf's port sinks closer to the
# mean, since a long new input wire can cost more than the tap gains
set saved_reach $reach
set reach [dbu $port_tap_reach]
for {set pass 0} {$pass < 3} {incr pass} {
    lassign [arrival_summary $register_pins slow] count mean low high
    set leaves [port_leaves]
    set moved 0
    dict for {leaf pins} $leaves {
        set error [leaf_error $pins $mean]
        if {abs($error) <= $port_tap_tolerance} {
            continue
        }
        set inst [$block findInst $leaf]
        set input [$inst findITerm A]
        set old_net [$input getNet]
        set input_arrival [rise_arrival [get_pins $leaf/A] slow]
        lassign [$inst getLocation] x y
        set all_taps $taps
        set taps {}
        foreach tap $all_taps {
            set net [lindex $tap 0]
            if {$net ne $old_net && ![below_buffer $net $inst]} {
                lappend taps $tap
            }
        }
        set arrivals [dict create]
        set tap [nearest_tap $x $y [expr {$input_arrival - $error}]]
        set taps $all_taps
        if {$tap eq ""} {
            continue
        }
        $input disconnect
        $input connect [lindex $tap 0]
        estimate_parasitics -placement
        if {abs([leaf_error $pins $mean]) < abs($error)} {
            incr moved
        } else {
            $input disconnect
            $input connect $old_net
            estimate_parasitics -placement
        }
    }
    puts "port register tap pass $pass: $moved of [dict size $leaves] leaf buffers moved"
    if {$moved == 0} {
        break
    }
}
set reach $saved_reach
lassign [arrival_summary $register_pins slow] count mean low high
puts $report [format "%-22s registers at SS %.1f to %.1f ps, mean %.1f ps" "port taps" $low $high $mean]

# -------------------------------------------------------------------
# Constraints against the tree
# -------------------------------------------------------------------

# Port budgets count from the mean arrival of the tree, so the
# constraints are read again now that it stands
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
note_slack "after tree" $report
report_checks -path_delay min -scenes fast -format full_clock -digits 1 \
    > $build/reports/cts_hold_before_repair.rpt

# -------------------------------------------------------------------
# Repair
# -------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization

detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "placement is not legal: $message"
}
estimate_parasitics -placement
note_slack "after repair" $report

# -------------------------------------------------------------------
# Insertion delay and skew
# -------------------------------------------------------------------

set port_registers [port_register_names]

set period [expr {[get_property [get_clocks $core_clock] period]}]
set limit [expr {max([lindex $port_skew_limit 0] * $period, [lindex $port_skew_limit 1])}]
puts $report [format "\nport register limit: %.1f ps from the mean arrival" $limit]
puts $report [format "%-8s %-6s %-18s %6s %8s %8s %8s %10s" \
    clock corner group pins mean low high "off mean"]
set faults 0
foreach clock_name [list $core_clock $port_clock] {
    set registers [register_clock_pins $clock_name]
    set ports {}
    foreach pin $registers {
        if {[get_full_name [$pin instance]] in $port_registers} {
            lappend ports $pin
        }
    }
    set macros {}
    if {$clock_name eq $core_clock} {
        foreach {iterm old_net} $macro_pins {
            lappend macros [get_pins [[$iterm getInst] getName]/$macro_clock_pin]
        }
    }
    foreach corner {slow fast} {
        lassign [arrival_summary $registers $corner] count mean low high
        # Every group is measured against the mean of all registers, from
        # which the port budgets count
        foreach {group pins} [list registers $registers "port registers" $ports memories $macros] {
            if {[llength $pins] == 0} {
                continue
            }
            lassign [arrival_summary $pins $corner] count group_mean low high
            set off [expr {max($high - $mean, $mean - $low)}]
            puts $report [format "%-8s %-6s %-18s %6d %8.1f %8.1f %8.1f %10.1f" \
                $clock_name $corner $group $count $group_mean $low $high $off]
            if {$group eq "port registers" && $off > $limit} {
                incr faults
            }
        }
    }
}

with_output_to_variable slews {report_check_types -max_slew -violators}
puts $report "\n$slews"
set clock_slew 0.0
set memory_pins {}
foreach {iterm old_net} $macro_pins {
    lappend memory_pins [get_pins [[$iterm getInst] getName]/$macro_clock_pin]
}
foreach pin [concat [register_clock_pins $core_clock] $memory_pins] {
    if {[catch {get_property $pin slew_max} slew] || $slew eq ""} {
        continue
    }
    if {$slew > $clock_slew} {
        set clock_slew $slew
    }
}
puts $report [format "largest clock-pin slew at SS: %.1f ps" $clock_slew]
set moved_sources 0
dict for {name source} [clock_sources] {
    if {![dict exists $sources_before $name] || [dict get $sources_before $name] ne $source} {
        if {$moved_sources < 10} {
            puts "register $name is clocked from $source, not from [dict get $sources_before $name]"
        }
        incr moved_sources
    }
}
puts $report [format "%-22s %d registers keep their clock sources, %d do not" "clock sources" \
    [dict size $sources_before] $moved_sources]
if {$moved_sources > 0} {
    fail "$moved_sources registers changed their clock source in the tree stage"
}

close $report
exec cat $build/reports/cts.txt >@ stdout
if {$faults > 0} {
    puts "WARNING: $faults port register groups lie beyond $limit ps of the mean arrival"
}

connect_supplies
save_stage cts
