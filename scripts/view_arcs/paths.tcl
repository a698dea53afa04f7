proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "arc_paths: $name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { error "arc_paths: cannot read $path" }
  return $path
}

set corner [setting ARC_PATHS_CORNER]
set views [setting ARC_PATHS_VIEWS]
set platform [setting ARC_PATHS_PLATFORM]
set pdk [setting PDK_ROOT]/sky130A/libs.ref

# LAYOUT, PARASITICS AND CONSTRAINTS OF THE VIEWS
read_lef [need_file $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [need_file $platform/lef/sky130_fd_sc_hd_merged.lef]
read_lef [need_file $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
read_liberty [need_file $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
read_liberty [need_file [setting SRAM_LIB_VIEW]]
read_def [need_file [setting ARC_PATHS_DEF]]

# The timing model of the views gives every port's arcs against the clock of its registers, with no timing exception,
# so the exceptions are left out here and the same paths are found. The reset ports' arcs are recovery checks.
set file [open [need_file $views/pru_$corner.sdc]]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set sdc [setting ARC_PATHS_SDC]
set output [open $sdc w]
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\s} $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $output
if {!$dropped} { error "arc_paths: the constraints hold no timing exception" }
read_sdc $sdc
set ::sta_recovery_removal_checks_enabled 1

# The reset ports are asynchronous and have no input delay, and the model gives their recovery against the clock of
# their synchronizer, so each reset in the list is given a zero input delay on that clock.
set file [open [need_file [setting ARC_PATHS_ARCS]]]
foreach row [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $row \t] row_corner group port check edge clock
  if {$row_corner eq $corner && [string match rst_* $port]} {
    set_input_delay 0.0 -clock [get_clocks $clock] -add_delay [get_ports $port]
  }
}
close $file
read_spef [need_file $views/pru_$corner.spef]

sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "arc_paths: cannot read the parasitic annotation report"
}
puts "arc_paths: $unannotated drivers without parasitics"

# PLACES
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

proc port_place {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} { error "arc_paths: no port $name in the layout" }
  centre [$term getBBox]
}

proc instance_place {instance} {
  centre [[sta::sta_to_db_inst $instance] getBBox]
}

# A register clock pin's arrival, early or late
proc clock_arrival {pin side} {
  sta::with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp -line {^\(\S+ \^\) r (\S+):(\S+) f} $report -> early late]} {
    error "arc_paths: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {$side eq "max" ? $late : $early}]
}

# The pins and arrivals of a data path, taken at once: a path end found by the timer does not outlive its next
# report.
proc raw_points {end} {
  lmap point [get_property $end points] { list [get_property $point pin] [get_property $point arrival] }
}

# Every point of a data path as instance|cell|cell delay|wire delay|x|y, the wire delay being the one into it
proc path_points {raw first_arrival} {
  set points {}
  set previous $first_arrival
  set wire 0.0
  foreach point $raw {
    lassign $point pin arrival
    set increment [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port]} {
      set wire [expr {$wire + $increment}]
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $increment}]
      continue
    }
    set instance [$pin instance]
    lassign [instance_place $instance] x y
    lappend points [format "%s|%s|%.5f|%.5f|%.1f|%.1f" [get_full_name $instance] \
                      [string map {sky130_fd_sc_hd__ ""} [get_property $instance ref_name]] $increment $wire $x $y]
    set wire 0.0
  }
  list $points $wire
}

# ONE ARC
proc trace {port check edge clock} {
  set side [expr {$check in {setup "clock to output max"} ? "max" : "min"}]
  set object [get_ports $port]
  if {$check in {setup hold}} {
    set ends [find_timing_paths -${edge}_from $object -to [get_clocks $clock] -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $object -path_delay $side -group_path_count 1]
  }
  if {![llength $ends]} { return "no path" }
  set end [lindex $ends 0]
  if {[$end is_unconstrained] || [$end is_path_delay]} { return "no clocked path" }
  lassign [port_place $port] port_x port_y
  if {$check in {setup hold}} {
    if {![$end is_check]} { return "no check at the end" }
    set register [[$end pin] instance]
    set raw [raw_points $end]
    set start_arrival [lindex $raw 0 1]
    set latency [expr {[$end target_clk_delay] * 1e9}]
    set data [expr {[$end data_arrival_time] * 1e9 - $start_arrival}]
    set margin [expr {[$end margin] * 1e9}]
    set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
    lassign [path_points $raw $start_arrival] points last_wire
    set clock_to_output 0.0
  } else {
    set register [[get_property $end startpoint] instance]
    set raw [raw_points $end]
    # Between clocks of no common period the timer counts the path end's arrival from a later edge of the launching
    # clock, so the arc is taken from the path's own points.
    set value [lindex $raw end 1]
    set clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
    if {![llength $clock_pin]} { return "the path starts at no register clock pin" }
    set latency [clock_arrival [lindex $clock_pin 0] $side]
    lassign [path_points $raw $latency] points last_wire
    set clock_to_output [lindex [split [lindex $points 0] |] 2]
    set points [lrange $points 1 end]
    set data [expr {$value - $latency - $clock_to_output}]
    set margin 0.0
  }
  lassign [instance_place $register] register_x register_y
  return [list ok [get_full_name $register] [string map {sky130_fd_sc_hd__ ""} [get_property $register ref_name]] \
            $value $latency $clock_to_output $data $margin $last_wire $port_x $port_y $register_x $register_y \
            [join $points ";"]]
}

# The latest or earliest register clock pin of a clock
proc trace_clock {port check edge} {
  if {[string match "insertion*" $check]} {
    sta::with_output_to_variable report [list report_clock_latency -clock [get_clocks $port] -digits 5]
    set section [expr {$edge eq "rise" ? "rise -> rise" : "fall -> fall"}]
    set at [string first $section $report]
    if {$at < 0} { return "no $section latency" }
    # The report gives the earliest sink in its first column and the latest in its second.
    set found {}
    foreach line [lrange [split [string range $report $at end] \n] 1 end] {
      if {[regexp {^(\s*)([\d.]+)\s+network latency (\S+)\s*$} $line -> indent value pin]} {
        dict set found [expr {[string length $indent] > 4 ? "insertion max" : "insertion min"}] [list $value $pin]
      }
      if {[dict size $found] == 2} break
    }
    if {![dict exists $found $check]} { return "cannot read the clock latency" }
    lassign [dict get $found $check] value pin
    if {$pin eq ""} { return "cannot read the clock latency" }
    set register [[get_pins $pin] instance]
    lassign [instance_place $register] x y
    lassign [port_place $port] port_x port_y
    return [list ok [get_full_name $register] [string map {sky130_fd_sc_hd__ ""} [get_property $register ref_name]] \
              $value $value 0.0 0.0 0.0 0.0 $port_x $port_y $x $y ""]
  }
  return "not traced"
}

# ARCS
set file [open [need_file [setting ARC_PATHS_ARCS]]]
set rows [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set out [open [setting ARC_PATHS_OUT].part w]
set traced 0

# The model states the clock insertion without the derates, so those arcs come last, once the derates are gone.
proc trace_row {out row} {
  lassign [split $row \t] row_corner group port check edge clock
  if {$port eq $clock && $check ni {setup hold}} {
    set result [trace_clock $port $check $edge]
  } else {
    set result [trace $port $check $edge $clock]
  }
  if {[lindex $result 0] ne "ok"} {
    puts $out [join [list $port $check $edge $clock $result] \t]
  } else {
    puts $out [join [concat [list $port $check $edge $clock] $result] \t]
  }
}

set insertion {}
foreach row $rows {
  lassign [split $row \t] row_corner group port check edge clock
  if {$row_corner ne $corner} continue
  if {[string match "insertion*" $check]} {
    lappend insertion $row
    continue
  }
  trace_row $out $row
  incr traced
}
unset_timing_derate
foreach row $insertion {
  trace_row $out $row
  incr traced
}
close $out
file rename -force [setting ARC_PATHS_OUT].part [setting ARC_PATHS_OUT]
puts "arc_paths: $traced arcs traced at $corner"
