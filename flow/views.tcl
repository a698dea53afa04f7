source [file join [file dirname [info script]] setup.tcl]

set views $::env(PNR_VIEWS_DIR)
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : "corner"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corner $::env(VIEW_CORNER)
if {$step ni {reference corner}} {
    error "views: no step $step"
}
if {![dict exists $VIEW_CORNERS $corner]} {
    error "views: no corner $corner in the settings"
}
file mkdir $views/source

# LIBRARIES
# Every session has one corner alone, the reference step too, so that no
# other corner's delays reach its timing model or its reference pins. The
# SRAM has a typical view only.
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_liberty $LIB_DIR/[lindex [dict get $VIEW_CORNERS $corner] 0]
read_liberty $SRAM_DIR/lib/${SRAM_CELL}_TT_1p8V_25C.lib

# The reference step runs in OpenROAD on the final DEF, as sign-off does. In
# the layout tool the helper falls back to procs that leave the scan lockup
# latches out of the mean clock arrival, and its timer differs slightly, which
# put the 90 MHz base's clk_fab budgets 17.7 ps from sign-off's at tt.
if {$step eq "reference"} {
    read_def $::env(FINAL_DEF)
} else {
    read_db $::env(VIEW_DATABASE)
}

# Read before the constraints, because the helper finds the reference pins
# from the clock arrivals of the routed layout.
read_spef $views/pru_$corner.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# The integrator's own drivers take the place of ours, and a driving cell
# on the clock ports would be counted into every arc of the model. Each
# port budget takes its reference pin from reference_arrival below.
switch $mode {
    func {
        set sdc $SDC_FILE
        set view_sdc $views/pru_$corner.sdc
    }
    shift {
        set sdc $::env(SHIFT_SDC_FILE)
        set view_sdc $views/pru_shift_$corner.sdc
    }
    default {
        error "views: no mode $mode"
    }
}
set input [open $sdc]
set filtered $views/source/${mode}_$corner.sdc
set output [open $filtered w]
set dropped 0
set budgets 0
foreach line [split [read $input] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    incr budgets [regsub -all {\mat_mean_arrival\M} $line reference_arrival line]
    puts $output $line
}
close $input
close $output
if {$dropped == 0} {
    error "views: $sdc has no set_driving_cell to leave out"
}
if {$budgets == 0} {
    error "views: $sdc counts no port budget from at_mean_arrival"
}

# REFERENCE PINS
# Sign-off times one corner at a time, and its helper then counts the port
# budgets from the register nearest the mean clock arrival at that corner.
# The reference step keeps the register that the helper picks at this
# corner, and the corner session writes this corner's SDC from it.
set pin_file $views/source/reference_${mode}_$corner.tcl
if {$step eq "reference"} {
    set reference_pins {}
    proc reference_arrival {clock} {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "views: the helper gives $clock no reference pin"
        }
        dict set ::reference_pins $clock [get_full_name [lindex $words $at+1]]
        return $words
    }
} else {
    set file [open $pin_file]
    set reference_pins [string trim [read $file]]
    close $file
    proc reference_arrival {clock} {
        if {![dict exists $::reference_pins $clock]} {
            error "views: the reference step chose no pin for $clock"
        }
        list -clock $clock -reference_pin [get_pins [dict get $::reference_pins $clock]]
    }
}

set ::clock_tree_built 1
read_sdc $filtered

# REFERENCE STEP
if {$step eq "reference"} {
    set file [open $pin_file w]
    puts $file $reference_pins
    close $file
    dict for {clock pin} $reference_pins {
        puts "views: $mode budgets on $clock count from $pin at $corner"
    }
    exit
}

# Read again, as sign-off does, so that the loads set by the constraints
# reach the reduced nets.
read_spef $views/pru_$corner.spef

# CONSTRAINT VIEW
# Written before the arc timing below changes the port loads and clock
# transitions.
write_sdc $view_sdc
puts "views: $mode constraints at $corner written to $view_sdc"
if {$mode eq "shift"} {
    exit
}

# PHYSICAL AND NETLIST VIEWS
# Written once, from the typical session.
if {[string match tt_* $corner]} {
    # Each routing layer is closed over the whole die, pins included, which
    # keeps the abstract small and leaves nothing for the top to squeeze in.
    write_abstract_lef -bloat_occupied_layers $views/pru.lef
    write_verilog -remove_cells [concat $FILL_CELLS [list $TAP_CELL_NAME]] $views/pru.v
}

# TIMING MODEL
# The layout tool's own timer settings make it time as sign-off does. Without
# them it delays a gate whose inputs carry one signal as if they switched
# together, which sign-off's timer does not.
source [file join [file dirname [info script]] .. tools views.tcl]

set model $views/pru_$corner.model.lib
write_timing_model -library_name pru_$corner $model

# OUTPUT ARC TABLES
# Every point of each clock-to-output delay table is timed again here, derates
# included, at the clock transition and output load of that point. The model
# writer leaves the derates out of these arcs, and runs up to 31 ps early even
# without them. Its input checks agree with the timer and are kept.
# A table's load is the whole net's. A timer that reads the view adds the
# output's own capacitance (the port's net inside the block) to the load
# outside, so each point is timed with that capacitance taken off its load.
# The writer keeps only three to five of an output's load points in its delay
# tables, where its transition tables have all of them. Between the far points
# a light load read 5.4 ps off the block, so every delay table is timed at all
# of its output's load points.
set file [open $model]
set lines [split [read $file] \n]
close $file

set templates {}
set tables {}
set capacitances {}
set load_templates {}
set open_template ""
set direction ""
set table ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$table ne ""} {
        if {[regexp {^\s*values\(} $line]} {
            set first $index
            while {![regexp {\);\s*$} [lindex $lines $index]]} {
                incr index
            }
            lappend tables [dict create port $pin clock $related type $type early $early \
                table $table template $table_template header $header first $first last $index]
            set table ""
        } elseif {![regexp {^\s*$} $line]} {
            error "views: unexpected line $index in a delay table of $pin: $line"
        }
    } elseif {[regexp {^\s*lu_table_template\(([^)]+)\)\s*\{} $line -> open_template]} {
        dict set templates $open_template {}
    } elseif {$open_template ne "" && [regexp {^\s*(variable_[123])\s*:\s*(\w+)\s*;} $line -> key value]} {
        dict set templates $open_template $key $value
    } elseif {$open_template ne "" && [regexp {^\s*(index_[123])\s*\("([^"]*)"\)\s*;} $line -> key value]} {
        dict set templates $open_template $key [split [string map {" " ""} $value] ,]
    } elseif {$open_template ne "" && [regexp {^\s*\}} $line]} {
        set open_template ""
        set templates_end $index
    } elseif {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        set direction ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
    } elseif {$direction eq "output" && [regexp {^\s*(rise|fall)_capacitance\s*:\s*([^;\s]+)\s*;} $line -> edge value]} {
        dict set capacitances $pin $edge $value
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set related ""
        set type ""
        set early 0
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        # The writer marks the early group of each arc with a condition.
        set early 1
    } elseif {$direction eq "output" && [regexp {^\s*(cell_rise|cell_fall)\(([^)]+)\)\s*\{} $line -> table table_template]} {
        if {$type ni {rising_edge falling_edge}} {
            error "views: $pin has a $type delay arc, which is not timed here"
        }
        set header $index
        dict lappend load_templates $pin $table_template
    } elseif {$direction eq "output" && [regexp {^\s*(rise|fall)_transition\(([^)]+)\)\s*\{} $line -> edge name]} {
        dict lappend load_templates $pin $name
    }
}
if {![llength $tables]} {
    error "views: the model has no clock-to-output arc"
}

# Load points of each output, from all of its tables
proc load_index {axes} {
    foreach key {variable_1 variable_2 variable_3} index {index_1 index_2 index_3} {
        if {[dict exists $axes $key] && [dict get $axes $key] eq "total_output_net_capacitance"} {
            return $index
        }
    }
    return ""
}

set port_loads {}
dict for {port names} $load_templates {
    set values {}
    foreach name [lsort -unique $names] {
        set index [load_index [dict get $templates $name]]
        if {$index eq ""} {
            error "views: $name of $port has no load axis"
        }
        foreach value [dict get $templates $name $index] {
            if {[lsearch -exact -real $values $value] < 0} {
                lappend values $value
            }
        }
    }
    dict set port_loads $port [lsort -real $values]
}

# A template for each delay table with its output's load points
set template_number 0
set added {}
set added_text {}
set widened 0
set retemplated {}
foreach arc $tables {
    set axes [dict get $templates [dict get $arc template]]
    set index [load_index $axes]
    set wanted [dict replace $axes $index [dict get $port_loads [dict get $arc port]]]
    dict set arc model_template [dict get $arc template]
    if {[dict get $axes $index] ne [dict get $wanted $index]} {
        incr widened
        if {![dict exists $added $wanted]} {
            set name template_loads_[incr template_number]
            dict set added $wanted $name
            dict set templates $name $wanted
            lappend added_text "  lu_table_template($name) \{"
            foreach key {variable_1 variable_2 variable_3} {
                if {[dict exists $wanted $key]} {
                    lappend added_text "    $key : [dict get $wanted $key];"
                }
            }
            foreach key {index_1 index_2 index_3} {
                if {[dict exists $wanted $key]} {
                    lappend added_text "    $key\(\"[join [dict get $wanted $key] ,]\"\);"
                }
            }
            lappend added_text "  \}"
        }
        dict set arc template [dict get $added $wanted]
    }
    lappend retemplated $arc
}
set tables $retemplated

# Points of a template, in the order of its values
proc template_points {name axes} {
    set rows {{}}
    foreach key {variable_1 variable_2 variable_3} index {index_1 index_2 index_3} {
        if {![dict exists $axes $key]} {
            break
        }
        switch [dict get $axes $key] {
            input_net_transition { set axis slew }
            total_output_net_capacitance { set axis load }
            default { error "views: $name has the axis [dict get $axes $key]" }
        }
        set expanded {}
        foreach row $rows {
            foreach value [dict get $axes $index] {
                lappend expanded [concat $row [list $axis $value]]
            }
        }
        set rows $expanded
    }
    return [lmap row $rows { dict merge {slew 0 load 0} $row }]
}

set slews {}
set loads {}
set points {}
foreach arc $tables {
    set table_points [template_points [dict get $arc template] [dict get $templates [dict get $arc template]]]
    foreach point $table_points {
        dict set slews [dict get $arc clock] [dict get $point slew] 1
        dict set loads [dict get $arc port] [dict get $point load] 1
    }
    lappend points $table_points
}

# Load outside the block at each output, for each load of its tables
set outside {}
dict for {port values} $loads {
    if {![dict exists $capacitances $port rise] || ![dict exists $capacitances $port fall]} {
        error "views: the model gives $port no rise and fall capacitance"
    }
    set own [dict get $capacitances $port rise]
    if {$own != [dict get $capacitances $port fall]} {
        error "views: $port has a rise capacitance of $own pF and a fall capacitance of [dict get $capacitances $port fall] pF"
    }
    foreach load [dict keys $values] {
        # The writer rounds the first load and the capacitance apart by
        # well under a hundredth of a femtofarad.
        set external [expr {$load - $own}]
        if {$external < -0.00001} {
            error "views: $port has a table load of $load pF, under its own $own pF"
        }
        dict set outside $port $load [expr {max(0.0, $external)}]
    }
}

# In each round every clock port takes one of its transitions and every
# output one of its loads. An arc depends on its own clock and output alone.
proc nth {values round} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {min($round, [llength $sorted] - 1)}]]
}
set slew_rounds [tcl::mathfunc::max {*}[lmap {clock values} $slews { dict size $values }]]
set load_rounds [tcl::mathfunc::max {*}[lmap {port values} $loads { dict size $values }]]
set arrivals {}
for {set slew_round 0} {$slew_round < $slew_rounds} {incr slew_round} {
    dict for {clock values} $slews {
        set_input_transition [nth [dict keys $values] $slew_round] [get_ports $clock]
    }
    for {set load_round 0} {$load_round < $load_rounds} {incr load_round} {
        dict for {port values} $loads {
            set_load [dict get $outside $port [nth [dict keys $values] $load_round]] [get_ports $port]
        }
        dict for {port values} $loads {
            set load [nth [dict keys $values] $load_round]
            with_output_to_variable report [list report_arrival -digits 6 [get_ports $port]]
            foreach {whole clock mark rise_min rise_max fall_min fall_max} [regexp -all -inline -line \
                    {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$} $report] {
                if {![dict exists $slews $clock]} {
                    continue
                }
                set slew [nth [dict keys [dict get $slews $clock]] $slew_round]
                dict set arrivals $port $clock $mark $slew $load \
                    [dict create cell_rise [list $rise_min $rise_max] cell_fall [list $fall_min $fall_max]]
            }
        }
    }
}

# Each table rewritten with the timed delays, one line for each row
set change 0.0
set rewritten {}
foreach arc $tables table_points $points {
    dict with arc {}
    set mark [expr {$type eq "rising_edge" ? "^" : "v"}]
    set values {}
    foreach point $table_points {
        set key [list $port $clock $mark [dict get $point slew] [dict get $point load]]
        if {![dict exists $arrivals {*}$key]} {
            error "views: no arrival at $port from $clock $mark at [dict get $point slew] ns and [dict get $point load] pF"
        }
        set value [lindex [dict get $arrivals {*}$key $table] [expr {$early ? 0 : 1}]]
        if {![string is double -strict $value]} {
            error "views: the arrival at $port from $clock reads $value"
        }
        lappend values [format %.5f $value]
    }
    # Change from the model at the model's own points
    set old {}
    foreach {whole row} [regexp -all -inline {"([^"]*)"} [join [lrange $lines $first $last] ""]] {
        lappend old {*}[split [string map {" " ""} $row] ,]
    }
    set model_points [template_points $model_template [dict get $templates $model_template]]
    if {[llength $old] != [llength $model_points]} {
        error "views: $table of $port from $clock holds [llength $old] values, its template [llength $model_points]"
    }
    foreach before $old point $model_points {
        set at [lsearch -exact [lmap each $table_points { expr {[dict get $each slew] == [dict get $point slew]
            && [dict get $each load] == [dict get $point load]} }] 1]
        if {$at < 0} {
            error "views: $table of $port from $clock lost the model's point at [dict get $point slew] ns and [dict get $point load] pF"
        }
        set change [expr {max($change, abs([lindex $values $at] - $before))}]
    }
    set columns [llength [dict get $templates $template [expr {[dict exists $templates $template index_2] ? "index_2" : "index_1"}]]]
    set rows {}
    for {set start 0} {$start < [llength $values]} {incr start $columns} {
        lappend rows "\"[join [lrange $values $start [expr {$start + $columns - 1}]] ,]\""
    }
    dict set rewritten $header [regsub {\([^)]+\)} [lindex $lines $header] "($template)"]
    set indent [lindex [regexp -inline {^\s*} [lindex $lines $first]] 0]
    dict set rewritten $first "${indent}values([join $rows ",\\\n$indent"]);"
    for {set skipped [expr {$first + 1}]} {$skipped <= $last} {incr skipped} {
        dict set rewritten $skipped {}
    }
}
if {[llength $added_text]} {
    dict set rewritten $templates_end [join [concat [list [lindex $lines $templates_end]] $added_text] \n]
}
set output [open $views/pru_$corner.lib w]
for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![dict exists $rewritten $index]} {
        puts $output [lindex $lines $index]
    } elseif {[dict get $rewritten $index] ne ""} {
        puts $output [dict get $rewritten $index]
    }
}
close $output
file delete $model
puts [format "views: %d output delay tables timed at %d transitions and %d loads, by up to %.3f ns from the model;\
    %d given all of their output's load points in %d templates" \
    [llength $tables] $slew_rounds $load_rounds $change $widened $template_number]
puts "views: $corner written to $views"
