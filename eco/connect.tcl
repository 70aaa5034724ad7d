# ===================================================================
# connect.tcl - register-port reset ECO, connection changes
# ===================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set base_db   $::env(ECO_BASE_DB)
set base_sum  ""
foreach line [split [exec cat $::env(ECO_BASE_MD5)] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        set base_sum [lindex $line 0]
        break
    }
}
set eco_build $build
file mkdir $eco_build/reports
set report [open $eco_build/reports/connect.txt w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

# -------------------------------------------------------------------
# Base: release 2.0 as signed off
# -------------------------------------------------------------------

# The database must write the DEF of run 017 byte for byte, else the
# frozen check would compare the ECO with a layout never signed off
open_libraries 0
read_db $base_db
write_def $eco_build/base.def
set written_sum [lindex [exec md5sum $eco_build/base.def] 0]
if {$written_sum ne $base_sum} {
    fail "base database writes DEF $written_sum, release 2.0 is $base_sum"
}
note "base: $base_db, DEF checksum $written_sum as release 2.0"

set block [ord::get_db_block]

# -------------------------------------------------------------------
# Netlist queries
# -------------------------------------------------------------------
proc driver_of {net} {
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc input_iterms {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Driver of a net through buffers and hold delay cells
proc source_gate {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        set inputs [input_iterms $inst]
        if {[llength $inputs] != 1 || ![string match BUF* [master_of $inst]]} {
            return $inst
        }
        set net [[lindex $inputs 0] getNet]
    }
    return "NULL"
}

# Output net of a register's inverted output, and of its inverter
proc register_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            lappend nets $net
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {[$load isInputSignal] && [string match INV* [master_of $load_inst]]} {
                    foreach out [$load_inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend nets [$out getNet]
                        }
                    }
                }
            }
        }
    }
    return $nets
}

proc single_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] registers match $pattern, expected one"
    }
    return [lindex $found 0]
}

# -------------------------------------------------------------------
# Held fields and their select gates
# -------------------------------------------------------------------

# The write flag, address and data registers of the register port. Each
# data pin is fed through buffers by a gate of two AND terms, one with
# the register's own output (hold) and one with the port pin (load).
set field_pattern {^u_regs\.access_(write|addr|low|nbr_thr)}
set fields {}
foreach inst [$block getInsts] {
    if {[regexp $field_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend fields $inst
    }
}
if {[llength $fields] != 17} {
    fail "[llength $fields] held-field registers found, expected 17"
}

set hold_nets [dict create]
set load_nets [dict create]
foreach field $fields {
    set gate [source_gate [[$field findITerm D] getNet]]
    if {$gate eq "NULL"} {
        fail "no select gate before [$field getName]"
    }
    set own [register_nets $field]
    set terms [dict create]
    foreach iterm [input_iterms $gate] {
        dict lappend terms [string index [[$iterm getMTerm] getName] 0] [$iterm getNet]
    }
    if {[dict size $terms] != 2} {
        fail "select gate [$gate getName] ([master_of $gate]) has not two AND terms"
    }
    set hold_term ""
    dict for {term nets} $terms {
        foreach net $nets {
            if {$net in $own} {
                set hold_term $term
            }
        }
    }
    if {$hold_term eq ""} {
        fail "select gate [$gate getName] does not read [$field getName]"
    }
    dict for {term nets} $terms {
        foreach net $nets {
            if {$net in $own} {
                continue
            }
            if {$term eq $hold_term} {
                dict incr hold_nets [$net getName]
            } else {
                dict incr load_nets [$net getName]
            }
        }
    }
}

# The enables are the nets that every select gate shares
proc common_net {counts what} {
    set common {}
    dict for {name count} $counts {
        if {$count == 17} {
            lappend common $name
        }
    }
    if {[llength $common] != 1} {
        fail "[llength $common] $what nets are common to the 17 select gates, expected one"
    }
    return [[ord::get_db_block] findNet [lindex $common 0]]
}
set hold_net [common_net $hold_nets hold]
set load_net [common_net $load_nets load]

# -------------------------------------------------------------------
# Planned gates
# -------------------------------------------------------------------
set reset_register   [single_register {^u_reg_reset\.reset\$}]
set request_register [single_register {^u_regs\.request\$}]
set reset_nets       [register_nets $reset_register]
set request_nets     [register_nets $request_register]
set request_pin_net  [[[$block findBTerm reg_req] getNet] getName]

# Hold select: an AOI21 of the request register, reg_req and the
# register-port reset, driving the 17 select gates and nothing else
set hold_driver [driver_of $hold_net]
set hold_gate [$hold_driver getInst]
if {![string match AOI21* [master_of $hold_gate]]} {
    fail "hold select [$hold_gate getName] is [master_of $hold_gate], planned an AOI21"
}
if {[llength [$hold_net getITerms]] != 18} {
    fail "hold select net [$hold_net getName] has [expr {[llength [$hold_net getITerms]] - 1}] loads, planned 17"
}
set pin_request [$hold_gate findITerm A1]
set pin_enable  [$hold_gate findITerm A2]
set pin_reset   [$hold_gate findITerm B]
if {[$pin_request getNet] ni $request_nets} {
    fail "[pin_name $pin_request] does not read the request register"
}
set enable_net [$pin_enable getNet]
set enable_source [driver_of $enable_net]
if {[$enable_net getName] ne $request_pin_net
    && ($enable_source eq "NULL" || ![string match BUF* [master_of [$enable_source getInst]]]
        || [[[lindex [input_iterms [$enable_source getInst]] 0] getNet] getName] ne $request_pin_net)} {
    fail "[pin_name $pin_enable] does not read reg_req"
}
if {[$pin_reset getNet] ni $reset_nets} {
    fail "[pin_name $pin_reset] does not read the register-port reset"
}

# Load select: the AND of the reset's inverse, the request register's
# inverse and reg_req
set load_gate [[driver_of $load_net] getInst]
set load_inputs [lmap iterm [input_iterms $load_gate] {$iterm getNet}]
if {![string match AND3* [master_of $load_gate]] || [llength $load_inputs] != 3
    || [lindex $load_inputs 0] ni $reset_nets || [lindex $load_inputs 1] ni $request_nets
    || [lindex $load_inputs 2] ne [$pin_enable getNet]} {
    fail "load select [$load_gate getName] is not the AND of the reset's inverse, the request's inverse and reg_req"
}

# Spare cells stay as release 2.0 left them, inputs on their tie nets
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
        continue
    }
    foreach iterm [input_iterms $inst] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] ne "CLK" && ![string match spare_*_low_* [$net getName]]} {
            fail "spare [$inst getName] is in use: [pin_name $iterm] on [$net getName]"
        }
    }
}

# -------------------------------------------------------------------
# Connection changes
# -------------------------------------------------------------------

# A2 and B move from reg_req and the reset to the load select, so the
# hold select becomes NOT(load select) and the fields keep their value
# through a register-port reset
set changes [list \
    [list $pin_enable [$pin_enable getNet] $load_net] \
    [list $pin_reset  [$pin_reset getNet]  $load_net]]

set removed [open $eco_build/removed_pins.txt w]
foreach change $changes {
    lassign $change iterm old_net new_net
    set box [$iterm getBBox]
    puts $removed "[$old_net getName] [pin_name $iterm] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    $iterm disconnect
    $iterm connect $new_net
    note [format "%-14s %-22s from %-12s to %s" connection [pin_name $iterm] [$old_net getName] [$new_net getName]]
}
close $removed

set eco_nets {}
foreach change $changes {
    foreach net [lrange $change 1 2] {
        if {[$net getName] ni $eco_nets} {
            lappend eco_nets [$net getName]
        }
    }
}
note [format "hold select %s (%s), load select %s (%s)" [$hold_gate getName] \
    [master_of $hold_gate] [$load_gate getName] [master_of $load_gate]]
note "nets changed: [join $eco_nets { }]"
set select_file [open $eco_build/hold_select.txt w]
puts $select_file [pin_name $hold_driver]
close $select_file
set nets_file [open $eco_build/eco_nets.txt w]
puts $nets_file [join $eco_nets "\n"]
close $nets_file

close $report
save_stage connect
