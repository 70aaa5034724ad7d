# ===================================================================
# scan_stitch.tcl - scan chains stitched by location, scan_en tree
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

open_stage place_global

set db    [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        fail "net $name exists already"
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# -------------------------------------------------------------------
# Scan flip-flops by clock
# -------------------------------------------------------------------
set flops {}
set flop_clock {}
dict set flops clk {}
dict set flops reg_clk {}
foreach inst [$block getInsts] {
    if {[regexp $scan_flop_master [[$inst getMaster] getName]]} {
        set clock [clock_port [$inst findITerm CLK]]
        if {![dict exists $flops $clock]} {
            fail "scan flip-flop [$inst getName] is clocked by '$clock'"
        }
        dict lappend flops $clock [list $inst {*}[centre $inst]]
        dict set flop_clock $inst $clock
    }
}
set core_flops [dict get $flops clk]
set port_flops [dict get $flops reg_clk]
set total [expr {[llength $core_flops] + [llength $port_flops]}]
puts "scan flip-flops: [llength $core_flops] on clk, [llength $port_flops] on reg_clk"

# -------------------------------------------------------------------
# Chains by location
# -------------------------------------------------------------------

# Each chain takes a stripe of the die, west to east in the order of its
# pins, and runs north through the west half of the stripe and back south
# through the east half. The reg_clk flip-flops close the chain whose
# stripe lies under them, behind a lockup latch.
set chain_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pin_in  [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set pin_out [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    lappend chain_order [list $chain [expr {[$pin_in xMin] + [$pin_out xMin]}]]
}
set chain_order [lmap entry [lsort -integer -index 1 $chain_order] {lindex $entry 0}]

set port_x 0
foreach flop $port_flops {
    incr port_x [lindex $flop 1]
}
set core_flops [lsort -integer -index 1 $core_flops]
set stripe_host 0
if {[llength $port_flops] > 0} {
    set port_x [expr {$port_x / [llength $port_flops]}]
    set below 0
    foreach flop $core_flops {
        if {[lindex $flop 1] < $port_x} {
            incr below
        }
    }
    set stripe_host [expr {min($scan_chains - 1, $below * $scan_chains / [llength $core_flops])}]
}

set start 0
for {set stripe 0} {$stripe < $scan_chains} {incr stripe} {
    set chain [lindex $chain_order $stripe]
    set length [expr {$total / $scan_chains + ($stripe < $total % $scan_chains)}]
    set core_count $length
    if {$stripe == $stripe_host} {
        set core_count [expr {$length - [llength $port_flops]}]
        if {$core_count < 0} {
            fail "the reg_clk flip-flops do not fit one chain"
        }
    }
    set members [lrange $core_flops $start [expr {$start + $core_count - 1}]]
    incr start $core_count

    set middle [lindex [lindex $members [expr {[llength $members] / 2}]] 1]
    set west {}
    set east {}
    foreach flop $members {
        if {[lindex $flop 1] < $middle} {
            lappend west $flop
        } else {
            lappend east $flop
        }
    }
    set order [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
    if {$stripe == $stripe_host} {
        lappend order {*}[lsort -integer -decreasing -index 2 $port_flops]
    }
    set chains($chain) [lmap flop $order {lindex $flop 0}]
}

# No chain may end on the first stage of a synchronizer, so the last
# other flip-flop of the same clock is moved to the end
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members $chains($chain)
    set last_clock [dict get $flop_clock [lindex $members end]]
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $members $index]
        if {[dict get $flop_clock $flop] ne $last_clock} {
            fail "chain $chain has no flop of $last_clock to end on"
        }
        if {![regexp $sync_first_stage [$flop getName]]} {
            break
        }
    }
    set chains($chain) [linsert [lreplace $members $index $index] end $flop]
}

# -------------------------------------------------------------------
# Stitching
# -------------------------------------------------------------------
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $build/scan_chains.txt w]
set lockups 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [new_net scan_in_$chain]
        $scan_in connect $previous
    }
    set previous_clock ""
    set previous_flop ""
    foreach flop $chains($chain) {
        set clock [dict get $flop_clock $flop]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            # The latch holds the last core bit through the high phase of
            # clk, so the reg_clk flop behind it cannot race it.
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            set previous [new_net scan_lockup_${chain}_q]
            [$latch findITerm Q] connect $previous
            place_near $latch {*}[centre $previous_flop]
            incr lockups
        }
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net $flop QN]
        set previous_clock $clock
        set previous_flop $flop
    }

    # A buffer drives the port, so that the port's load stays off the
    # functional net of the last flip-flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    set out_net [new_net scan_out_chain_$chain]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [$scan_out getBBox]
    place_near $buffer [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + 1000}]
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
    }

    puts $report [format "chain %d: %d flip-flops, %s to %s" $chain [llength $chains($chain)] \
        [[lindex $chains($chain) 0] getName] [[lindex $chains($chain) end] getName]]
}
close $report

set tie_net [$block findNet scan_tie_lo]
if {$tie_net ne "NULL"} {
    if {[llength [$tie_net getITerms]] > 1} {
        fail "scan inputs left on the tie net"
    }
    odb::dbInst_destroy [$block findInst scan_tie]
    odb::dbNet_destroy $tie_net
}
puts "stitched $total flip-flops into $scan_chains chains with $lockups lockup latches"

# -------------------------------------------------------------------
# scan_en tree
# -------------------------------------------------------------------

# Loads are split into columns and then rows of at most scan_en_fanout,
# each group getting a buffer at its centre, and level after level until
# the port drives few enough.
set scan_en_net [[$block findBTerm scan_en] getNet]
set enable_master [$db findMaster $scan_en_buffer]
set level 0
while 1 {
    set loads {}
    foreach iterm [$scan_en_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[centre [$iterm getInst]]]
        }
    }
    if {[llength $loads] <= $scan_en_fanout} {
        break
    }
    set groups [expr {int(ceil(double([llength $loads]) / $scan_en_fanout))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set column_size [expr {int(ceil(double([llength $loads]) / $columns))}]
    set loads [lsort -integer -index 1 $loads]
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first $column_size} {
        set column [lsort -integer -index 2 [lrange $loads $first [expr {$first + $column_size - 1}]]]
        for {set row 0} {$row < [llength $column]} {incr row $scan_en_fanout} {
            set members [lrange $column $row [expr {$row + $scan_en_fanout - 1}]]
            set buffer [odb::dbInst_create $block $enable_master scan_en_buffer_${level}_$group]
            set net [new_net scan_en_${level}_$group]
            set x 0
            set y 0
            foreach member $members {
                lassign $member iterm load_x load_y
                $iterm disconnect
                $iterm connect $net
                incr x $load_x
                incr y $load_y
            }
            [$buffer findITerm A] connect $scan_en_net
            [$buffer findITerm Y] connect $net
            place_near $buffer [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
            incr group
        }
    }
    puts "scan_en level $level: $group buffers"
    incr level
}

# Global placement may have buffered scan_en already, so the tree is
# measured as it stands
proc tree_loads {net depth} {
    global tree
    set fanout 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            dict incr tree buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    tree_loads [$output getNet] [expr {$depth + 1}]
                }
            }
        } else {
            dict incr tree loads
        }
    }
    dict set tree fanout [expr {max([dict get $tree fanout], $fanout)}]
    dict set tree depth [expr {max([dict get $tree depth], $depth)}]
}
set tree {buffers 0 loads 0 fanout 0 depth 0}
tree_loads $scan_en_net 0
puts "scan_en tree: [dict get $tree buffers] buffers in [dict get $tree depth] levels,\
    [dict get $tree loads] loads, largest fanout [dict get $tree fanout]"

connect_supplies
save_stage scan_stitch
