source [file join [file dirname [info script]] settings.tcl]

set PNR_DIR $::env(PNR_DIR)
set NETLIST $::env(NETLIST)
set SDC_FILE [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : ""}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $PNR_DIR/reports

# LIBRARIES
proc read_libraries {} {
    read_lef $::TECH_LEF
    read_lef $::SC_LEF
    foreach lef $::ADDITIONAL_LEFS {
        read_lef $lef
    }
    define_corners ss ff
    foreach lib $::SLOW_LIB_FILES {
        read_liberty -corner ss $lib
    }
    foreach lib $::FAST_LIB_FILES {
        read_liberty -corner ff $lib
    }
    set_dont_use $::DONT_USE_CELLS
    source $::PLATFORM_DIR/setRC.tcl
}

# CONSTRAINTS
# The SDC's warnings are kept so that the checks can fail on a name that
# matches nothing.
proc read_constraints {} {
    set ::sdc_messages ""
    if {$::SDC_FILE eq ""} {
        puts "setup: no SDC given, timing is not read"
        return 0
    }
    tee -variable ::sdc_messages [list read_sdc $::SDC_FILE]
    puts $::sdc_messages
    return 1
}

proc load_netlist {} {
    read_libraries
    read_verilog $::NETLIST
    link_design $::DESIGN_NAME
}

proc load_stage {name} {
    read_libraries
    read_db $::PNR_DIR/$name.odb
}

proc save_stage {name} {
    write_db $::PNR_DIR/$name.odb
    write_def $::PNR_DIR/$name.def
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of the SRAM, each found by its instance prefix
proc find_macro {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::SRAM_CELL
            && [regexp "^[string map {. \\.} $prefix]\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "setup: [llength $found] instances of $::SRAM_CELL under $prefix, expected 1"
    }
    return [lindex $found 0]
}

# Manhattan gap between two boxes, in microns
proc box_gap {a b} {
    set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    return [um [expr {$dx + $dy}]]
}

# Address and mask pins of every SRAM, each with the clkinv_16 that drives it
proc sram_driver_pairs {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::SRAM_CELL} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set wanted 0
            foreach pattern $::DRIVER_PINS {
                if {[string match $pattern $pin]} {
                    set wanted 1
                }
            }
            if {!$wanted} {
                continue
            }
            set net [$iterm getNet]
            set driver NULL
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver $other
                    }
                }
            }
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::DRIVER_CELL} {
                error "setup: [$inst getName]/$pin is not driven by a $::DRIVER_CELL"
            }
            lappend pairs [list $iterm $driver]
        }
    }
    return $pairs
}

source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] spares.tcl]

# SYNCHRONIZERS
# Stages of every synchronizer in order, found by register name: meta_q, then sync_q, or sync_q[0] and up.
proc synchronizers {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^(.+)\.(meta_q|sync_q)(?:\[([0-9]+)\])?(?:\$.*)?$} $name -> owner stage index]} {
            set rank [expr {$stage eq "meta_q" ? 0 : ($index eq "" ? 1 : $index + 1)}]
            if {[dict exists $found $owner $rank]} {
                error "setup: two cells for stage $rank of the synchronizer $owner"
            }
            dict set found $owner $rank $inst
        }
    }
    set groups {}
    dict for {owner stages} $found {
        set ranks [lsort -integer [dict keys $stages]]
        if {[llength $ranks] < 2 || [lindex $ranks 0] != 0 || [lindex $ranks end] != [llength $ranks] - 1} {
            error "setup: the synchronizer $owner has stages $ranks"
        }
        lappend groups [lmap rank $ranks { dict get $stages $rank }]
    }
    if {![llength $groups]} {
        error "setup: no synchronizer found"
    }
    return $groups
}

# Each synchronizer's stages (cells) and the nets between them (nets) are kept from repair and resizing (1) or
# freed (0). Scan stitching refuses a kept net, and the clock tree a kept cell.
proc keep_synchronizers {cells nets} {
    set cell_count 0
    set net_count 0
    foreach stages [synchronizers] {
        foreach inst $stages {
            $inst setDoNotTouch $cells
            incr cell_count
        }
        foreach inst [lrange $stages 0 end-1] {
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                error "setup: [$inst getName] drives no net"
            }
            $net setDoNotTouch $nets
            incr net_count
        }
    }
    set state {freed kept}
    puts "setup: $cell_count synchronizer stages [lindex $state $cells], $net_count nets between them [lindex $state $nets]"
}

# Largest gap in microns between consecutive stages of any synchronizer
proc synchronizer_gap {} {
    set largest 0.0
    foreach stages [synchronizers] {
        foreach from [lrange $stages 0 end-1] to [lrange $stages 1 end] {
            set largest [expr {max($largest, [box_gap [$from getBBox] [$to getBBox]])}]
        }
    }
    return $largest
}

# Every synchronizer's stages locked in place (1) or placed again (0). A locked cell is fixed for the legalizer
# and for the repairs' own legalization, so that a cell put on top of a stage moves instead of it.
proc lock_synchronizers {locked} {
    set status [expr {$locked ? "LOCKED" : "PLACED"}]
    set count 0
    foreach stages [synchronizers] {
        foreach inst $stages {
            $inst setPlacementStatus $status
            incr count
        }
    }
    puts "setup: $count synchronizer stages [lindex {placed locked} $locked]"
}

# Legalization that leaves every synchronizer's stages where placement stacked them
proc legalize_around_synchronizers {} {
    lock_synchronizers 1
    detailed_placement
    lock_synchronizers 0
}

# STAGE FIGURES
# Worst and total slack of one corner, in ns. Both spellings of the timer's
# call are tried, since scenes replaced corners in newer versions.
proc corner_slack {corner side} {
    set object [sta::find_corner $corner]
    foreach {worst total} {worst_slack_scene total_negative_slack_scene_cmd worst_slack_corner total_negative_slack_corner_cmd} {
        if {[info commands ::sta::$worst] ne ""} {
            return [list [expr {[sta::$worst $object $side] * 1e9}] [expr {[sta::$total $object $side] * 1e9}]]
        }
    }
    error "setup: the timer has no worst slack by corner"
}

# Cell area leaves out fill, taps and macros; utilization counts cells, taps
# and macros over the core, as sign-off does. Spare cells are counted apart
# from the design's cells, and in the utilization.
proc design_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set cell_area 0.0
    set used_area 0.0
    set cells 0
    set spare_area 0.0
    set spare_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set type [$master getType]
        if {[spares::is_spare $inst]} {
            set spare_area [expr {$spare_area + $area}]
            set used_area [expr {$used_area + $area}]
            incr spare_cells
            continue
        }
        if {$type in {CORE_SPACER CORE_ANTENNACELL} || [string match *__fill_* [$master getName]]} {
            continue
        }
        set used_area [expr {$used_area + $area}]
        if {[$master isBlock] || $type eq "CORE_WELLTAP"} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    return [list cells $cells cell_area_um2 [format %.0f $cell_area] \
        spare_cells $spare_cells spare_area_um2 [format %.0f $spare_area] \
        utilization_pct [format %.2f [expr {100.0 * $used_area / $core_area}]]]
}

# One line of figures for the stage, printed and kept in the reports
proc report_figures {stage {timed 1}} {
    set figures [list stage $stage]
    if {$timed} {
        lassign [corner_slack ss max] wns tns
        lappend figures setup_wns_ss [format %.3f $wns] setup_tns_ss [format %.3f $tns]
        lassign [corner_slack ff min] wns tns
        lappend figures hold_wns_ff [format %.3f $wns] hold_tns_ff [format %.3f $tns]
        lassign [corner_slack ss min] wns tns
        lappend figures hold_wns_ss [format %.3f $wns]
    }
    lappend figures {*}[design_figures]
    set file [open $::PNR_DIR/reports/$stage.figures w]
    puts $file $figures
    close $file
    puts "figures: $figures"
    return $figures
}

# REPAIR OF SLEW AND CAPACITANCE
# The functional constraints hold scan_en at 0, which hides its buffer tree
# from the repair, although it switches in shift mode. It is freed for the
# repair and held again after it.
proc repair_electrical {args} {
    set held [expr {$::SDC_FILE ne ""}]
    if {$held} {
        unset_case_analysis [get_ports scan_en]
    }
    repair_design {*}$args
    if {$held} {
        set_case_analysis 0 [get_ports scan_en]
    }
}
