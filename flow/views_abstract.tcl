# ===================================================================
# views_abstract.tcl - abstract pins against netlist and models
# ===================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl

set view_dir $::env(VIEW_DIR)
set faults {}

# -------------------------------------------------------------------
# Technology and abstract alone
# -------------------------------------------------------------------
set_thread_count $threads
read_lef $tech_lef
read_lef $view_dir/lusaka_crs.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    fail "the abstract holds no block $design"
}
set width  [$master getWidth]
set height [$master getHeight]
puts [format "abstract %s: %.3f x %.3f um, %d pins" $design [um $width] [um $height] \
    [llength [$master getMTerms]]]

# -------------------------------------------------------------------
# Netlist ports
# -------------------------------------------------------------------
set netlist [open $view_dir/lusaka_crs.v]
set ports {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^\s*wire\M} $line]} {
        break
    }
}
close $netlist
if {[dict size $ports] == 0} {
    fail "no ports found in $view_dir/lusaka_crs.v"
}

# -------------------------------------------------------------------
# Pins on their edges
# -------------------------------------------------------------------

# The floorplan places pins by edge pattern, and clk within its span at
# the middle of the south edge
set edge_names {left west right east top north bottom south}
proc expected_edge {name} {
    global pin_edges
    dict for {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $edge
            }
        }
    }
    return ""
}

set counts {}
dict for {name direction} $ports {
    set term [$master findMTerm $name]
    if {$term eq "NULL"} {
        lappend faults "$name has no pin in the abstract"
        continue
    }
    if {[string tolower [$term getIoType]] ne $direction} {
        lappend faults "$name is [string tolower [$term getIoType]] in the abstract, $direction in the netlist"
    }
    set edge [expected_edge $name]
    if {$edge eq ""} {
        lappend faults "$name matches no edge pattern of the floorplan"
        continue
    }
    set layer [expr {$edge in {left right} ? $pin_layers_h : $pin_layers_v}]
    set shapes 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            incr shapes
            set on_edge [dict create left [expr {[$box xMin] == 0}] right [expr {[$box xMax] == $width}] \
                bottom [expr {[$box yMin] == 0}] top [expr {[$box yMax] == $height}]]
            if {![dict get $on_edge $edge]} {
                lappend faults [format "%s at (%.3f %.3f) is not on the %s edge" $name \
                    [um [$box xMin]] [um [$box yMin]] [dict get $edge_names $edge]]
            }
            if {[[$box getTechLayer] getName] ne $layer} {
                lappend faults "$name is on [[$box getTechLayer] getName], not $layer"
            }
            if {$name eq "clk"} {
                set offset [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2.0}]] - [um $width] / 2.0)}]
                if {$offset > $clock_pin_span / 2} {
                    lappend faults [format "clk lies %.2f um from the middle of the south edge" $offset]
                }
            }
        }
    }
    if {$shapes == 0} {
        lappend faults "$name has no shape in the abstract"
    }
    dict incr counts [dict get $edge_names $edge]
}
puts "pins by edge: $counts"

# Signal pins that the netlist does not have
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $ports [$term getName]]} {
        lappend faults "[$term getName] is a pin of the abstract only"
    }
}

# -------------------------------------------------------------------
# Timing models
# -------------------------------------------------------------------
set models [lsort [glob -nocomplain $view_dir/${design}_*_*.lib]]
if {[llength $models] != 4} {
    fail "expected four timing models in $view_dir, found [llength $models]"
}
foreach model $models {
    read_liberty $model
    set library [file rootname [file tail $model]]
    set model_ports {}
    foreach pin [get_lib_pins $library/$design/*] {
        dict set model_ports [get_name $pin] [get_property $pin direction]
    }
    dict for {name direction} $ports {
        if {![dict exists $model_ports $name]} {
            lappend faults "$name is missing from $library"
        } elseif {[dict get $model_ports $name] ne $direction} {
            lappend faults "$name is [dict get $model_ports $name] in $library, $direction in the netlist"
        }
    }
    foreach name [dict keys $model_ports] {
        if {![dict exists $ports $name]} {
            lappend faults "$name is a port of $library only"
        }
    }
    puts "$library: [dict size $model_ports] ports"
}

# -------------------------------------------------------------------
# Verdict
# -------------------------------------------------------------------
foreach fault [lrange $faults 0 19] {
    puts $fault
}
if {[llength $faults] > 0} {
    fail "[llength $faults] faults in the abstract or the models"
}
puts "PASS abstract: [dict size $ports] ports on their edges, as in the four timing models"
