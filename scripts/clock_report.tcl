set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

# LIMITS
set insertion_limits {clk_core 3.0 clk_rx 3.5 clk_fab 3.5 scan_clk 3.5}
set skew_limit 0.6
set offset_tolerance 0.15
set corners {ss tt ff}
set libraries {
  ss sky130_fd_sc_hd__ss_100C_1v60.lib
  tt sky130_fd_sc_hd__tt_025C_1v80.lib
  ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "clock_report: $name is not set" }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { error "clock_report: cannot read $path" }
  return $path
}

source [need_file [setting CLOCK_REPORT_SCHEDULE [file join $root flow skew_schedule.tcl]]]
set pdk [setting PDK_ROOT]/sky130A/libs.ref
set platform [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/sky130hd]
set out_dir [file normalize [setting CLOCK_REPORT_DIR build/clk/report]]
set modes [list func [setting CLOCK_REPORT_FUNC_SDC [file join $root constraints pru_func.sdc]] \
                shift [setting CLOCK_REPORT_SHIFT_SDC [file join $root constraints pru_shift.sdc]]]

if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  # DRIVER: one session for each corner and mode
  need_file [setting CLOCK_REPORT_DEF]
  file mkdir $out_dir
  set failed 0
  foreach corner $corners {
    foreach {mode sdc} $modes {
      need_file $sdc
      set ::env(CLOCK_REPORT_CORNER) $corner
      set ::env(CLOCK_REPORT_MODE) $mode
      set log [file join $out_dir clock_report_${mode}_$corner.log]
      set result [file join $out_dir clock_report_${mode}_$corner.txt]
      file delete -force $result
      if {[catch {exec [info nameofexecutable] -exit -no_init -threads 4 $script >& $log} message]} {
        puts "clock_report: the $mode session at $corner failed, see $log"
        puts [exec tail -5 $log]
        set failed 1
      }
    }
  }
  unset ::env(CLOCK_REPORT_CORNER)

  # TABLES ACROSS CORNERS
  set clocks {}
  set groups {}
  foreach corner $corners {
    foreach {mode sdc} $modes {
      set result [file join $out_dir clock_report_${mode}_$corner.txt]
      if {![file readable $result]} { set failed 1; continue }
      set file [open $result]
      foreach line [split [read $file] \n] {
        switch -- [lindex $line 0] {
          clock { dict set clocks [lindex $line 1] $corner [lrange $line 2 end] }
          group { dict set groups [lindex $line 1] $corner [lrange $line 2 end] }
        }
      }
      close $file
    }
  }

  set table [open [file join $out_dir clock_report.txt] w]
  puts $table [format "%-10s %-6s %10s %8s %8s %8s %8s  %s" clock corner insertion limit skew limit spread result]
  foreach clock [lsort [dict keys $clocks]] {
    foreach corner $corners {
      if {![dict exists $clocks $clock $corner]} {
        puts $table [format "%-10s %-6s %10s %8s %8s %8s %8s  %s" $clock $corner - - - - - "not measured"]
        set failed 1
        continue
      }
      set fields [dict get $clocks $clock $corner]
      set limit [dict get $insertion_limits $clock]
      set insertion [dict get $fields insertion]
      set skew [dict get $fields skew]
      set verdict [expr {$insertion <= $limit && $skew <= $skew_limit ? "met" : "MISSED"}]
      if {$verdict ne "met"} { set failed 1 }
      puts $table [format "%-10s %-6s %10.3f %8.2f %8.3f %8.2f %8.3f  %s" $clock $corner $insertion $limit $skew $skew_limit \
                     [dict get $fields spread] $verdict]
    }
  }
  close $table

  # Achieved schedule: a group's offset is the mean over its pins. The pins of an offset group are each padded to
  # the target, so every one of them must meet it too; the spread of a group at zero is the domain's skew.
  set table [open [file join $out_dir skew_schedule_achieved.txt] w]
  puts $table [format "%-16s %-9s %7s  %-6s %7s %7s %7s %5s  %s" group clock target corner mean min max pins result]
  dict for {group spec} $skew_schedule {
    set target [dict get $spec target]
    foreach corner $corners {
      if {![dict exists $groups $group $corner]} {
        puts $table [format "%-16s %-9s %7.3f  %-6s %7s %7s %7s %5s  %s" $group [dict get $spec clock] $target $corner - - - - "not measured"]
        set failed 1
        continue
      }
      set fields [dict get $groups $group $corner]
      set low [dict get $fields min]
      set high [dict get $fields max]
      set mean [dict get $fields mean]
      set met [expr {abs($mean - $target) <= $offset_tolerance}]
      if {$target != 0 && (abs($low - $target) > $offset_tolerance || abs($high - $target) > $offset_tolerance)} { set met 0 }
      set verdict [expr {$met ? "met" : "MISSED"}]
      if {$verdict ne "met"} { set failed 1 }
      puts $table [format "%-16s %-9s %7.3f  %-6s %7.3f %7.3f %7.3f %5d  %s" $group [dict get $spec clock] $target $corner \
                     $mean $low $high [dict get $fields pins] $verdict]
    }
  }
  close $table

  puts [exec cat [file join $out_dir clock_report.txt]]
  puts ""
  puts [exec cat [file join $out_dir skew_schedule_achieved.txt]]
  if {$failed} {
    puts "clock_report: FAILED"
    exit 1
  }
  puts "clock_report: every clock and scheduled group met at [join $corners {, }]"
  exit 0
}

# SESSION: one corner, one mode
set corner $::env(CLOCK_REPORT_CORNER)
set mode $::env(CLOCK_REPORT_MODE)
read_lef [need_file [setting CLOCK_REPORT_TECH_LEF $platform/lef/sky130_fd_sc_hd.tlef]]
read_lef [need_file [setting CLOCK_REPORT_CELL_LEF $platform/lef/sky130_fd_sc_hd_merged.lef]]
read_lef [need_file $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
read_liberty [need_file $pdk/sky130_fd_sc_hd/lib/[dict get $libraries $corner]]
read_liberty [need_file [setting CLOCK_REPORT_SRAM_LIB $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]]
read_def [need_file [setting CLOCK_REPORT_DEF]]
set ::clock_tree_built 1
read_sdc [need_file [dict get $modes $mode]]
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF_DIR)]} {
  # Parasitics are named by the library's corner, as the sign-off run writes them.
  read_spef [need_file [file join $::env(CLOCK_REPORT_SPEF_DIR) [regsub {^sky130_fd_sc_hd__(.*)\.lib$} [dict get $libraries $corner] {\1}].spef]]
} else {
  puts "clock_report: no parasitics given, so wires are estimated from the placement"
  source [need_file $platform/setRC.tcl]
  estimate_parasitics -placement
}

# Latency of the clock's rising edge at a pin, midway between early and late; empty where it does not arrive.
proc latency {pin clock} {
  sta::with_output_to_variable text [list report_arrival -digits 5 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

# The clock mux whose tree drives a register clock pin, found by walking up through buffers, delay cells and gates.
proc domain_mux {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    if {[info exists ::net_domain([$net getName])]} { return $::net_domain([$net getName]) }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match u_clk_*_mux.u_mux [$driver getName]]} {
      set ::net_domain([$net getName]) [$driver getName]
      return [$driver getName]
    }
    set input ""
    foreach name {CLK A} {
      set iterm [$driver findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

set result [open [file join $out_dir clock_report_${mode}_$corner.txt] w]
foreach clock [lmap object [all_clocks] { get_name $object }] {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [latency $pin $clock]
    if {$time eq ""} { error "clock_report: no rising $clock latency at [get_full_name $pin]" }
    dict set times [get_full_name $pin] $time
    set pin_of([get_full_name $pin]) $pin
  }
  if {![dict size $times]} { error "clock_report: $clock reaches no register" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]

  # Members of offset groups count for insertion but not for skew.
  set insertion [tcl::mathfunc::max {*}[dict values $times]]
  set plain $times
  dict for {group spec} $skew_schedule {
    if {[dict get $spec clock] ne $clock} continue
    set pins [uplevel #0 [dict get $spec query]]
    if {![llength $pins]} { error "clock_report: the query of $group matches nothing" }
    set offsets {}
    set skipped 0
    foreach pin $pins {
      set name [get_full_name $pin]
      set time [expr {[dict exists $times $name] ? [dict get $times $name] : [latency $pin $clock]}]
      if {$time eq "" || (![dict exists $times $name] && ![get_property [get_property $pin instance] is_macro])} {
        incr skipped
        continue
      }
      lappend offsets [expr {$time - $mean}]
      set insertion [expr {max($insertion, $time)}]
      if {[dict get $spec target] != 0} { dict unset plain $name }
    }
    if {![llength $offsets]} { error "clock_report: no pin of $group is a sink of $clock" }
    if {$skipped} { puts "clock_report: $group: $skipped pins are no sinks of $clock (clock gates, latches) and are left out" }
    set group_mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    puts $result [list group $group clock $clock mean [format %.4f $group_mean] \
                    min [format %.4f [tcl::mathfunc::min {*}$offsets]] max [format %.4f [tcl::mathfunc::max {*}$offsets]] \
                    pins [llength $offsets]]
  }
  # Scheduled pins keep their offsets under every clock that reaches them, as under scan_clk in shift mode.
  dict for {group spec} $skew_schedule {
    if {[dict get $spec clock] eq $clock || [dict get $spec target] == 0} continue
    foreach pin [uplevel #0 [dict get $spec query]] { dict unset plain [get_full_name $pin] }
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $plain]] - [tcl::mathfunc::min {*}[dict values $plain]]}]

  # A clock that passes several muxes (scan_clk in shift mode) has one tree behind each, and its skew is that of
  # the worst tree. The trees are not balanced against each other, so their spread is only reported.
  set trees {}
  dict for {name time} $plain {
    set mux [domain_mux $pin_of($name)]
    if {$mux eq ""} { error "clock_report: no clock mux drives $name" }
    dict lappend trees $mux $time
  }
  set skew 0.0
  dict for {mux list} $trees {
    set tree_skew [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    set skew [expr {max($skew, $tree_skew)}]
    puts [format "clock_report: %s %s %-9s tree of %-22s skew %.3f  latest %.3f  over %d registers" \
            $mode $corner $clock $mux $tree_skew [tcl::mathfunc::max {*}$list] [llength $list]]
  }
  puts $result [list clock $clock insertion [format %.4f $insertion] skew [format %.4f $skew] \
                  spread [format %.4f $spread] mean [format %.4f $mean] registers [dict size $times]]
  puts [format "clock_report: %s %s %-9s insertion %.3f  skew %.3f  spread %.3f  mean %.3f  over %d registers" \
          $mode $corner $clock $insertion $skew $spread $mean [dict size $times]]
}
close $result
