# ===================================================================
# views_check.tcl - delivered netlist, SPEF and SDC read alone
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/views_common.tcl

# -------------------------------------------------------------------
# Delivered views only
# -------------------------------------------------------------------
read_corner_libraries
read_verilog $view_dir/lusaka_crs.v
link_design lusaka_crs
read_spef $view_dir/lusaka_crs.spef

# -------------------------------------------------------------------
# Parasitics on every net
# -------------------------------------------------------------------

# A tie cell or a full adder output that feeds nothing has no wire, and
# so no parasitics, nor has a spare cell's open output. Such drivers
# are counted apart, and any other driver without parasitics fails the
# check.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated listing partial]} {
    fail "report_parasitic_annotation gave no counts"
}
set floating {}
set bare {}
foreach name [split [string trim $listing] "\n"] {
    set pin [get_pins [string trim $name]]
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || ([llength [get_pins -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
        lappend floating [get_full_name $pin]
    } else {
        lappend bare [get_full_name $pin]
    }
}
puts "[llength $floating] drivers without loads and without parasitics: $floating"
if {[llength $floating] + [llength $bare] != $unannotated} {
    fail "$unannotated unannotated drivers reported, [llength $floating] + [llength $bare] listed"
}
if {[llength $bare] + $partial > 0} {
    fail "[llength $bare] loaded drivers without parasitics ($bare), $partial with part of them"
}
puts "parasitics: every loaded driver of the netlist is annotated"

# -------------------------------------------------------------------
# Constraints alone
# -------------------------------------------------------------------
set sdc_file $view_dir/$view_name.sdc
read_constraints
foreach procedure {at_mean_arrival mean_clock_arrival} {
    if {[info commands $procedure] ne ""} {
        fail "$sdc_file brought in $procedure"
    }
}
check_view_constraints

# -------------------------------------------------------------------
# Slacks against the block's own session
# -------------------------------------------------------------------
write_slacks $view_dir/reports/${view_name}_alone.txt

proc read_slacks {file_name} {
    set file [open $file_name]
    set slacks [string trim [read $file]]
    close $file
    return $slacks
}

set block [read_slacks $view_dir/reports/${view_name}_block.txt]
set alone [read_slacks $view_dir/reports/${view_name}_alone.txt]
# Paths that end inside the block must read as in the block's session.
# An output delay alone is a number, which cannot credit the clock path
# that the launching register shares with the reference register, so
# a path to an output may read tighter alone, never looser.
set faults 0
foreach side {setup hold} {
    foreach kind {internal output} {
        set key ${side}_$kind
        set difference [expr {[dict get $alone $key] - [dict get $block $key]}]
        puts [format "%-5s %-8s block %10.4f ps  alone %10.4f ps  difference %7.4f ps" \
            $side $kind [dict get $block $key] [dict get $alone $key] $difference]
        if {($kind eq "internal" && abs($difference) > 1.0) || ($kind eq "output" && $difference > 1.0)} {
            incr faults
        }
    }
}
if {$faults > 0} {
    fail "$view_name.sdc alone misses the block's own slacks by more than 1 ps, or reads an output looser"
}
puts "PASS $view_name.sdc reads alone with the block's own slacks (outputs no looser)"
