# ===================================================================
# synth.tcl - gatesyn script for lusaka_crs at the SS corner
# ===================================================================

set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_DIR)
set started [clock milliseconds]

# -------------------------------------------------------------------
# Libraries and wires
# -------------------------------------------------------------------

# Standard cells first, since the first library sets the units (ps, fF)
foreach lib [concat $env(SYNTH_LIBS) $env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef $env(SYNTH_CELL_LEFS)
# The updated kit's layer RC, with 12% more capacitance on M2 to M7
flow_source $env(SYNTH_RC)

set_thread_count $env(THREADS)

# -------------------------------------------------------------------
# Cells
# -------------------------------------------------------------------

# The drives below x1 (xp) and the 1.5x NAND2 and NOR2 (x1p) are barred,
# as the layout platform bars them by default. DFFHQx4 has no scan twin, so flip-flops map to DFFHQN,
# which the layout swaps for SDFH. Scan cells are left to the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# Cells that the updated kit bans
set banned {}
set list_file [open $env(SYNTH_BANNED)]
foreach line [split [read $list_file] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        lappend banned $line
    }
}
close $list_file
if {[llength $banned] == 0} {
    error "no banned cell listed in $env(SYNTH_BANNED)"
}
set_dont_use $banned

# -------------------------------------------------------------------
# Registers and hierarchy
# -------------------------------------------------------------------

# Registers keep their names, polarity and count, so that equivalence
# and the sign-off register check can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The units keep their borders, so every cell name starts with its
# instance path (g_engine[0].u_engine. and so on). The register file
# and the reset synchronizers are flattened into the top, where the
# constraints name their flip-flops the same way as in the layout.
if {[llength $env(SYNTH_UNITS)]} {
    set_keep_hierarchy {*}$env(SYNTH_UNITS)
}

# -------------------------------------------------------------------
# Design and constraints
# -------------------------------------------------------------------

set parameters {}
foreach setting $env(SYNTH_PARAMS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The port budgets count from the clock at the registers, so the
# clocks are ideal here. Otherwise the estimate moves every port by
# the depth of a clock tree that it builds itself.
set_clock_latency 0 [all_clocks]

# The layout estimate times the reset pins against clk in spite of
# their delay bounds, finds those paths out of reach and then relaxes
# the whole clock (FLOW-042). Synthesis leaves them untimed, and the
# layout holds them to the bounds of the constraints.
set reset_pins [get_ports -quiet {rst_n reg_rst_n}]
if {[llength $reset_pins]} {
    set_false_path -from $reset_pins
}

# An always-enabled gate would otherwise be removed
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# -------------------------------------------------------------------
# Synthesis
# -------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/${top}_registers.tsv

# -------------------------------------------------------------------
# Reports
# -------------------------------------------------------------------

report_results                                   > $out_dir/synth_results.txt
report_estimate -path_count 4                    > $out_dir/synth_estimate.txt
report_checks -path_count 200 -format end        > $out_dir/synth_timing.txt
report_checks -path_count 10 -digits 1          >> $out_dir/synth_timing.txt
report_cell_usage -flat                          > $out_dir/synth_cells.txt

# Cells by unit, from the instance path of each cell
proc unit_of {name} {
    set parts [split $name ./]
    if {[llength $parts] == 1} {
        return top
    }
    if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

set columns {cells logic buffers ties flops gates macros slvt area}
set units {}
foreach cell [get_cells *] {
    set unit [unit_of [get_full_name $cell]]
    set kind [get_property $cell ref_name]
    if {$unit ni $units} {
        lappend units $unit
        foreach column $columns {
            set count($unit,$column) 0
        }
    }
    incr count($unit,cells)
    if {[get_property $cell is_macro]} {
        incr count($unit,macros)
        continue
    }
    if {[get_property $cell is_buffer]} {
        incr count($unit,buffers)
    } elseif {[string match TIE* $kind]} {
        incr count($unit,ties)
    } else {
        incr count($unit,logic)
    }
    if {[string match DFF* $kind] || [string match SDF* $kind]} {
        incr count($unit,flops)
    }
    if {[string match ICG* $kind]} {
        incr count($unit,gates)
    }
    if {[string match *_SL $kind]} {
        incr count($unit,slvt)
    }
    set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
}

set report [open $out_dir/synth_units.txt w]
set line "%-24s %8s %8s %8s %6s %8s %6s %6s %8s %10s"
puts $report [format $line unit cells logic buffers ties flops gates macros slvt area_um2]
foreach column $columns {
    set count(total,$column) 0
}
foreach unit [concat [lsort $units] total] {
    set row [list $unit]
    foreach column $columns {
        if {$unit ne "total"} {
            set count(total,$column) [expr {$count(total,$column) + $count($unit,$column)}]
        }
        lappend row $count($unit,$column)
    }
    lset row end [format %.1f [lindex $row end]]
    puts $report [format $line {*}$row]
}
puts $report ""
puts $report [format "SLVT share of standard cells  %.1f%%" \
    [expr {100.0 * $count(total,slvt) / ($count(total,cells) - $count(total,macros))}]]
puts $report [format "Run time                      %.0f s" \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
close $report
