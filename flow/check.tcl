source [file join [file dirname [info script]] setup.tcl]

load_stage 3_2_scan
set block [ord::get_db_block]
set timed [read_constraints]
set failures {}

# CONSTRAINTS
# A name that matches nothing, an unconstrained endpoint, an unclocked
# register or a loop fails the run.
if {!$timed} {
    lappend failures "constraints: no SDC was given"
}
foreach line [split $::sdc_messages \n] {
    if {[regexp {not found|does nothing} $line]} {
        lappend failures "constraints: $line"
    }
}
if {$timed} {
    tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    if {[string trim $setup_report] ne ""} {
        lappend failures "constraints: check_setup reports\n$setup_report"
    }
    check_setup -verbose -no_input_delay -no_output_delay
}

# MACROS
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] || [$inst getOrient] ni {R0 MY MX R180}
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macros: [$inst getName] [$inst getPlacementStatus] [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
    }
}

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? $POWER_NET : $GROUND_NET}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$unconnected ne {}} {
    lappend failures "supply: [llength $unconnected] supply pins not on $POWER_NET or $GROUND_NET: [lrange $unconnected 0 9]"
}

# LEGAL PLACEMENT
# The global placement is legalized for the check, the supply check and the
# early sign-off run.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $CELL_PAD_CONB -right $CELL_PAD_CONB
detailed_placement
if {[catch {check_placement -verbose -report_file_name $PNR_DIR/reports/ci_placement.rpt} message]} {
    lappend failures "placement: $message (see $PNR_DIR/reports/ci_placement.rpt)"
}

# Every cell on its rails, every macro on the straps
foreach net_name [list $POWER_NET $GROUND_NET] {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "supply: $net_name grid: $message"
    }
}

if {$failures ne {}} {
    foreach failure $failures {
        puts "check: FAIL $failure"
    }
    error "check: [llength $failures] placement or constraint checks failed"
}

file mkdir $PNR_DIR/ci
write_def $PNR_DIR/ci/pru_placed.def
write_verilog -remove_cells [list $TAP_CELL_NAME] $PNR_DIR/ci/pru_placed.v
puts "check: constraints, macros, supplies and placement pass"
