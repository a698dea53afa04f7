source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# BOXES
# Spare cells by name, the design's other cells and the macros, in microns
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SPARE_BOXES) w]
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        set kind [$inst getName]
        incr spares
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *__fill_* [$master getName]]} {
        continue
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
# TAKEN SPARES
# With a change's map, every spare that it names must have left its ties in this layout, and no other spare may
# have. The wires of the nets on the pins that the map names are the change's.
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    set mapped [dict create]
    set stream [open $::env(SPARE_MAP)]
    foreach line [split [read $stream] \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] eq "cell"} {
            dict set mapped [lindex $fields 2] [lmap field [lrange $fields 6 end] { lindex [split $field =] 0 }]
        }
    }
    close $stream
    if {![dict size $mapped]} {
        error "spare_image: $::env(SPARE_MAP) takes no spare cell"
    }

    set taken {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [string match *_tie_* $name]} continue
        set off 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || ([string match *_flop_* $name] && $pin ne "D")} continue
            if {[string match *_diode_* $name]} {
                set off [expr {$net ne "NULL"}]
            } elseif {$net eq "NULL" || ![regexp {^spare_.+_tie_[0-9]+_lo$} [$net getName]]} {
                set off 1
            }
        }
        if {$off} {
            lappend taken $name
        }
    }
    foreach name $taken {
        if {![dict exists $mapped $name]} {
            error "spare_image: $name is off its ties, but the map does not take it"
        }
    }
    foreach name [dict keys $mapped] {
        if {$name ni $taken} {
            error "spare_image: the map takes $name, which is not off its ties in $::env(IMAGE_DEF)"
        }
    }

    set wires [dict create]
    foreach name $taken {
        set inst [$block findInst $name]
        foreach pin [dict get $mapped $name] {
            set net [[$inst findITerm $pin] getNet]
            if {[$net getWire] ne "NULL"} {
                dict set wires [$net getName] [$net getWire]
            }
        }
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    dict for {net wire} $wires {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} continue
                puts $out [format "wire %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
                    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
            }
        }
    }
    foreach name $taken {
        puts $out "taken $name"
    }
    puts "spare_image: [llength $taken] spare cells taken by $::env(SPARE_MAP), [dict size $wires] nets of theirs"
}

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
    [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
close $out
if {!$spares} {
    error "spare_image: $::env(IMAGE_DEF) holds no spare cells"
}
puts "spare_image: $spares spare cells"
