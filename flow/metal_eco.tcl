source [file join [file dirname [info script]] setup.tcl]

# The base's final database, after its timing ECO, pad swaps and fill. make has checked its DEF against the base
# record before this stage runs.
read_libraries
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set timed [read_constraints]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set eco_name $::env(ECO_NAME)

# MAP
# Each cell line names the function, the spare cell that carries it, its kind and place, and its pins' nets. A net
# is a base pin's (INSTANCE/PIN, as it stands before any move), a port's (port:NAME, inside its port buffer), the
# spare cluster's tie (tie:0, tie:1) or a new one, which must carry the change's prefix so that a misspelt base net
# stops the stage. A move takes a base pin, or a port's buffer input, off its net onto another.
set new_prefix ${eco_name}_
set gates {}
set moves {}
set stream [open $::env(ECO_MAP)]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - function spare kind x y
            set pins {}
            foreach field [lrange $fields 6 end] {
                lappend pins {*}[split $field =]
            }
            lappend gates [list $function $spare $kind $pins]
        }
        move {
            lappend moves [lrange $fields 1 2]
        }
        default {
            error "metal_eco: cannot read the map line '$line'"
        }
    }
}
close $stream

# The pin of a reference: an instance's pin, or the buffer pin that stands for a port
proc reference_pin {reference} {
    if {[regexp {^port:(.+)$} $reference -> port]} {
        set bterm [$::block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "metal_eco: no port $port"
        }
        set iterms [[$bterm getNet] getITerms]
        set buffer [[lindex $iterms 0] getInst]
        if {[llength $iterms] != 1 || ![regexp {__(clk)?(buf|bufbuf|dlygate|clkdlybuf)[0-9a-z]*_[0-9]+$} [[$buffer getMaster] getName]]} {
            error "metal_eco: the port $port has no buffer of its own"
        }
        return [expr {[$bterm getIoType] eq "INPUT" ? [$buffer getFirstOutput] : [$buffer findITerm A]}]
    }
    if {![regexp {^(.+)/([^/]+)$} $reference -> name pin]} {
        return ""
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_eco: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_eco: $name has no pin $pin"
    }
    return $iterm
}

# Base nets are read before anything is changed.
set nets [dict create]
proc reference_net {reference} {
    if {[dict exists $::nets $reference]} {
        return [dict get $::nets $reference]
    }
    set iterm [reference_pin $reference]
    if {$iterm ne ""} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "metal_eco: $reference is on no net"
        }
        dict set ::nets $reference $net
        return $net
    }
    return ""
}
foreach gate $gates {
    foreach {pin reference} [lindex $gate 3] {
        reference_net $reference
    }
}
foreach move $moves {
    reference_net [lindex $move 0]
}

# A spare's output that already drives a net, as a flop's output drives the next scan input, gives that net to the
# change's name.
foreach gate $gates {
    lassign $gate function name kind pins
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match $spares::prefix* $name]} {
        error "metal_eco: $name is not a spare cell of the layout"
    }
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal_eco: [[$inst getMaster] getName] has no pin $pin"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            if {![string match $new_prefix* $reference]} {
                error "metal_eco: the output $name/$pin may only drive a new net"
            }
            dict set nets $reference [$iterm getNet]
        }
    }
}

set touched [dict create]
proc net_named {reference tie} {
    if {$reference in {tie:0 tie:1}} {
        set pin [expr {$reference eq "tie:0" ? "LO" : "HI"}]
        set iterm [$tie findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            set mark [$tie isDoNotTouch]
            $tie setDoNotTouch 0
            $iterm connect [odb::dbNet_create $::block ${::new_prefix}[$tie getName]_$pin]
            $tie setDoNotTouch $mark
        }
        return [$iterm getNet]
    }
    set net [reference_net $reference]
    if {$net ne ""} {
        return $net
    }
    if {![string match $::new_prefix* $reference]} {
        error "metal_eco: $reference is no base pin, port or tie, and a new net must begin with $::new_prefix"
    }
    set net [odb::dbNet_create $::block $reference]
    dict set ::nets $reference $net
    return $net
}

# The spares and their ties are kept from repair (dont_touch), which also bars changes to their connections. The
# mark is lifted for each change and set again after it.
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    set inst [$iterm getInst]
    set kept [list $inst $net]
    if {$old ne "NULL"} {
        lappend kept $old
    }
    set marks [lmap object $kept { $object isDoNotTouch }]
    foreach object $kept {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
    foreach object $kept mark $marks {
        $object setDoNotTouch $mark
    }
}

set taken {}
foreach gate $gates {
    lassign $gate function name kind pins
    set inst [$block findInst $name]
    if {$name in $taken} {
        error "metal_eco: $name is taken twice"
    }
    set tie NULL
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal] && [string match *__conb_* [[[$other getInst] getMaster] getName]]} {
                set tie [$other getInst]
            }
        }
    }
    if {$tie eq "NULL" && $kind ne "diode"} {
        error "metal_eco: $name has no input on a tie cell, so it is no free spare"
    }
    foreach {pin reference} $pins {
        rewire [$inst findITerm $pin] [net_named $reference $tie]
    }

    # A gate's inputs all come from the map. A flip-flop keeps the clock, reset and scan pins that the base gave
    # it, and only its data input must be named.
    set flop [string match *flop $kind]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [dict exists $pins $pin] || ($flop && $pin ne "D")} continue
        error "metal_eco: the input $pin of $name is left on its tie"
    }
    lappend taken $name
}

foreach move $moves {
    lassign $move reference target
    rewire [reference_pin $reference] [net_named $target ""]
}

# CONNECTIONS
# Every net that the change touches keeps one driver and at least one load, but a tie that has lost them all.
dict for {name net} $touched {
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set cells [lmap iterm [$net getITerms] { [$iterm getInst] getName }]
    if {$drivers == 1 && $loads == 0 && [llength $cells] == 1 && [string match ${spares::prefix}*_tie_* [lindex $cells 0]]} continue
    if {$drivers != 1 || $loads == 0} {
        error "metal_eco: the net $name has $drivers drivers and $loads loads after the change"
    }
}
puts "metal_eco: [llength $taken] spare cells taken, [llength $moves] base pins moved, [dict size $touched] nets touched"

# ROUTING OF THE TOUCHED NETS
# Only the touched nets lose their wires. The cells stay where they are: no repair, legalization, pad swap or fill.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
# The router cures antennas with metal bridges alone (layer changes), since its other cure adds repeaters.
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $PNR_DIR/reports/${eco_name}_route_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT -verbose 1 \
    -bridge_antennas -first_nets [dict keys $touched]

# ROUTING CHECKS
# An antenna that the change breaks is mended in the map, by a layer change or a spare diode.
if {![file exists $PNR_DIR/reports/${eco_name}_route_drc.rpt]} {
    error "metal_eco: the router wrote no violation report"
}
set report [open $PNR_DIR/reports/${eco_name}_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $PNR_DIR/reports/${eco_name}_antenna.rpt]
puts "metal_eco: $markers routing violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
    write_db $PNR_DIR/${eco_name}_rejected.odb
    write_def $PNR_DIR/${eco_name}_rejected.def
    error "metal_eco: $markers routing violations and $antennas antenna violations left; kept as ${eco_name}_rejected"
}

# REPORT
set file [open $PNR_DIR/reports/${eco_name}_map.rpt w]
puts $file [format "%-32s %-28s %9s %9s  %s" spare cell x_um y_um nets]
foreach name $taken {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set nets [lmap iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        string cat [[$iterm getMTerm] getName] = [[$iterm getNet] getName]
    }]
    puts $file [format "%-32s %-28s %9.2f %9.2f  %s" $name [[$inst getMaster] getName] [um $x] [um $y] [join $nets]]
}
puts $file ""
puts $file "touched nets: [lsort [dict keys $touched]]"
close $file
if {$timed} {
    estimate_parasitics -global_routing
}

# FINAL DATABASE, DEF AND NETLIST
save_stage 7_$eco_name
file mkdir [file dirname $::env(FINAL_DEF)] [file dirname $::env(FINAL_NETLIST)]
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [concat $FILL_CELLS [list $TAP_CELL_NAME]] $::env(FINAL_NETLIST)
report_figures 7_$eco_name 0
