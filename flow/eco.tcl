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

# STATE BEFORE THE EDITS
# Taken ahead of the power recovery, so that its resized cells count as edits.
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

# Pins that a report of check types lists over a limit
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

# POWER RECOVERY
# Cells on paths with setup slack to spare take smaller sizes ahead of the
# list of fixes, whose repairs then mend whatever the recovery leaves. The
# clock network, the SRAM pin drivers, the synchronizer stages, the spare
# cells, the scan lockups and every cell marked do-not-touch keep their sizes.
set recovered [dict create]
if {$ECO_RECOVER_POWER} {
    set area_before [dict get [design_figures] cell_area_um2]
    set setup_before [lindex [corner_slack ss max] 0]
    set hold_before [lindex [corner_slack ff min] 0]

    # Held cells
    set stages [dict create]
    foreach synchronizer [synchronizers] {
        foreach inst $synchronizer {
            dict set stages [$inst getName] 1
        }
    }
    set held [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} {
            continue
        }
        if {[spares::is_spare $inst] || [dict exists $stages $name] || [string match scan_lockup_* $name]
            || [string match *u_*_drv_* $name]} {
            dict set held $name $inst
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"
                && ([$iterm isOutputSignal] || ![$master isSequential])} {
                dict set held $name $inst
            }
        }
    }

    # The layout tool gives away the spare slack of every path whatever share
    # it is asked for, and takes the whole recovery back when one endpoint
    # ends under the margin. The cells outside the share, those whose worst
    # path has the least setup slack, are therefore held as well.
    set worst [dict create]
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > 1e6} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
            dict set worst $name [list $inst $slack]
        }
    }
    set ranked [lsort -real -index 1 [dict values $worst]]
    set outside [expr {round([llength $ranked] * (100.0 - $ECO_RECOVER_SHARE) / 100.0)}]
    foreach entry [lrange $ranked 0 [expr {$outside - 1}]] {
        set inst [lindex $entry 0]
        if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
            dict set held [$inst getName] $inst
        }
    }

    # Hold endpoints already under the margin, which may get no worse. Paths
    # give their slack in seconds.
    set hold_under [dict create]
    foreach path [find_timing_paths -path_delay min -corner ff -slack_max $ECO_RECOVER_HOLD_MARGIN \
        -group_path_count 100000 -endpoint_path_count 1] {
        dict set hold_under [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]
    }

    set sizes [dict create]
    foreach inst [$block getInsts] {
        dict set sizes [$inst getName] [$inst getMaster]
    }
    dict for {name inst} $held {
        $inst setDoNotTouch 1
    }

    # Sizes only. A buffering pass that the layout tool tried and took back
    # still left the nets it had tried without their wires.
    repair_timing -recover_power $ECO_RECOVER_SHARE -setup_margin $ECO_RECOVER_SETUP_MARGIN \
        -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
    dict for {name inst} $held {
        $inst setDoNotTouch 0
    }

    # The recovery may only resize, and only the cells that it was given.
    if {[llength [$block getInsts]] != [dict size $sizes]} {
        error "eco: the power recovery added or removed cells"
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $sizes $name]} {
            error "eco: the power recovery added $name"
        }
        set original [dict get $sizes $name]
        if {$original eq [$inst getMaster]} {
            continue
        }
        if {[dict exists $held $name] || [$inst isDoNotTouch]} {
            error "eco: the power recovery resized the held cell $name"
        }
        dict set recovered $name [list $inst $original]
    }

    # Bounds
    # A resized cell on a net of a path under the setup margin at ss, of a
    # hold path that ends under the hold margin at ff and got worse, or on a
    # net over a slew, capacitance or fanout limit takes its size back, until
    # none is left. Side loads count, since a smaller load speeds its driver.
    proc path_cells {path recovered} {
        set names {}
        foreach pin [[$path path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach other [[$iterm getNet] getITerms] {
                set name [[$other getInst] getName]
                if {[dict exists $recovered $name]} {
                    lappend names $name
                }
            }
        }
        return $names
    }
    set restored 0
    for {set round 1} {$round <= $ECO_RECOVER_ROUNDS} {incr round} {
        set back {}
        foreach path [find_timing_paths -path_delay max -corner ss -slack_max $ECO_RECOVER_SETUP_MARGIN \
            -group_path_count 100000 -endpoint_path_count 1] {
            lappend back {*}[path_cells $path $recovered]
        }
        foreach path [find_timing_paths -path_delay min -corner ff -slack_max $ECO_RECOVER_HOLD_MARGIN \
            -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_full_name [$path pin]]
            if {![dict exists $hold_under $pin] || [$path slack] * 1e9 < [dict get $hold_under $pin] - 1e-4} {
                lappend back {*}[path_cells $path $recovered]
            }
        }
        # scan_en switches in shift mode, so its tree is judged without the
        # functional case analysis, as in the list of fixes.
        unset_case_analysis [get_ports scan_en]
        report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits \
            > $PNR_DIR/reports/eco_recovery_electrical.rpt
        set_case_analysis 0 [get_ports scan_en]
        foreach pin_name [violators $PNR_DIR/reports/eco_recovery_electrical.rpt] {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
            if {$pin eq ""} {
                continue
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set name [[$iterm getInst] getName]
                if {[dict exists $recovered $name]} {
                    lappend back $name
                }
            }
        }
        set back [lsort -unique $back]
        puts "eco: power recovery round $round, [llength $back] cells take their size back"
        if {![llength $back]} {
            break
        }
        foreach name $back {
            lassign [dict get $recovered $name] inst original
            $inst swapMaster $original
            dict unset recovered $name
            incr restored
        }
    }
    if {[llength $back]} {
        puts "eco: the power recovery still crosses a bound after $ECO_RECOVER_ROUNDS rounds and is taken back"
        dict for {name entry} $recovered {
            lassign $entry inst original
            $inst swapMaster $original
            incr restored
        }
        set recovered [dict create]
    }

    # Resized cells by drive strength, the number that ends each cell's name.
    # A cell of the same strength is another cell of the same function, such
    # as an inverter for a clock inverter.
    set file [open $PNR_DIR/reports/eco_recovery.txt w]
    set down 0
    set up 0
    set alike 0
    dict for {name entry} $recovered {
        lassign $entry inst original
        set size [$inst getMaster]
        set from 0
        set to 0
        regexp {_([0-9]+)$} [$original getName] -> from
        regexp {_([0-9]+)$} [$size getName] -> to
        if {$to < $from} {
            incr down
        } elseif {$to > $from} {
            incr up
        } else {
            incr alike
        }
        puts $file "$name [$original getName] [$size getName]"
    }
    close $file
    set figures [list stage 5_3_recovery held [dict size $held] resized [dict size $recovered] resized_down $down \
        resized_up $up resized_alike $alike restored $restored cell_area_before_um2 $area_before \
        cell_area_um2 [dict get [design_figures] cell_area_um2] setup_wns_ss_before [format %.3f $setup_before] \
        setup_wns_ss [format %.3f [lindex [corner_slack ss max] 0]] hold_wns_ff_before [format %.3f $hold_before] \
        hold_wns_ff [format %.3f [lindex [corner_slack ff min] 0]]]
    set file [open $PNR_DIR/reports/5_3_recovery.figures w]
    puts $file $figures
    close $file
    puts "figures: $figures"
}

# LIST OF FIXES
# Each failing endpoint as {side pin slack}, and each pin over its slew or
# capacitance limit. The flow's own reports of the functional mode are
# always written and read, since the sign-off run may have judged a layout
# that an earlier ECO had already changed. Sign-off's tables and reports add
# every mode at every corner.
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

# GROUP MEANS
# A group at a zero target can come out late against its clock's mean on the routed layout where one hub carries
# its part of the tree over a long wire: on the 75 MHz layout the burst analyzer's hub wire runs about 1.4 mm from
# the hub place to its branch nodes, which the placement estimate of the tree step underrates. Speeding that hub
# needs a new tree; instead, the hubs whose subtrees come earliest at the slow corner take the smaller node cell,
# one at a time and earliest first, which delays their registers towards the late group and moves the clock's mean
# with them, and shortens the clock's spread. A swap is kept only where it takes the group further inside its
# tolerance at every corner and leaves the clock's latest register no later at any corner, and the swaps stop once
# the group keeps the margin.
proc register_figures {registers group_pins clock} {
    set figures {}
    foreach {corner rules} $::RCX_RULES {
        set sum 0.0
        set latest -1e9
        foreach pin $registers {
            set arrival [clock_arrival $pin $clock $corner]
            set sum [expr {$sum + $arrival}]
            set latest [expr {max($latest, $arrival)}]
        }
        set group_sum 0.0
        foreach pin $group_pins {
            set group_sum [expr {$group_sum + [clock_arrival $pin $clock $corner]}]
        }
        dict set figures $corner [list [expr {$sum / [llength $registers]}] $latest \
            [expr {$group_sum / [llength $group_pins]}]]
    }
    return $figures
}
proc group_margin {figures} {
    set margin 1e9
    dict for {corner entry} $figures {
        lassign $entry mean latest group_mean
        set margin [expr {min($margin, $::ECO_CLOCK_BAND - abs($group_mean - $mean))}]
    }
    return $margin
}
proc no_later {trial figures} {
    dict for {corner entry} $figures {
        if {[lindex [dict get $trial $corner] 1] > [lindex $entry 1] + 1e-4} {
            return 0
        }
    }
    return 1
}
# The hub above a register clock pin, or "" where none is, by the tree step's names
proc hub_of {pin clock} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$net ne "NULL" && $level < 16} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ${clock}_hub_* [$driver getName]]} {
            return $driver
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set node_swaps {}
set slow_corner [lindex $RCX_RULES 0]
dict for {group spec} $skew_schedule {
    if {[dict get $spec target] != 0} {
        continue
    }
    set clock [dict get $spec clock]
    set registers [all_registers -clock $clock -edge_triggered -clock_pins]
    set group_pins [uplevel #0 [dict get $spec query]]
    set figures [register_figures $registers $group_pins $clock]
    set margin [group_margin $figures]
    if {$margin >= $ECO_GROUP_MARGIN} {
        puts [format "eco: %-40s %.3f ns inside its tolerance" $group $margin]
        continue
    }
    lassign [dict get $figures $slow_corner] mean latest group_mean
    if {$group_mean < $mean} {
        puts [format "eco: %-40s %.3f ns inside its tolerance, early, left as it is" $group $margin]
        continue
    }
    set subtrees [dict create]
    foreach pin $registers {
        set hub [hub_of $pin $clock]
        if {$hub ne ""} {
            dict lappend subtrees $hub [expr {[clock_arrival $pin $clock $slow_corner] - $mean}]
        }
    }
    set order {}
    dict for {hub offsets} $subtrees {
        lappend order [list $hub [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
    }
    set start $margin
    foreach entry [lsort -real -index 1 $order] {
        lassign $entry hub offset
        if {$margin >= $ECO_GROUP_MARGIN || $offset >= 0} {
            break
        }
        set original [[$hub getMaster] getName]
        if {$original eq $ECO_GROUP_NODE_CELL} {
            continue
        }
        $hub setDoNotTouch 0
        $hub swapMaster [[ord::get_db] findMaster $ECO_GROUP_NODE_CELL]
        set trial [register_figures $registers $group_pins $clock]
        set trial_margin [group_margin $trial]
        if {$trial_margin > $margin && [no_later $trial $figures]} {
            puts [format "eco: %-40s %s (subtree %+.3f ns at %s) takes %s: %.3f ns inside its tolerance" $group \
                [$hub getName] $offset $slow_corner $ECO_GROUP_NODE_CELL $trial_margin]
            set figures $trial
            set margin $trial_margin
            lappend node_swaps [list $hub $ECO_GROUP_NODE_CELL $original]
        } else {
            $hub swapMaster [[ord::get_db] findMaster $original]
        }
        $hub setDoNotTouch 1
    }
    puts [format "eco: %-40s %.3f ns inside its tolerance, %.3f ns before the hub swaps" $group $margin $start]
}

set pad_swaps {}
set tap_swaps {}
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

        # EARLY TAP SIZES
        # A gated pin hangs on its early tap through its gate and pad. Where no pad keeps the margin, and the tap
        # drives that gate alone, the tap takes each smaller inverter with each pad: a smaller tap is slower into
        # the long wire that it drives to the gate.
        set tap ""
        set tap_original ""
        if {[lindex $best 1] < $ECO_CLOCK_MARGIN} {
            set gate ""
            foreach iterm [[[$pad findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
                    set gate [$iterm getInst]
                }
            }
            if {$gate ne ""} {
                set gate_net [[$gate findITerm CLK] getNet]
                foreach iterm [$gate_net getITerms] {
                    if {[$iterm isOutputSignal] && [string match clock_early_tap_* [[$iterm getInst] getName]]
                        && [llength [$gate_net getITerms]] == 2} {
                        set tap [$iterm getInst]
                    }
                }
            }
        }
        if {$tap ne ""} {
            set tap_original [[$tap getMaster] getName]
            set best [list [lindex $best 0] [lindex $best 1] $tap_original]
            $tap setDoNotTouch 0
            foreach tap_cell $ECO_CLOCK_TAP_CELLS {
                $tap swapMaster [[ord::get_db] findMaster $tap_cell]
                foreach cell $ECO_CLOCK_PAD_CELLS {
                    $pad swapMaster [[ord::get_db] findMaster $cell]
                    set trial [band_margin [list $pin] $clock $target $means]
                    if {$trial > [lindex $best 1]} {
                        set best [list $cell $trial $tap_cell]
                    }
                }
            }
            $tap swapMaster [[ord::get_db] findMaster $tap_original]
            $tap setDoNotTouch 1
            $pad swapMaster [[ord::get_db] findMaster $original]
            if {[lindex $best 2] ne $tap_original} {
                puts [format "eco: %-40s takes %s on its early tap %s" $name [lindex $best 2] [$tap getName]]
                lappend tap_swaps [list $tap [lindex $best 2] $tap_original]
            }
        }

        # FALLBACK PADS
        # Where no listed pad keeps the pin inside its band, a stronger buffer is tried.
        if {[lindex $best 1] < 0.0} {
            foreach cell $ECO_CLOCK_FALLBACK_CELLS {
                $pad swapMaster [[ord::get_db] findMaster $cell]
                set trial [band_margin [list $pin] $clock $target $means]
                if {$trial > [lindex $best 1]} {
                    set best [list $cell $trial]
                    if {$tap ne "" && [lindex $tap_swaps end 0] eq $tap} {
                        set tap_swaps [lrange $tap_swaps 0 end-1]
                    }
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
foreach swap $tap_swaps {
    puts $file "tap [[lindex $swap 0] getName] [lindex $swap 1]"
}
foreach swap $node_swaps {
    puts $file "node [[lindex $swap 0] getName] [lindex $swap 1]"
}
close $file

# The tree's swaps are taken back until the incremental route begins, so that it takes their nets as changed.
foreach swap $node_swaps {
    lassign $swap inst cell original
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $original]
    $inst setDoNotTouch 1
}

if {![dict size $recovered] && ![dict size $setup_ends] && ![dict size $hold_ends] && ![llength $electrical]
    && ![llength $pad_swaps] && ![llength $tap_swaps] && ![llength $node_swaps]} {
    puts "eco: nothing to fix, the routed database is kept"
    save_stage 5_3_eco
    report_figures 5_3_eco
    exit
}

global_route -start_incremental

# RECOVERED SIZES
# The recovery resized its cells before the incremental route began, so each
# is set back and forth once for the route to take its nets as changed.
dict for {name entry} $recovered {
    lassign $entry inst original
    set size [$inst getMaster]
    $inst swapMaster $original
    $inst swapMaster $size
}

# PAD, TAP AND HUB SWAPS
foreach swap [concat $pad_swaps $tap_swaps $node_swaps] {
    lassign $swap inst cell
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $cell]
    $inst setDoNotTouch 1
}

# SCAN BRANCHES OF SYNCHRONIZER STAGES
# A net between two stages is kept from repair, and besides the next stage it drives the scan input of the next
# flop of its chain. Where that scan input lies far off and puts the stage net over a limit, a buffer beside the
# driving stage takes the scan branch, so that the stage net joins its stages and the buffer's input alone.
set branches 0
foreach stages [synchronizers] {
    foreach inst [lrange $stages 0 end-1] {
        set net [[$inst findITerm Q] getNet]
        set over 0
        set scan_inputs {}
        foreach iterm [$net getITerms] {
            set pin_name [get_full_name [sta::db_to_sta_pin $iterm]]
            if {$pin_name in $electrical} {
                set over 1
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_inputs [sta::db_to_sta_pin $iterm]
            }
        }
        if {!$over || ![llength $scan_inputs]} {
            continue
        }
        lassign [[$inst findITerm Q] getAvgXY] ok x y
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set buffer [insert_buffer -load_pins $scan_inputs -buffer_cell $ECO_SCAN_BRANCH_CELL \
            -buffer_name eco_scan_branch_$branches -net_name eco_scan_branch_net_$branches -location [list [um $x] [um $y]]]
        $net setDoNotTouch $kept
        puts "eco: [get_full_name [lindex $scan_inputs 0]] hangs on [get_full_name $buffer] beside [$inst getName]"
        incr branches
    }
}
puts "eco: $branches scan branches of synchronizer stages buffered"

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
# Cells that the edits left alone are locked, so that only new, resized and
# moved cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name] && [dict get $before_insts $name]
        eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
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
