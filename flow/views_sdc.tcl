# ===================================================================
# views_sdc.tcl - stand-alone constraints of one mode and corner
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/views_common.tcl

# -------------------------------------------------------------------
# Block timing with the committed constraints
# -------------------------------------------------------------------
set rules [open_view_layout]

set ::clock_tree_built 1
set source_dir [file normalize $flow_dir/../constraints]
set sdc_file $source_dir/lusaka_crs_$mode.sdc
read_constraints
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $rules -for_timing
check_view_constraints
write_slacks $view_dir/reports/${view_name}_block.txt

# -------------------------------------------------------------------
# Port delays as numbers
# -------------------------------------------------------------------

# The committed port delays count from the rising clock at one register,
# given by -reference_pin. A launch from an input takes the register's
# late arrival and a capture at an output its early arrival for setup,
# and the other way round for hold, so each side gets its own number.
proc reference_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
    foreach line [split $text "\n"] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
            return [list $early $late]
        }
    }
    fail "no rising $clock arrival at $pin"
}

set raw_file $view_dir/sdc/${view_name}_written.sdc
write_sdc -digits 6 $raw_file
set input [open $raw_file]
set written [split [string trimright [read $input]] "\n"]
close $input

set references {}
set lines {}
set delay_pattern {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\]) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
foreach line $written {
    if {![regexp $delay_pattern $line -> command direction delay head clock options pin ports]} {
        if {[string match *reference_pin* $line]} {
            fail "reference pin left in: $line"
        }
        lappend lines $line
        continue
    }
    if {[string match *-clock_fall* $options]} {
        fail "port delay on a falling clock edge: $line"
    }
    lassign [reference_arrival $pin $clock] early late
    dict set references $pin [list $clock $early $late]
    set sides [regexp -all -inline -- {-m(?:in|ax)} $options]
    if {[llength $sides] == 0} {
        set sides {-min -max}
    }
    foreach side $sides {
        set late_side [expr {($side eq "-max") == ($direction eq "input")}]
        set arrival [expr {$late_side ? $late : $early}]
        set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        set rest [regsub -all -- {-m(?:in|ax) } $options ""]
        lappend lines [format "%s %.6f %s %s %s%s" $command $value $head $side $rest $ports]
    }
}

set output_file $view_dir/$view_name.sdc
set output [open $output_file w]
puts $output "# $view_name.sdc: from lusaka_crs_$mode.sdc and lusaka_crs_ports.sdc, mode $mode, corner $kit_name"
dict for {pin reference} $references {
    lassign $reference clock early late
    puts $output [format "# %s port delays count from %s, rising at %.3f ps early and %.3f ps late" \
        $clock $pin $early $late]
}
puts $output [join $lines "\n"]
close $output
file delete $raw_file

# No sign-off procedure left
set output [open $output_file]
set text [read $output]
close $output
foreach word {source at_mean_arrival mean_clock_arrival reference_pin} {
    if {[regexp -line "^\[^#\]*\\m$word\\M" $text]} {
        fail "$output_file still holds $word"
    }
}
puts "constraints: $output_file"

set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "constraints of %s done in %.1f s" $view_name $seconds]
