source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. .. flow units.tcl]

load_stage [expr {[info exists ::env(ROUTE_ROOM_STAGE)] ? $::env(ROUTE_ROOM_STAGE) : "5_1_groute"}]
if {![read_constraints]} {
    error "route_room: the global route is timed, and needs the constraints"
}
set block [ord::get_db_block]
set out_dir $::env(ROUTE_ROOM_DIR)
file mkdir $out_dir
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# UNIT OF EVERY NET
# A net belongs to the unit of its driver, a port's net to the port.
set units [cell_units]
proc net_unit {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        return unknown
    }
    if {[llength [$net getBTerms]]} {
        return port
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [expr {[dict exists $::units $inst] ? [dict get $::units $inst] : "other"}]
        }
    }
    return undriven
}

# CAPACITY TAKEN AWAY
# The flow's route is repeated with every layer's capacity cut by a further share. Routing the same layout again
# left up to 3 tracks of overflow where the flow's own route had none, so the room is the largest cut up to which no
# cut leaves more than the tolerance. The first markers show where the last tracks are.
set cuts {0.00 0.01 0.02 0.03 0.04 0.06 0.08}
set tolerance 2
set minimum 0.04
set summary [open $out_dir/route_room.txt w]
set room none
set within 1
foreach cut $cuts {
    foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENT {
        set_global_routing_layer_adjustment $layer [expr {$adjustment + $cut}]
    }
    set report $out_dir/congestion_$cut.rpt
    file delete $report
    tee -variable log [list global_route -allow_congestion -verbose -congestion_report_file $report]
    if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+([0-9]+)\s*/\s*([0-9]+)\s*/\s*([0-9]+)\s*$} $log -> horizontal vertical total]} {
        error "route_room: the global route at a cut of $cut printed no congestion total"
    }
    set line [format "cut %.2f: overflow %d tracks (worst %d horizontal, %d vertical)" $cut $total $horizontal $vertical]
    if {$total > $tolerance} {
        set within 0
    } elseif {$within} {
        set room $cut
    }
    puts $summary $line
    puts "route_room: $line"
    if {$total == 0 || ![file exists $report]} continue

    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach marker [regexp -all -inline {violation type: [^\n]*\n\s*srcs:[^\n]*\n\s*comment:[^\n]*\n\s*bbox = [^\n]*} $text] {
        regexp {violation type: (\S+)} $marker -> direction
        regexp {srcs: ([^\n]*)} $marker -> sources
        regexp {capacity:([0-9]+) usage:([0-9]+)} $marker -> capacity usage
        regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> x0 y0 x1 y1
        set by_unit [dict create]
        foreach source $sources {
            regsub {^net:} $source {} name
            dict incr by_unit [net_unit [string map {\\ {}} $name]]
        }
        set counts [lmap {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] { string cat $unit " " $count }]
        puts $summary [format "  %-10s (%7.1f %7.1f) capacity %2d usage %2d nets by unit: %s" $direction $x0 $y0 $capacity $usage [join $counts {, }]]
    }
}
puts $summary "room: $room, the largest cut up to which no cut left more than $tolerance tracks of overflow"
close $summary
puts "route_room: the room is a cut of $room, up to which no cut left more than $tolerance tracks of overflow"
if {$room eq "none" || $room < $minimum} {
    puts "route_room: FAILED, the room is below a cut of $minimum"
    exit 1
}
puts "route_room: PASSED, at least a cut of $minimum"
