source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set previous [expr {$::env(ROUTE_STEP) eq "global" ? "4_1_cts" : "5_1_groute"}]
load_stage $previous
set block [ord::get_db_block]
if {![read_constraints]} {
    error "route: routing is judged on timing and needs the constraints"
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Stops the stage, keeping the rejected database for a look
proc reject {stage reason} {
    write_db $::PNR_DIR/${stage}_rejected.odb
    write_def $::PNR_DIR/${stage}_rejected.def
    error "route: $reason; kept as ${stage}_rejected"
}

if {$::env(ROUTE_STEP) eq "global"} {
    # GLOBAL ROUTE
    # The capacity adjustments are set here and not before placement, where
    # the placer would read them too and pack the cells.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $CELL_PAD_CONB -right $CELL_PAD_CONB
    foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENT {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    file delete $PNR_DIR/reports/groute_congestion.rpt
    global_route -congestion_report_file $PNR_DIR/reports/groute_congestion.rpt -allow_congestion -verbose
    estimate_parasitics -global_routing
    report_figures 5_1_groute_first

    # REPAIR ON THE GLOBAL ROUTES
    # The tree step repaired on placement estimates, which the global routes
    # lengthen, so the long paths are repaired again here.
    if {$GLOBAL_ROUTE_REPAIR} {
        global_route -start_incremental
        if {$SYNCHRONIZERS_HELD} {
            lock_synchronizers 1
        }
        repair_electrical
        repair_timing -setup_margin 0.0 -hold_margin $GLOBAL_ROUTE_HOLD_MARGIN
        detailed_placement
        if {$SYNCHRONIZERS_HELD} {
            lock_synchronizers 0
        }
        global_route -end_incremental
        global_connect
        estimate_parasitics -global_routing
    }

    # ANTENNAS
    # The SRAM inputs carry gate area only in the flow's copy of their LEF,
    # so the nets into them are repaired here too. The repair adds diodes and
    # repeaters, so it comes before the route that is judged below, which is
    # the one that detailed routing starts from.
    repair_antennas $DIODE_CELL -iterations $ANTENNA_ITERATIONS -ratio_margin $ANTENNA_RATIO_MARGIN
    global_connect
    check_placement -verbose
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $DIODE_CELL && ![spares::is_spare $inst]} {
            incr diodes
        }
    }

    # OVERFLOW
    # The report is removed first, and the route's own total decides. The
    # whole design is routed again after the repair, so that the total covers
    # every net.
    set congestion_file $PNR_DIR/reports/groute_congestion.rpt
    file delete $congestion_file
    tee -variable ::route_log [list global_route -congestion_report_file $congestion_file -allow_congestion -verbose]
    puts $::route_log
    if {![regexp -line {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$} $::route_log -> total]} {
        error "route: the global route printed no congestion total"
    }
    if {$total > 0 && ![file exists $congestion_file]} {
        error "route: global routing left $total tracks of overflow and wrote no congestion report"
    }
    # A route with no overflow still writes the markers of the first route
    # into its report, and warns that they are old (GRT-1279). They are not
    # counted then.
    set stale_markers [expr {$total == 0 && [file exists $congestion_file]}]
    if {$stale_markers && ![string match *GRT-1279* $::route_log]} {
        error "route: the route left no overflow, but its congestion report holds markers that it does not call old"
    }
    estimate_parasitics -global_routing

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
    set lines {}
    if {[file exists $congestion_file] && !$stale_markers} {
        set report [open $congestion_file]
        set lines [split [read $report] \n]
        close $report
    }
    foreach line $lines {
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
    if {$overflow != $total} {
        error "route: the congestion report gives $overflow tracks of overflow, the route $total"
    }
    set summary [open $PNR_DIR/reports/groute.rpt w]
    puts $summary "overflow markers $markers, total overflow $overflow tracks, worst $worst tracks on one gcell edge"
    puts $summary "markers within $MACRO_FACE_REACH um of a macro face: [tcl::mathop::+ 0 {*}[dict values $faces]]"
    dict for {face count} $faces {
        puts $summary [format "  %-40s %4d" $face $count]
    }
    close $summary
    puts "route: overflow markers $markers, total overflow $overflow tracks, worst $worst, at macro faces [tcl::mathop::+ 0 {*}[dict values $faces]]"

    # TIMING ON THE GLOBAL ROUTES
    report_checks -path_delay max -corner ss -digits 3 -fields {slew cap fanout} > $PNR_DIR/reports/groute_setup.rpt
    report_checks -path_delay max -corner ss -slack_max 0 -group_path_count 200 -format end >> $PNR_DIR/reports/groute_setup.rpt
    report_checks -path_delay min -corner ff -digits 3 -fields {slew cap fanout} > $PNR_DIR/reports/groute_hold.rpt
    set figures [report_figures 5_1_groute]
    set antennas [check_antennas -report_file $PNR_DIR/reports/groute_antenna.rpt]
    puts "route: $diodes diodes besides the spare cells, $antennas antenna violations left on the global routes"

    # GATE TO DETAILED ROUTING
    if {$overflow > 0} {
        reject 5_1_groute "global routing left $overflow tracks of overflow, $worst on one gcell edge"
    }
    if {[dict get $figures setup_wns_ss] < $ROUTE_SETUP_GATE} {
        reject 5_1_groute "setup at ss is [dict get $figures setup_wns_ss] ns on the global routes, below $ROUTE_SETUP_GATE ns"
    }
    save_stage 5_1_groute
    exit
}

# DETAILED ROUTE
# Signals keep to met1 to met4, since met5 carries the supply straps.
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $PNR_DIR/reports/route_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT -verbose 1

# ROUTING CHECKS
if {![file exists $PNR_DIR/reports/route_drc.rpt]} {
    error "route: the router wrote no violation report"
}
set report [open $PNR_DIR/reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $PNR_DIR/reports/route_antenna.rpt]
puts "route: $markers routing violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
    reject 5_2_route "$markers routing violations and $antennas antenna violations left"
}
save_stage 5_2_route

# The routed layout is timed on extracted parasitics in the ECO stage.
report_figures 5_2_route 0
