source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 5_2_route
set block [ord::get_db_block]
if {![read_constraints]} {
    error "eco: the fixes come from timing and need the constraints"
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set signoff_dir [expr {[info exists ::env(ECO_SIGNOFF)] ? $::env(ECO_SIGNOFF) : ""}]

# PARASITICS
# Extracted from the routed layout as sign-off extracts, which fit this
# database exactly. Sign-off judges the final layout, which an earlier round
# of this stage may have changed, and its parasitics of a split net are wrong
# for the net before the split.
foreach {corner rules} $RCX_RULES {
    read_spef -corner $corner $PNR_DIR/spef/5_2_route_$corner.spef
}
report_figures 5_2_route_extracted

# LIST OF FIXES
# Each failing endpoint as {side pin slack}, and each pin over its slew or
# capacitance limit. The flow's own reports of the functional mode are
# always written and read, since the sign-off run may have judged a layout
# that an earlier ECO had already changed. Sign-off's tables and reports add
# every mode at every corner.
proc violators {report} {
    set pins {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    return $pins
}

set fixes {}
foreach {side corner} {max ss min ff min ss} {
    set report $PNR_DIR/reports/eco_[expr {$side eq "max" ? "setup" : "hold"}]_$corner.rpt
    report_checks -path_delay $side -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
        -format end -digits 4 -no_line_splits > $report
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
            lappend fixes [list $side $pin $slack]
        }
    }
    close $file
}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators -no_line_splits > $PNR_DIR/reports/eco_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
set electrical [violators $PNR_DIR/reports/eco_electrical.rpt]

if {$signoff_dir ne ""} {
    set tables [glob -nocomplain $signoff_dir/timing/*/*/sta.tsv]
    if {![llength $tables]} {
        error "eco: no timing tables under $signoff_dir/timing"
    }
    foreach table $tables {
        set file [open $table]
        foreach line [split [read $file] \n] {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "slack"} {
                continue
            }
            lassign $fields - side role port slack pin
            if {$slack < 0.0 && $role in {setup hold} && !$port} {
                lappend fixes [list $side $pin $slack]
            }
        }
        close $file
        foreach kind {max_slew max_capacitance} {
            set report [file join [file dirname $table] $kind.rpt]
            if {![file exists $report]} {
                error "eco: no $kind report beside $table"
            }
            lappend electrical {*}[violators $report]
        }
    }
}
set electrical [lsort -unique $electrical]

# The worst slack of each endpoint and side. A hold miss beyond what one
# delay cell gives is left for the report, since it points at the
# constraints or the tree rather than at a missing cell.
set worst [dict create]
foreach fix $fixes {
    lassign $fix side pin slack
    if {![dict exists $worst $side $pin] || $slack < [dict get $worst $side $pin]} {
        dict set worst $side $pin $slack
    }
}
set setup_ends [expr {[dict exists $worst max] ? [dict get $worst max] : {}}]
set hold_ends {}
set hold_left {}
if {[dict exists $worst min]} {
    dict for {pin slack} [dict get $worst min] {
        if {-$slack > $ECO_HOLD_LIMIT} {
            dict set hold_left $pin $slack
        } else {
            dict set hold_ends $pin $slack
        }
    }
}
puts "eco: [dict size $setup_ends] setup and [dict size $hold_ends] hold endpoints to fix,\
    [dict size $hold_left] hold endpoints beyond $ECO_HOLD_LIMIT ns left, [llength $electrical] pins over a limit"
set file [open $PNR_DIR/reports/eco_fixes.txt w]
dict for {pin slack} $setup_ends {
    puts $file "setup $pin $slack"
}
dict for {pin slack} $hold_ends {
    puts $file "hold $pin $slack"
}
dict for {pin slack} $hold_left {
    puts $file "hold_left $pin $slack"
}
foreach pin $electrical {
    puts $file "limit $pin"
}
close $file

# SCHEDULED CLOCK PADS
# Each pin of an offset group hangs on the tree through a pad cell that the tree step chose on placement estimates.
# Routed, a pin can come out near an edge of its band, so a pad whose pin keeps less than the margin inside the band
# at either corner takes the pad cell that leaves the most. Swapped pads are routed again like any resized cell.
source $::SKEW_SCHEDULE
proc clock_arrival {pin clock corner} {
    set option [expr {[info commands ::sta::scenes] ne "" ? "-scene" : "-corner"}]
    sta::with_output_to_variable text [list report_arrival $option $corner -digits 5 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
        error "eco: no rising $clock arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2.0}
}
proc band_margin {pins clock target means} {
    set margin 1e9
    foreach pin $pins {
        dict for {corner mean} $means {
            set offset [expr {[clock_arrival $pin $clock $corner] - $mean}]
            set margin [expr {min($margin, $::ECO_CLOCK_BAND - abs($offset - $target))}]
        }
    }
    return $margin
}
set pad_swaps {}
dict for {group spec} $skew_schedule {
    set target [dict get $spec target]
    if {$target == 0} {
        continue
    }
    set clock [dict get $spec clock]
    set means {}
    foreach {corner rules} $RCX_RULES {
        set sum 0.0
        set registers [all_registers -clock $clock -edge_triggered -clock_pins]
        foreach pin $registers {
            set sum [expr {$sum + [clock_arrival $pin $clock $corner]}]
        }
        dict set means $corner [expr {$sum / [llength $registers]}]
    }
    foreach pin [uplevel #0 [dict get $spec query]] {
        set name [get_full_name $pin]
        set margin [band_margin [list $pin] $clock $target $means]
        if {$margin >= $ECO_CLOCK_MARGIN} {
            puts [format "eco: %-40s %.3f ns inside its band" $name $margin]
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set pad ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set pad [$iterm getInst]
            }
        }
        if {$pad eq "" || [[$pad getMaster] getName] ni $ECO_CLOCK_PAD_CELLS} {
            error "eco: $name keeps $margin ns inside its band and is driven by no pad cell"
        }
        set original [[$pad getMaster] getName]
        set best [list $original $margin]
        $pad setDoNotTouch 0
        foreach cell $ECO_CLOCK_PAD_CELLS {
            $pad swapMaster [[ord::get_db] findMaster $cell]
            set trial [band_margin [list $pin] $clock $target $means]
            if {$trial > [lindex $best 1]} {
                set best [list $cell $trial]
            }
        }
        $pad swapMaster [[ord::get_db] findMaster $original]

        # FALLBACK PADS
        # Where no listed pad keeps the pin inside its band, a stronger buffer is tried.
        if {[lindex $best 1] < 0.0} {
            foreach cell $ECO_CLOCK_FALLBACK_CELLS {
                $pad swapMaster [[ord::get_db] findMaster $cell]
                set trial [band_margin [list $pin] $clock $target $means]
                if {$trial > [lindex $best 1]} {
                    set best [list $cell $trial]
                }
            }
            $pad swapMaster [[ord::get_db] findMaster $original]
        }
        $pad setDoNotTouch 1
        puts [format "eco: %-40s %.3f ns inside its band with %s, %.3f ns with %s" $name $margin $original \
            [lindex $best 1] [lindex $best 0]]
        if {[lindex $best 0] ne $original} {
            lappend pad_swaps [list $pad [lindex $best 0]]
        }
    }
}
set file [open $PNR_DIR/reports/eco_fixes.txt a]
foreach swap $pad_swaps {
    puts $file "pad [[lindex $swap 0] getName] [lindex $swap 1]"
}
close $file

if {![dict size $setup_ends] && ![dict size $hold_ends] && ![llength $electrical] && ![llength $pad_swaps]} {
    puts "eco: nothing to fix, the routed database is kept"
    save_stage 5_3_eco
    report_figures 5_3_eco
    exit
}

# STATE BEFORE THE EDITS
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# PAD SWAPS
foreach swap $pad_swaps {
    lassign $swap pad cell
    $pad setDoNotTouch 0
    $pad swapMaster [[ord::get_db] findMaster $cell]
    $pad setDoNotTouch 1
}

# SLEW AND CAPACITANCE
# Sign-off's extraction can put a pin just over a limit that the flow's own
# parasitics keep it under, so the repair keeps a margin below the limits.
if {[llength $electrical]} {
    repair_electrical -slew_margin $ECO_ELECTRICAL_MARGIN -cap_margin $ECO_ELECTRICAL_MARGIN
}

# SETUP
if {[dict size $setup_ends]} {
    repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
}

# HOLD
# A delay cell in front of each failing endpoint, or a plain buffer where the
# delay cell would break setup in the functional mode. Reports name pins
# without escapes, so the brackets are escaped for the pin query.
set added 0
set pads {}
dict for {pin_name slack} $hold_ends {
    set query [string map {[ \\[ ] \\]} $pin_name]
    set pin [get_pins -quiet $query]
    if {$pin eq ""} {
        error "eco: the report names $pin_name, which the database lacks"
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    set pad [insert_buffer -load_pins $pin -buffer_cell $ECO_HOLD_CELL -buffer_name eco_hold_$added \
        -net_name eco_hold_net_$added -location [list [um $x] [um $y]]]
    lappend pads [list $pin_name $query [sta::sta_to_db_inst $pad]]
    incr added
}
foreach entry $pads {
    lassign $entry pin_name query pad
    foreach cell [list $ECO_HOLD_CELL $ECO_HOLD_FALLBACK_CELL] {
        $pad swapMaster [[ord::get_db] findMaster $cell]
        set setup [get_property [get_pins $query] slack_max]
        if {$setup >= 0.0} {
            break
        }
    }
    puts [format "eco: %-60s hold %.3f, %s, setup now %.3f" $pin_name [dict get $hold_ends $pin_name] \
        [[$pad getMaster] getName] $setup]
}
puts "eco: $added delay cells added"

# LEGALIZATION
# Cells that the edits left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
        && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $CELL_PAD_CONB -right $CELL_PAD_CONB
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The router's antenna diodes may stand beside a tie cell, which the padding
# check would refuse. The layout deck judges those, so the check runs
# without the padding.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
global_connect

# TOUCHED NETS
# A net whose pins changed, or whose cells moved or were resized, loses its
# wires and is routed again.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name] || [dict get $before_insts $name]
        ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend moved $inst
    }
}
set touched [dict create]
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND}
        && (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net])} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $moved] cells new, moved or resized, [dict size $touched] nets routed again"

global_route -end_incremental

# DETAILED ROUTE
# Rerouted long nets can break the antenna rule again, so the repair and the
# route are repeated a few times.
for {set round 1} {1} {incr round} {
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc $PNR_DIR/reports/eco_drc.rpt -droute_time_limit $DETAIL_ROUTE_TIME_LIMIT -verbose 1
    set antennas [check_antennas -report_file $PNR_DIR/reports/eco_antenna.rpt]
    if {$antennas == 0 || $round >= $ECO_ANTENNA_ROUNDS} {
        break
    }
    repair_antennas $DIODE_CELL -iterations $ANTENNA_ITERATIONS -ratio_margin $ANTENNA_RATIO_MARGIN
    global_connect
}
if {![file exists $PNR_DIR/reports/eco_drc.rpt]} {
    error "eco: the router wrote no violation report"
}
set report [open $PNR_DIR/reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $markers routing violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
    write_db $PNR_DIR/5_3_eco_rejected.odb
    error "eco: $markers routing violations and $antennas antenna violations left; kept as 5_3_eco_rejected"
}
save_stage 5_3_eco

# Sign-off times the final layout, whose changed nets these parasitics miss.
report_figures 5_3_eco 0
