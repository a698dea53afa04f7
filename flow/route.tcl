source [file join [file dirname [info script]] setup.tcl]

load_stage 3_3_place
set block [ord::get_db_block]
set timed [read_constraints]

# GLOBAL ROUTE
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $PNR_DIR/reports/groute_congestion.rpt -allow_congestion -verbose

# CONGESTION AT THE MACRO FACES
# Each overflow marker of the congestion report is given to the nearest
# macro face when it lies within reach of it.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set markers 0
set overflow 0
set worst 0
set faces [dict create]
set report [open $PNR_DIR/reports/groute_congestion.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> congestion]} {
        incr overflow $congestion
        set worst [expr {max($worst, $congestion)}]
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        continue
    }
    incr markers
    set nearest {}
    foreach macro $macros {
        lassign $macro name mx0 my0 mx1 my1
        set dx [expr {max(0, $mx0 - $x1, $x0 - $mx1)}]
        set dy [expr {max(0, $my0 - $y1, $y0 - $my1)}]
        set face [expr {$dy >= $dx ? ($y0 >= $my1 ? "north" : "south") : ($x0 >= $mx1 ? "east" : "west")}]
        if {$nearest eq {} || $dx + $dy < [lindex $nearest 0]} {
            set nearest [list [expr {$dx + $dy}] "$name $face"]
        }
    }
    if {[lindex $nearest 0] <= $MACRO_FACE_REACH} {
        dict incr faces [lindex $nearest 1]
    }
}
close $report
set summary [open $PNR_DIR/reports/groute.rpt w]
puts $summary "overflow markers $markers, total overflow $overflow tracks, worst $worst tracks on one gcell edge"
puts $summary "markers within $MACRO_FACE_REACH um of a macro face: [tcl::mathop::+ 0 {*}[dict values $faces]]"
dict for {face count} $faces {
    puts $summary [format "  %-40s %4d" $face $count]
}
close $summary
puts "route: overflow markers $markers, total overflow $overflow tracks, worst $worst, at macro faces [tcl::mathop::+ 0 {*}[dict values $faces]]"

if {$timed} {
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
}

save_stage 3_4_groute
