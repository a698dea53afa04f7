source [file join [file dirname [info script]] setup.tcl]

set views $::env(PNR_VIEWS_DIR)
set step $::env(VIEW_STEP)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corner $::env(VIEW_CORNER)
if {$step ni {reference constraints model}} {
    error "views: no step $step"
}
if {$step eq "model" && $mode ne "func"} {
    error "views: the timing model has no $mode mode"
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
read_liberty $SRAM_LIB

# The reference and model steps run in OpenROAD on the final DEF, whose timer
# is sign-off's. In the layout tool the helper leaves the scan lockup latches
# out of the mean clock arrival, which put the 90 MHz base's clk_fab budgets
# 17.7 ps from sign-off's at tt, and its timer gives the clk_core mux output a
# 6 ps slower transition at ss, which carries into every clk_core arc.
if {$step eq "constraints"} {
    read_db $::env(VIEW_DATABASE)
} else {
    read_def $::env(FINAL_DEF)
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
set filtered $views/source/${step}_${mode}_$corner.sdc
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
set model $views/source/pru_$corner.model.lib
if {$step eq "constraints"} {
    write_sdc $view_sdc
    puts "views: $mode constraints at $corner written to $view_sdc"
    if {$mode eq "shift"} {
        exit
    }

    # MODEL TABLES
    # OpenROAD's model writer gives each output one late arc and each input
    # scalar checks, without the derates, so the layout tool writes the
    # tables, early and late, and the model step times their points again.
    # Its timer settings serve the arcs that the model step keeps.
    source [file join [file dirname [info script]] .. tools views.tcl]
    write_timing_model -library_name pru_$corner $model

    # PHYSICAL AND NETLIST VIEWS
    # Written once, from the typical session.
    if {[string match tt_* $corner]} {
        # Each routing layer is closed over the whole die, pins included, which
        # keeps the abstract small and leaves nothing for the top to squeeze in.
        write_abstract_lef -bloat_occupied_layers $views/pru.lef
        write_verilog -remove_cells [concat $FILL_CELLS [list $TAP_CELL_NAME]] $views/pru.v
    }
    exit
}

# OUTPUT ARC TABLES
# Every point of each clock-to-output delay table is timed again here, derates
# included, at the clock transition and output load of that point. The model
# writer leaves the derates out of these arcs, and runs up to 31 ps early even
# without them.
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
set checks {}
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
            lappend $kind [dict create port $pin clock $related type $type early $early \
                table $table template $table_template header $header first $first last $index]
            set table ""
        } elseif {![regexp {^\s*$} $line]} {
            error "views: unexpected line $index in a table of $pin: $line"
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
        set kind tables
        set header $index
        dict lappend load_templates $pin $table_template
    } elseif {$direction eq "input" && [regexp {^\s*(rise_constraint|fall_constraint)\(([^)]+)\)\s*\{} $line -> table table_template]} {
        if {$type in {min_pulse_width minimum_period}} {
            # A clock pin's own checks are the writer's.
            set table ""
        } elseif {$type ni {setup_rising hold_rising} || $early} {
            error "views: $pin has a [expr {$early ? "conditional " : ""}]$type check, which is not timed here"
        } else {
            set kind checks
            set header $index
        }
    } elseif {$direction eq "output" && [regexp {^\s*(rise|fall)_transition\(([^)]+)\)\s*\{} $line -> edge name]} {
        dict lappend load_templates $pin $name
    }
}
if {![llength $tables]} {
    error "views: the model has no clock-to-output arc"
}
if {![llength $checks]} {
    error "views: the model has no setup or hold arc"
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
proc template_points {name templates} {
    if {$name eq "scalar"} {
        return [list {slew 0 load 0 data 0}]
    }
    set axes [dict get $templates $name]
    set rows {{}}
    foreach key {variable_1 variable_2 variable_3} index {index_1 index_2 index_3} {
        if {![dict exists $axes $key]} {
            break
        }
        switch [dict get $axes $key] {
            input_net_transition - related_pin_transition { set axis slew }
            constrained_pin_transition { set axis data }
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
    return [lmap row $rows { dict merge {slew 0 load 0 data 0} $row }]
}

set slews {}
set loads {}
set points {}
foreach arc $tables {
    set table_points [template_points [dict get $arc template] $templates]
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
# The timer keeps the reduced parasitics of a net whose load changed after
# the SPEF was read, which put one output 29 ps early, so the SPEF is read
# again after the loads change.
proc nth {values round} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {min($round, [llength $sorted] - 1)}]]
}
set slew_rounds [tcl::mathfunc::max {*}[lmap {clock values} $slews { dict size $values }]]
set load_rounds [tcl::mathfunc::max {*}[lmap {port values} $loads { dict size $values }]]
set arrivals {}
for {set load_round 0} {$load_round < $load_rounds} {incr load_round} {
    dict for {port values} $loads {
        set_load [dict get $outside $port [nth [dict keys $values] $load_round]] [get_ports $port]
    }
    read_spef $views/pru_$corner.spef
    for {set slew_round 0} {$slew_round < $slew_rounds} {incr slew_round} {
        dict for {clock values} $slews {
            set_input_transition [nth [dict keys $values] $slew_round] [get_ports $clock]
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

# A table's values, one line for each row
proc values_text {values template templates indent} {
    if {$template eq "scalar"} {
        set columns 1
    } else {
        set columns [llength [dict get $templates $template [expr {[dict exists $templates $template index_2] ? "index_2" : "index_1"}]]]
    }
    set rows {}
    for {set start 0} {$start < [llength $values]} {incr start $columns} {
        lappend rows "\"[join [lrange $values $start [expr {$start + $columns - 1}]] ,]\""
    }
    return "${indent}values([join $rows ",\\\n$indent"]);"
}

proc model_values {lines first last} {
    set values {}
    foreach {whole row} [regexp -all -inline {"([^"]*)"} [join [lrange $lines $first $last] ""]] {
        lappend values {*}[split [string map {" " ""} $row] ,]
    }
    return $values
}

# Each table rewritten with the timed delays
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
    set old [model_values $lines $first $last]
    set model_points [template_points $model_template $templates]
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
    dict set rewritten $header [regsub {\([^)]+\)} [lindex $lines $header] "($template)"]
    set indent [lindex [regexp -inline {^\s*} [lindex $lines $first]] 0]
    dict set rewritten $first [values_text $values $template $templates $indent]
    for {set skipped [expr {$first + 1}]} {$skipped <= $last} {incr skipped} {
        dict set rewritten $skipped {}
    }
}
# INPUT CHECK TABLES
# Every point of each setup and hold table is timed again at the transitions
# of its clock and its input, derates included: the input's latest (setup) or
# earliest (hold) arrival at a register or clock gate against that pin's clock
# arrival, with the cell's own setup or hold time. A check that has no clocked
# path here keeps the writer's table: the resets, which only a maximum delay
# bounds, and the scan inputs' setup, which the functional mode holds off.
# One search from all inputs lists every path to every endpoint, which takes
# under a second where a search from each input took half a minute.
set clock_slews {}
set data_slews {}
set check_points {}
foreach arc $checks {
    set table_points [template_points [dict get $arc template] $templates]
    foreach point $table_points {
        dict set clock_slews [dict get $arc clock] [dict get $point slew] 1
        dict set data_slews [dict get $arc port] [dict get $point data] 1
    }
    lappend check_points $table_points
}

proc start_arrival {end} {
    get_property [lindex [get_property $end points] 0] arrival
}

set inputs [lmap port [dict keys $data_slews] { get_ports $port }]
set endpoint_limit 1000
set search_limit 1000000
set clock_rounds [tcl::mathfunc::max {*}[lmap {clock values} $clock_slews { dict size $values }]]
set data_rounds [tcl::mathfunc::max {*}[lmap {port values} $data_slews { dict size $values }]]
set constraints {}
for {set clock_round 0} {$clock_round < $clock_rounds} {incr clock_round} {
    dict for {clock values} $clock_slews {
        set_input_transition [nth [dict keys $values] $clock_round] [get_ports $clock]
    }
    for {set data_round 0} {$data_round < $data_rounds} {incr data_round} {
        dict for {port values} $data_slews {
            set_input_transition [nth [dict keys $values] $data_round] [get_ports $port]
        }
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set ends [find_timing_paths -${edge}_from $inputs -path_delay $side \
                    -group_path_count $search_limit -endpoint_path_count $endpoint_limit]
                set endpoint_paths {}
                foreach end $ends {
                    dict incr endpoint_paths [get_full_name [$end pin]]
                    if {![$end is_check] || [$end is_path_delay]} {
                        continue
                    }
                    set clock [get_name [$end target_clk]]
                    if {![dict exists $clock_slews $clock]} {
                        continue
                    }
                    set port [get_full_name [get_property $end startpoint]]
                    set data [expr {[$end data_arrival_time] * 1e9 - [start_arrival $end]}]
                    set latency [expr {[$end target_clk_delay] * 1e9}]
                    set margin [expr {[$end margin] * 1e9}]
                    set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
                    set key [list $port $clock ${edge}_constraint $check \
                        [nth [dict keys [dict get $clock_slews $clock]] $clock_round] \
                        [nth [dict keys [dict get $data_slews $port]] $data_round]]
                    if {![dict exists $constraints {*}$key] || $value > [dict get $constraints {*}$key]} {
                        dict set constraints {*}$key $value
                    }
                }
                if {[llength $ends] >= $search_limit
                        || [tcl::mathfunc::max 0 {*}[dict values $endpoint_paths]] >= $endpoint_limit} {
                    error "views: the $check paths from the inputs reach the search's limits, so some may be missing"
                }
            }
        }
    }
}

set check_change 0.0
set kept {}
foreach arc $checks table_points $check_points {
    dict with arc {}
    set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
    if {![dict exists $constraints $port $clock $table $check]} {
        lappend kept "$port $table $check"
        continue
    }
    set values {}
    foreach point $table_points {
        set key [list $port $clock $table $check [dict get $point slew] [dict get $point data]]
        if {![dict exists $constraints {*}$key]} {
            error "views: no $check of $port against $clock at [dict get $point slew] and [dict get $point data] ns"
        }
        lappend values [format %.5f [dict get $constraints {*}$key]]
    }
    set old [model_values $lines $first $last]
    if {[llength $old] != [llength $values]} {
        error "views: $table of $port against $clock holds [llength $old] values, its template [llength $values]"
    }
    foreach before $old after $values {
        set check_change [expr {max($check_change, abs($after - $before))}]
    }
    set indent [lindex [regexp -inline {^\s*} [lindex $lines $first]] 0]
    dict set rewritten $first [values_text $values $template $templates $indent]
    for {set skipped [expr {$first + 1}]} {$skipped <= $last} {incr skipped} {
        dict set rewritten $skipped {}
    }
}
if {[llength $kept] == [llength $checks]} {
    error "views: no setup or hold table could be timed"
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
puts [format "views: %d output delay tables timed at %d transitions and %d loads, by up to %.3f ns from the model;\
    %d given all of their output's load points in %d templates" \
    [llength $tables] $slew_rounds $load_rounds $change $widened $template_number]
puts [format "views: %d input check tables timed at %d clock and %d input transitions, by up to %.3f ns from the\
    model; %d kept from the model: %s" [expr {[llength $checks] - [llength $kept]}] $clock_rounds $data_rounds \
    $check_change [llength $kept] [join $kept ", "]]
puts "views: $corner written to $views"
