source [file join [file dirname [info script]] setup.tcl]

if {$::env(PLACE_STEP) eq "global"} {
    load_stage 2_3_scan_swap
    set timed [read_constraints]

    # GLOBAL PLACEMENT
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $CELL_PAD_CONB -right $CELL_PAD_CONB
    set options [list -density $PLACE_DENSITY]
    if {$timed && $GPL_TIMING_DRIVEN} {
        lappend options -timing_driven
    }
    if {$GPL_ROUTABILITY_DRIVEN} {
        lappend options -routability_driven
    }
    global_placement {*}$options
    global_connect
    if {$timed} {
        estimate_parasitics -placement
    }
    report_figures 3_1_gpl $timed
    save_stage 3_1_gpl
    exit
}

load_stage 3_2_scan
set timed [read_constraints]

# SRAM PIN DRIVER BUFFERS
# A clkinv_16 keeps the SRAM pin under 0.04 ns at ss only while its own input
# slew stays under about 0.12 ns, and its 38 fF input is too much for a shared
# address net. Each driver therefore gets a buffer of its own in the next row.
foreach pair [sram_driver_pairs] {
    set driver [[lindex $pair 1] getInst]
    set name [$driver getName]
    set box [$driver getBBox]
    set away [expr {[$box yMin] < [[[[lindex $pair 0] getInst] getBBox] yMin] ? -1 : 1}]
    set location [list [um [$box xMin]] [um [expr {[$box yMin] + $away * [$box dy]}]]]
    unset_dont_touch $name
    set buffer [insert_buffer -buffer_cell $DRIVER_BUFFER -load_pins [get_pins $name/A] \
        -location $location -buffer_name ${name}_buffer -net_name ${name}_input]
    set_dont_touch [list $name $buffer]
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the wire inside
# the block does not load the outside driver.
buffer_ports

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_electrical
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $CELL_PAD_CONB -right $CELL_PAD_CONB
detailed_placement
check_placement -verbose

# REPORTS
set report [open $PNR_DIR/reports/place.rpt w]
set distances {}
foreach pair [sram_driver_pairs] {
    lassign $pair sram_pin driver_pin
    set distance [box_gap [$driver_pin getBBox] [$sram_pin getBBox]]
    lappend distances $distance
    puts $report [format "%7.2f %s %s/%s" $distance [[$driver_pin getInst] getName] \
        [[$sram_pin getInst] getName] [[$sram_pin getMTerm] getName]]
}
set largest [tcl::mathfunc::max {*}$distances]
puts $report [format "largest SRAM pin driver distance %.2f um" $largest]
close $report
puts [format "place: largest SRAM pin driver distance %.2f um" $largest]

# Where each unit landed, by the name of its top-level instance
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [regexp {^(u_[a-z0-9_]+)[./]} [$inst getName] -> unit]} {
        set box [$inst getBBox]
        dict lappend units $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set report [open $PNR_DIR/reports/place_units.rpt w]
puts $report [format "%-18s %6s %9s %9s   %s" unit named x_um y_um "x and y of the middle 80%, um"]
dict for {unit points} $units {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set count [llength $points]
    set low [expr {$count / 10}]
    set high [expr {$count - 1 - $count / 10}]
    puts $report [format "%-18s %6d %9.1f %9.1f   %.0f-%.0f %.0f-%.0f" $unit $count \
        [um [lindex $xs [expr {$count / 2}]]] [um [lindex $ys [expr {$count / 2}]]] \
        [um [lindex $xs $low]] [um [lindex $xs $high]] [um [lindex $ys $low]] [um [lindex $ys $high]]]
}
close $report
report_design_area
if {$timed} {
    estimate_parasitics -placement
    report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $PNR_DIR/reports/place_setup.rpt
    report_checks -path_delay max -slack_max 0 -group_path_count 100 -format end >> $PNR_DIR/reports/place_setup.rpt
}
report_figures 3_3_place $timed

save_stage 3_3_place
