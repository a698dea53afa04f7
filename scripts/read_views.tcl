set views $::env(READ_VIEWS_DIR)
set corner $::env(READ_VIEWS_CORNER)
set mode $::env(READ_VIEWS_MODE)
set sdc $::env(READ_VIEWS_SDC)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref

# NETLIST AND CONSTRAINTS
read_lef $::env(READ_VIEWS_TECH_LEF)
read_lef $::env(READ_VIEWS_CELL_LEF)
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB_VIEW)
read_verilog $views/pru.v
link_design pru
puts "read_views: sdc begin"
read_sdc $views/$sdc
puts "read_views: sdc end"

# PARASITICS
read_spef $views/pru_$corner.spef
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "read_views: cannot read the parasitic annotation report"
}
puts "read_views: spef unannotated_drivers $unannotated"

# Each unannotated driver, and each output and input port that drives nothing, with its cell and the loads on its net
proc loads {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [get_ports -quiet -of_objects $net]]
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[$pins next] ne $pin} {
      incr count
    }
  }
  $pins finish
  return $count
}

if {$mode eq "func"} {
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts "read_views: unannotated $name port 0"
      continue
    }
    # The annotation report escapes the brackets of a name, which the loadless list below gives plain.
    puts "read_views: unannotated [get_full_name $pin] [get_property [$pin instance] ref_name] [loads $pin]"
  }
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[loads $pin] == 0} {
      puts "read_views: loadless [get_full_name $pin] [get_property [$pin instance] ref_name]"
    }
  }
  foreach port [all_inputs] {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
      puts "read_views: loadless [get_full_name $port] port"
    }
  }
}

# REFERENCE PINS
# Sign-off times one corner at a time and counts each port budget from the register that the helper finds nearest
# the mean clock arrival at that corner. Here the helper picks that register again on the views, and the clock
# arrival of both pins is printed, early and late, for each clock that the SDC counts budgets from.
set file [open $views/$sdc]
set text [read $file]
close $file
set references {}
foreach {whole clock pin} [regexp -all -inline -line -- \
    {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin 1
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc clock_arrival {clock pin} {
  sta::with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+) f" $report -> early late]} {
    error "read_views: no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "read_views: $sdc counts budgets on $clock from [dict size $pins] pins"
  }
  set view_pin [get_pins [lindex [dict keys $pins] 0]]
  set words [at_mean_arrival $clock]
  set block_pin [lindex $words [lsearch -exact $words -reference_pin]+1]
  puts [format "read_views: reference %s %s %s %s %s %s %s %.6f" $clock [get_full_name $view_pin] \
          {*}[clock_arrival $clock $view_pin] [get_full_name $block_pin] {*}[clock_arrival $clock $block_pin] \
          [mean_clock_arrival $clock]]
}
if {$mode eq "shift"} {
  puts "read_views: session end"
  exit
}

# PORT TIMING
# For each clocked port and edge, the figures that a timing view states: an input's setup and hold against the
# capture clock at its port, and an output's arrival after the launching clock's edge at its port. Each is
# measured with the constraints' derates and again without them.
proc start_arrival {end} {
  get_property [lindex [get_property $end points] 0] arrival
}

proc measure {pass} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set direction [get_property $port direction]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        foreach {check side} {setup max hold min} {
          set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
          if {![llength $ends]} continue
          set end [lindex $ends 0]
          # A port bounded only by set_max_delay belongs to the shift mode, which this view does not model.
          if {![$end is_check] || [$end is_path_delay]} continue
          set data [expr {[$end data_arrival_time] * 1e9 - [start_arrival $end]}]
          set clock [expr {[$end target_clk_delay] * 1e9}]
          set margin [expr {[$end margin] * 1e9}]
          set value [expr {$check eq "setup" ? $data - $clock + $margin : $clock - $data + $margin}]
          puts [format "read_views: port %s %s %s %s %s %s %.5f" $pass $name $edge $check \
                  [get_name [$end target_clk]] [get_full_name [$end pin]] $value]
        }
      } else {
        foreach {check side} {late max early min} {
          set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
          if {![llength $ends]} continue
          set end [lindex $ends 0]
          if {[$end is_path_delay]} continue
          set clock [get_property $end startpoint_clock]
          if {$clock in {"" NULL}} continue
          puts [format "read_views: port %s %s %s %s %s %s %.5f" $pass $name $edge $check [get_name $clock] \
                  [get_full_name [get_property $end startpoint]] [expr {[$end data_arrival_time] * 1e9}]]
        }
      }
    }
  }
}

measure derated
unset_timing_derate
measure plain
puts "read_views: session end"
