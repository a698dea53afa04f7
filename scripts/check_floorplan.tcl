source [file join [file dirname [info script]] .. flow settings.tcl]

set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def $::env(PLACED_DEF)
set scan_mode [expr {[info exists ::env(SCAN_CHECK)] ? $::env(SCAN_CHECK) : "before_stitching"}]
set passed 0
set failed 0

proc result {ok item detail} {
    if {$ok} {
        incr ::passed
        puts "PASS  $item: $detail"
    } else {
        incr ::failed
        puts "FAIL  $item: $detail"
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu_per_um}]
}

proc gap {a b} {
    set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    return [um [expr {$dx + $dy}]]
}

proc is_tap {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_WELLTAP"}]
}

foreach file [list $floorplan_def $placed_def] {
    if {![file readable $file]} {
        puts "FAIL  inputs: $file cannot be read"
        exit 1
    }
}
# SETTINGS
result [expr {$CORE_UTILIZATION == 46}] settings "core utilization $CORE_UTILIZATION%"
result [expr {$MACRO_PLACE_HALO >= 20}] settings "macro halo $MACRO_PLACE_HALO um"
result [expr {$MAX_ROUTING_LAYER eq "met4" && $MIN_CLK_ROUTING_LAYER ne "met5"}] settings \
    "signal and clock routing up to $MAX_ROUTING_LAYER"
result [expr {$DRIVER_MAX_DISTANCE <= 25}] settings "SRAM pin driver distance limit $DRIVER_MAX_DISTANCE um"

# UTILIZATION AT THE FLOORPLAN
# Flops count as their scan twins, taps not at all. The floorplan is read
# into a database of its own.
set db [odb::dbDatabase_create]
foreach lef [concat [list $TECH_LEF $SC_LEF] $ADDITIONAL_LEFS] {
    odb::read_lef $db $lef
}
odb::read_def [$db getTech] $floorplan_def
set block [[$db getChip] getBlock]
set dbu_per_um [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    if {[is_tap $inst]} {
        continue
    }
    set master [$inst getMaster]
    if {[regexp {^(.*__)(e?df[a-z]+)_[0-9]+$} [$master getName] -> library base]} {
        set twin [$db findMaster ${library}s${base}_1]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - $CORE_UTILIZATION) <= 1.0}] utilization \
    [format "%.2f%% of the core at the floorplan, target %s%% within 1 point" $utilization $CORE_UTILIZATION]

# PLACED DESIGN
set db [ord::get_db]
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {$aspect >= 1.485 && $aspect <= 1.515}] aspect \
    [format "die %.2f x %.2f um, width over height %.4f" [um [$die dx]] [um [$die dy]] $aspect]

# Outline of each speed grade, frozen with its RTL. The settings and the layout must both hold it.
# The outline of pru_90 is provisional until the grade's RTL is final.
set frozen_outlines {
    pru    "die 0.00 0.00 2829.46 1887.68, core 15.18 16.32 2814.28 1871.36"
    pru_90 "die 0.00 0.00 2864.88 1909.44, core 15.18 16.32 2849.70 1893.12"
}
set config [expr {[info exists ::env(FLOORPLAN_CONFIG)] ? $::env(FLOORPLAN_CONFIG) : ""}]
if {![dict exists $frozen_outlines $config]} {
    result 0 outline "no frozen outline for the configuration '$config' (FLOORPLAN_CONFIG)"
    set frozen none
} else {
    set frozen [dict get $frozen_outlines $config]
    set planned [format "die %.2f %.2f %.2f %.2f, core %.2f %.2f %.2f %.2f" {*}$DIE_AREA {*}$CORE_AREA]
    result [expr {$planned eq $frozen}] outline "$config settings $planned, frozen $frozen"
}
set outline [format "die %.2f %.2f %.2f %.2f, core %.2f %.2f %.2f %.2f" \
    [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
result [expr {$outline eq $frozen}] outline "$outline, frozen $frozen"

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 7}] macros "[llength $macros] macros"

proc find_macro {prefix} {
    foreach inst $::macros {
        if {[regexp "^[string map {. \\.} $prefix]\[./\]" [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

# Side of the macro that its read port faces, from the placed pin shapes
proc read_side {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[string match "${::MACRO_READ_PIN}*" [[$iterm getMTerm] getName]]} {
            set pin [$iterm getBBox]
            if {[$pin yMin] == [$box yMin]} {
                return south
            }
            if {[$pin yMax] == [$box yMax]} {
                return north
            }
            return side
        }
    }
    return none
}

set wanted {}
foreach column $MACRO_COLUMNS {
    lassign $column north_prefix south_prefix
    lappend wanted $north_prefix south $south_prefix north
}
lappend wanted $MACRO_SPINE north
foreach {prefix side} $wanted {
    set inst [find_macro $prefix]
    if {$inst eq "NULL"} {
        result 0 orientation "no macro under $prefix"
        continue
    }
    set orient [$inst getOrient]
    set faces [read_side $inst]
    result [expr {$orient in {R0 MY MX R180} && $faces eq $side}] orientation \
        "[$inst getName] $orient, $MACRO_READ_PIN faces $faces, wanted $side"
}

# Channels and gaps between the macros and to the core edge
set columns {}
foreach column $MACRO_COLUMNS {
    lappend columns [find_macro [lindex $column 0]] [find_macro [lindex $column 1]]
}
if {"NULL" ni $columns} {
    set north_gap [um [expr {[$core yMax] - [[[lindex $columns 0] getBBox] yMax]}]]
    set south_gap [um [expr {[[[lindex $columns 1] getBBox] yMin] - [$core yMin]}]]
    result [expr {abs($north_gap - $MACRO_EDGE_GAP) <= 10 && abs($south_gap - $MACRO_EDGE_GAP) <= 10}] keep-outs \
        [format "north row %.1f um below the core edge, south row %.1f um above it, planned %s" $north_gap $south_gap $MACRO_EDGE_GAP]
    set edges {}
    foreach {north south} $columns {
        lappend edges [[$north getBBox] xMin] [[$north getBBox] xMax]
    }
    set channels {}
    for {set i 1} {$i < [llength $edges] - 1} {incr i 2} {
        lappend channels [um [expr {[lindex $edges [expr {$i + 1}]] - [lindex $edges $i]}]]
    }
    lappend channels [um [expr {[$core xMax] - [lindex $edges end]}]]
    set west_channel [um [expr {[lindex $edges 0] - [$core xMin]}]]
    set ok 1
    foreach channel $channels {
        if {abs($channel - $MACRO_CHANNEL) > 1.0} {
            set ok 0
        }
    }
    result $ok keep-outs "channels between and east of the columns [lmap c $channels {format %.1f $c}] um, planned $MACRO_CHANNEL"
    result [expr {$west_channel >= $MACRO_CHANNEL}] keep-outs [format "west region and channel %.1f um" $west_channel]
}

# Halos: no cell and no row within the halo of a macro
set halo [expr {round($MACRO_PLACE_HALO * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
            && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            lappend intruders [$inst getName]
        }
    }
}
result [expr {[llength $intruders] == 0}] halos \
    "[llength $intruders] cells within $MACRO_PLACE_HALO um of a macro [lrange $intruders 0 4]"
set short_rows 0
set rows_in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $ROW_MIN_WIDTH} {
        incr short_rows
    }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
            && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            incr rows_in_halo
        }
    }
}
result [expr {$rows_in_halo == 0}] halos "$rows_in_halo rows within a macro halo"
result [expr {$short_rows == 0}] rows "$short_rows rows shorter than $ROW_MIN_WIDTH um"
set blocked 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set keep [$blockage getBBox]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin]
            && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
            incr blocked
        }
    }
}
result [expr {$blocked == 0}] keep-outs "$blocked cells inside hard placement blockages"

# PINS
proc wanted_side {name} {
    foreach group $::PIN_GROUPS {
        lassign $group side span patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return none
}

set wrong {}
set layers {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pins
            set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east"
                : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
            if {$side ne [wanted_side [$bterm getName]]} {
                lappend wrong "[$bterm getName] $side"
            }
            set layer [[$box getTechLayer] getName]
            set wanted_layer [expr {$side in {west east} ? $IO_PLACER_H : $IO_PLACER_V}]
            if {$layer ne $wanted_layer} {
                lappend layers "[$bterm getName] $layer"
            }
        }
    }
}
result [expr {$pins > 0 && [llength $wrong] == 0}] pins "$pins signal pins, [llength $wrong] on a wrong side [lrange $wrong 0 4]"
result [expr {$pins > 0 && [llength $layers] == 0}] pins "[llength $layers] signal pins off $IO_PLACER_V and $IO_PLACER_H [lrange $layers 0 4]"

set supply_pins {}
foreach net_name [list $POWER_NET $GROUND_NET] {
    set bterm [$block findBTerm $net_name]
    set count 0
    set off_edge 0
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr count
                if {[[$box getTechLayer] getName] ne "met5" || ([$box xMin] > [$die xMin] && [$box xMax] < [$die xMax])} {
                    incr off_edge
                }
            }
        }
    }
    result [expr {$count > 0 && $off_edge == 0}] supply "$net_name has $count pins, $off_edge of them not at the east or west edge on met5"
}

# ROUTING LAYERS
set top_level [[[$db getTech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
result [expr {$high == 0}] layers "$high signal wire shapes above $MAX_ROUTING_LAYER"

# SRAM PIN DRIVERS
set distances {}
set missing 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        set wanted 0
        foreach pattern $DRIVER_PINS {
            if {[string match $pattern $pin]} {
                set wanted 1
            }
        }
        if {!$wanted} {
            continue
        }
        set driver NULL
        if {[$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $DRIVER_CELL} {
            incr missing
            continue
        }
        lappend distances [list [gap [$driver getBBox] [$iterm getBBox]] "[$macro getName]/$pin"]
    }
}
set largest [lindex [lsort -real -index 0 $distances] end]
result [expr {$missing == 0 && [llength $distances] == 154 && [lindex $largest 0] <= $DRIVER_MAX_DISTANCE}] drivers \
    [format "%d SRAM pins with a %s, %d without, largest distance %.2f um at %s" \
        [llength $distances] $DRIVER_CELL $missing [lindex $largest 0] [lindex $largest 1]]

# SCAN CHAINS
# A chain runs from scan_in[k] through buffers, inverters and lockup latches
# into the SCD pin of each scan flop and from its Q on, to scan_out[k].
proc scan_flop {inst} {
    return [regexp {__se?df} [[$inst getMaster] getName]]
}

# From a net, the next element of its chain: the scan flop whose SCD pin it reaches, or the scan output, through
# at most a few buffers, inverters and lockup latches. A Q net also feeds functional logic, so the search looks for
# an SCD pin or the port first and follows only single-input cells of those kinds.
proc next_in_chain {net out_net depth} {
    if {$net eq $out_net} {
        return end
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [scan_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    if {$depth == 0} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {__(buf|inv|clkbuf|clkinv|dlxtn|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ni {A D}} {
            continue
        }
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set found [next_in_chain [$other getNet] $out_net [expr {$depth - 1}]]
                if {$found ne "NULL"} {
                    return $found
                }
            }
        }
    }
    return NULL
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
        incr scan_flops
    }
}
if {$scan_mode ne "stitched"} {
    puts "NOT CHECKED  scan: the chains are not stitched yet, so they are not checked; $scan_flops scan flops now. After stitching run with SCAN_CHECK=stitched."
} else {
    set chains 0
    set chained 0
    for {set k 0} {$k < 8} {incr k} {
        set bterm [$block findBTerm "scan_in\[$k\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set steps 0
        set ended 0
        set out [$block findBTerm "scan_out\[$k\]"]
        set out_net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
        while {$net ne "NULL" && $steps < 100000} {
            incr steps
            set next [next_in_chain $net $out_net 6]
            if {$next eq "end"} {
                set ended 1
                break
            }
            if {$next eq "NULL"} {
                break
            }
            incr length
            set q [$next findITerm Q]
            set net [expr {$q eq "NULL" ? "NULL" : [$q getNet]}]
        }
        if {$ended && $length > 0} {
            incr chains
            incr chained $length
        }
        puts "      scan chain $k: $length flops, [expr {$ended ? "reaches" : "does not reach"}] scan_out\[$k\]"
    }
    result [expr {$chains == 8 && $chained == $scan_flops && $scan_flops > 0}] scan \
        "$chains of 8 chains stitched, $chained of $scan_flops scan flops in them"
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
