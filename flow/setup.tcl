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
