# Deliberate test bug: delays the scan_clk branch into one clock mux with delay cells, as an unbalanced scan tree
# would, until the spread of scan_clk over all its sinks at ss is 0.25 ns over the specification's skew limit,
# timed with the parasitics in FAULT_SPEF, and writes the layout back to FAULT_DEF.
source [file join [file dirname [info script]] layout.tcl]
source $::SKEW_SCHEDULE

# The new nets have no wires here, and once extracted the cells added about three quarters of the delay timed here,
# so the target keeps that much margin over the limit.
set target 0.85
set least_delay 0.2
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s25_1]

# SCAN CLOCK AT SS
foreach library $SLOW_LIB_FILES {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc constraints/pru_shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FAULT_SPEF)

proc latency {pin} {
    sta::with_output_to_variable text [list report_arrival -digits 5 $pin]
    if {![regexp {\(scan_clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc tree_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match u_clk_*_mux.u_mux [$driver getName]]} {
            return [$driver getName]
        }
        set input "NULL"
        foreach name {CLK A} {
            set input [$driver findITerm $name]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Offset pins are left out, as the clock report leaves them out of the skew.
set offset_pins {}
dict for {group spec} $skew_schedule {
    if {[dict get $spec target] != 0} {
        foreach pin [eval [dict get $spec query]] {
            dict set offset_pins [get_full_name $pin] 1
        }
    }
}

set trees {}
foreach pin [all_registers -clock scan_clk -edge_triggered -clock_pins] {
    if {[dict exists $offset_pins [get_full_name $pin]]} {
        continue
    }
    set time [latency $pin]
    set tree [tree_of $pin]
    if {$time eq "" || $tree eq ""} {
        error "no scan_clk latency or clock mux at [get_full_name $pin]"
    }
    if {![dict exists $trees $tree]} {
        dict set trees $tree [list $time $time]
    }
    lassign [dict get $trees $tree] low high
    dict set trees $tree [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
}
if {[dict size $trees] < 2} {
    error "scan_clk reaches [dict size $trees] clock mux, and a branch delay needs two"
}

proc spread {trees} {
    set lows [lmap {tree range} $trees { lindex $range 0 }]
    set highs [lmap {tree range} $trees { lindex $range 1 }]
    expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}
}

# BRANCH TO DELAY
# Delaying one tree by d spreads the clock by at least its latest sink plus d less the earliest sink of the others.
# The branch that needs the least delay is taken, so that the insertion delay moves least.
set chosen ""
foreach {tree range} $trees {
    set others [dict remove $trees $tree]
    set earliest [tcl::mathfunc::min {*}[lmap {other span} $others { lindex $span 0 }]]
    set needed [expr {max($least_delay, $target - ([lindex $range 1] - $earliest))}]
    if {$chosen eq "" || $needed < $delay} {
        set chosen $tree
        set delay $needed
    }
}
puts [format "late_scan_branch: scan_clk spread %.3f ns at ss over %s, %.3f ns needed on the branch into %s" \
    [spread $trees] [join [lmap {tree range} $trees { format "%s %.3f..%.3f" $tree {*}$range }] ", "] $delay $chosen]

# DELAY CELLS AHEAD OF THE MUX
set mux [$block findInst $chosen]
set input [$mux findITerm A1]
set source [$input getNet]
if {$source eq "NULL"} {
    error "$chosen/A1 is not connected"
}
set before [latency [get_pins $chosen/A1]]
set location [$mux getLocation]
set previous $source
set count 0
set added 0.0
while {$added < $delay} {
    if {$count == 20} {
        error "20 delay cells add only $added ns to the branch into $chosen"
    }
    set cell [odb::dbInst_create $block $master scan_branch_delay_$count]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_branch_delay_net_$count]
    $input disconnect
    [$cell findITerm A] connect $previous
    [$cell findITerm X] connect $net
    $input connect $net
    set previous $net
    incr count
    set added [expr {[latency [get_pins $chosen/A1]] - $before}]
}
lassign [dict get $trees $chosen] low high
dict set trees $chosen [list [expr {$low + $added}] [expr {$high + $added}]]
puts [format "late_scan_branch: %d x %s between %s and %s/A1 add %.3f ns, scan_clk spread now %.3f ns at ss" \
    $count [$master getName] [$source getName] $chosen $added [spread $trees]]

write_def $fault_def
