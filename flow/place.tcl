source [file join [file dirname [info script]] setup.tcl]

if {$::env(PLACE_STEP) eq "global"} {
    load_stage 2_3_scan_swap
    set timed [read_constraints]

    # GUIDES
    # Left free, the placer pulled the burst analyzer into the spine, whose
    # channels beside the previous-H SRAM then overflowed in global routing.
    # Global placement alone keeps it in the north of the west region, beside
    # the receive FIFO that feeds it. The guide is removed before legalization,
    # so that repair and clock buffers are not bound by it.
    set block [ord::get_db_block]
    set groups {}
    foreach {name units box} $PLACE_GUIDES {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $GUIDE_TYPE
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
        lappend groups [list [odb::dbGroup_create $region $name] $region $units [expr {($x1 - $x0) * ($y1 - $y0)}]]
    }
    set padded {}
    dict for {inst unit} [cell_units] {
        foreach group $groups {
            if {$unit in [lindex $group 2]} {
                [lindex $group 0] addInst $inst
            }
        }
        if {$unit in $PADDED_UNITS} {
            lappend padded [$inst getName]
        }
    }
    foreach group $groups {
        lassign $group handle region units box_area
        set area 0.0
        foreach inst [$handle getInsts] {
            set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        }
        puts [format "place: %s, %d cells of %.0f um2 guided into %.0f um2" [$handle getName] \
            [llength [$handle getInsts]] $area $box_area]
    }

    # PADDING
    # The correction NCO's and the rotators' logic is dense in pins, and its
    # own nets overflowed the channel north of the previous-H SRAM.
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left $UNIT_PADDING -right $UNIT_PADDING
    }
    puts "place: [llength $padded] cells of $PADDED_UNITS padded by $UNIT_PADDING sites"

    # GLOBAL PLACEMENT
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $CELL_PAD_CONB -right $CELL_PAD_CONB
    set options [list -density $PLACE_DENSITY]
    if {$timed && $GPL_TIMING_DRIVEN} {
        lappend options -timing_driven
    }
    if {$GPL_ROUTABILITY_DRIVEN} {
        lappend options -routability_driven
    }
    # The nets between synchronizer stages are kept from the repair that timing-driven placement runs. A repair
    # inverter on a first stage's output could not be taken off again (release 1.2.1 only met buffers there).
    keep_synchronizers 0 1
    global_placement {*}$options
    keep_synchronizers 0 0
    foreach group $groups {
        odb::dbGroup_destroy [lindex $group 0]
        odb::dbRegion_destroy [lindex $group 1]
    }
    global_connect

    # SYNCHRONIZER STAGES
    # Any buffer that is still found on a net between stages is taken out and its loads are joined to that net again.
    set unbuffered 0
    foreach stages [synchronizers] {
        foreach inst [lrange $stages 0 end-1] {
            set net [[$inst findITerm Q] getNet]
            while 1 {
                set buffer ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
                        set buffer [$iterm getInst]
                        break
                    }
                }
                if {$buffer eq ""} break
                if {[string match *inv* [[$buffer getMaster] getName]]} {
                    error "place: [$buffer getName] inverts the net [$net getName] between synchronizer stages"
                }
                set out [[$buffer getFirstOutput] getNet]
                if {[llength [$out getBTerms]]} {
                    error "place: [$buffer getName] on the net [$net getName] between synchronizer stages drives a port"
                }
                set loads [lmap iterm [$out getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $out
                foreach iterm $loads {
                    $iterm connect $net
                }
                incr unbuffered
            }
        }
    }
    puts "place: $unbuffered buffers taken off the nets between synchronizer stages"

    # Each synchronizer's stages are stacked in a column, one stage a row, with the last stage in the row nearest
    # the place that global placement gave it and the others in the rows towards the first stage. The last stage
    # stays near its place because it feeds the domain's logic. The first stage's input is a crossing with no logic,
    # bounded by a set_max_delay of a core period, and takes the longer wire. The taps stand 27.6 um apart in every
    # row, which is less than three stages side by side in one row. Each column is put on free sites between the
    # taps, so that the stages can stay where they are through legalization, and the scan chains are stitched along
    # them.
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set rows_by_y [dict create]
    foreach row [$block getRows] {
        dict lappend rows_by_y [[$row getBBox] yMin] $row
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    proc stack_row {x y width} {
        if {![dict exists $::rows_by_y $y]} {
            return ""
        }
        foreach row [dict get $::rows_by_y $y] {
            set box [$row getBBox]
            if {$x < [$box xMin] || $x + $width > [$box xMax] || ($x - [$box xMin]) % $::site} continue
            if {[dict exists $::taken $y]} {
                foreach span [dict get $::taken $y] {
                    if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                        return ""
                    }
                }
            }
            return $row
        }
        return ""
    }
    set stacked 0
    foreach stages [synchronizers] {
        set count [llength $stages]
        lassign [[lindex $stages end] getLocation] x0 y0
        set core [$block getCoreArea]
        set last_row [expr {round(double($y0 - [$core yMin]) / $row_height)}]
        lassign [[lindex $stages 0] getLocation] x_first y_first
        set directions [expr {$y_first > $y0 ? {1 -1} : {-1 1}}]
        set x0 [expr {[$core xMin] + ($x0 - [$core xMin]) / $site * $site}]
        set spots {}
        foreach direction $directions {
            for {set step 0} {$step < 200 && ![llength $spots]} {incr step} {
                foreach x [list [expr {$x0 + $step * $site}] [expr {$x0 - $step * $site}]] {
                    set spots {}
                    for {set i 0} {$i < $count} {incr i} {
                        set y [expr {[$core yMin] + ($last_row + $direction * ($count - 1 - $i)) * $row_height}]
                        set row [stack_row $x $y [[[lindex $stages $i] getMaster] getWidth]]
                        if {$row eq ""} break
                        lappend spots [list $x $y $row]
                    }
                    if {[llength $spots] == $count} break
                    set spots {}
                }
            }
            if {[llength $spots]} break
        }
        if {![llength $spots]} {
            error [format "place: no free column near %s at %.1f %.1f um for its synchronizer's stages" \
                [[lindex $stages end] getName] [expr {double($x0) / [$block getDbUnitsPerMicron]}] \
                [expr {double($y0) / [$block getDbUnitsPerMicron]}]]
        }
        foreach inst $stages spot $spots {
            lassign $spot x y row
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set box [$inst getBBox]
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
        incr stacked
    }
    puts "place: $stacked synchronizers stacked, stages at most [format %.2f [synchronizer_gap]] um apart"

    # SPARE CELLS
    spares::insert

    if {$timed} {
        estimate_parasitics -placement
    }
    report_figures 3_1_gpl $timed
    save_stage 3_1_gpl
    exit
}

load_stage 3_2_scan
set timed [read_constraints]

# SRAM PIN DRIVER INPUTS
# A clkinv_16 keeps the SRAM pin under 0.04 ns at ss only while its own input
# edge is sharp, and a buffer's rising output is too slow for its 38 fF input.
# Each driver therefore gets a chain of its own in the next row: a buffer that
# takes it off the shared address net, then two inverters, which keep the
# driven polarity.
set block [ord::get_db_block]
if {[llength [lsearch -all $DRIVER_INPUT_CELLS *inv*]] % 2} {
    error "place: the SRAM pin driver input chain $DRIVER_INPUT_CELLS inverts"
}
foreach pair [sram_driver_pairs] {
    set driver [[lindex $pair 1] getInst]
    set name [$driver getName]
    set box [$driver getBBox]
    set away [expr {[$box yMin] < [[[[lindex $pair 0] getInst] getBBox] yMin] ? -1 : 1}]
    set x [$box xMin]
    set y [expr {[$box yMin] + $away * [$box dy]}]
    unset_dont_touch $name

    set net [get_nets -of_objects [get_pins $name/A]]
    disconnect_pin $net [get_pins $name/A]
    set chain {}
    foreach cell $DRIVER_INPUT_CELLS {
        set stage ${name}_input_[llength $chain]
        make_instance $stage $cell
        connect_pin $net $stage/A
        make_net ${stage}_out
        set net ${stage}_out
        connect_pin $net [get_pins -of_objects [get_cells $stage] -filter "direction == output"]
        lappend chain $stage
    }
    connect_pin $net $name/A

    foreach stage [lreverse $chain] {
        set inst [$block findInst $stage]
        $inst setLocation $x $y
        $inst setOrient [expr {[$driver getOrient] eq "R0" ? "MX" : "R0"}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    set_dont_touch [concat $name $chain]
}

# SYNCHRONIZERS KEPT
# From here on no repair may buffer, invert or resize a synchronizer's stages or the nets between them. The scan
# chains are stitched by now, and their scan inputs hang on those nets directly.
keep_synchronizers 1 1

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the wire inside
# the block does not load the outside driver.
buffer_ports

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_electrical
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $CELL_PAD_CONB -right $CELL_PAD_CONB
legalize_around_synchronizers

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
set gap [synchronizer_gap]
set report [open $PNR_DIR/reports/place.rpt a]
puts $report [format "largest synchronizer stage gap %.2f um" $gap]
close $report
puts [format "place: largest synchronizer stage gap %.2f um" $gap]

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
spares::report 3_3_place
if {$timed} {
    estimate_parasitics -placement
    report_checks -path_delay max -digits 3 -fields {slew cap fanout} > $PNR_DIR/reports/place_setup.rpt
    report_checks -path_delay max -slack_max 0 -group_path_count 100 -format end >> $PNR_DIR/reports/place_setup.rpt
}
report_figures 3_3_place $timed

save_stage 3_3_place
