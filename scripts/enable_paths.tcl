set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

set corners {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set checks {setup max hold min}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "enable_paths: $name is not set" }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { error "enable_paths: cannot read $path" }
  return $path
}

set pdk [setting PDK_ROOT]/sky130A/libs.ref
set platform [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/sky130hd]
set out_dir [file normalize [setting ENABLE_PATHS_DIR]]
set sdc [setting ENABLE_PATHS_SDC [file join $root constraints pru_func.sdc]]
set gate_pattern [setting ENABLE_PATHS_GATES {*.u_sram.u_*_gate.u_icg}]

if {![info exists ::env(ENABLE_PATHS_CORNER)]} {
  # DRIVER: one session for each corner
  need_file [setting ENABLE_PATHS_DEF]
  need_file [setting ENABLE_PATHS_SPEF_DIR]
  need_file $sdc
  file mkdir $out_dir
  set failed 0
  set misses {}
  foreach {corner library} $corners {
    set ::env(ENABLE_PATHS_CORNER) $corner
    set log [file join $out_dir enable_paths_$corner.log]
    set result [file join $out_dir enable_paths_$corner.txt]
    file delete -force $result
    if {[catch {exec [info nameofexecutable] -exit -no_init -threads [setting ENABLE_PATHS_THREADS 4] $script >& $log}]} {
      set file [open $log]
      set errors [lsearch -all -inline -regexp [split [read $file] \n] {^Error: }]
      close $file
      set reason [expr {[llength $errors] ? [regsub {^Error: \S+ [0-9]+ (enable_paths: )?} [lindex $errors end] {}] : "no error given"}]
      lappend misses "the session at $corner failed ($reason), see $log"
      set failed 1
    }
  }
  unset ::env(ENABLE_PATHS_CORNER)

  # GATHER
  set gates {}
  set paths {}
  set found {}
  foreach {corner library} $corners {
    set result [file join $out_dir enable_paths_$corner.txt]
    if {![file readable $result]} continue
    set file [open $result]
    foreach line [split [read $file] \n] {
      switch -- [lindex $line 0] {
        path {
          set fields [lrange $line 1 end]
          dict set gates [dict get $fields gate] [dict get $fields pin]
          dict set paths [dict get $fields gate] [dict get $fields check] $corner $fields
        }
        miss { dict lappend found [lindex $line 1] $corner }
      }
    }
    close $file
  }
  dict for {miss where} $found {
    lappend misses "$miss ([join $where {, }])"
    set failed 1
  }
  if {![dict size $gates]} {
    lappend misses "no gate was timed"
    set failed 1
  }

  # SLACK OF EVERY GATE
  set columns {}
  foreach {corner library} $corners {
    foreach {check side} $checks { lappend columns [list $check $corner] }
  }
  set table [open [file join $out_dir enable_slack.txt] w]
  set titles [lmap column $columns { format %10s "[lindex $column 0] [string range [lindex $column 1] 0 1]" }]
  puts $table [format "%-40s %-38s %s  %s" gate "macro pin" [join $titles " "] result]
  foreach gate [lsort [dict keys $gates]] {
    set met 1
    set cells {}
    foreach column $columns {
      lassign $column check corner
      if {![dict exists $paths $gate $check $corner]} {
        lappend cells [format %10s -]
        lappend misses "$gate has no $check result at $corner"
        set met 0
        continue
      }
      set slack [dict get $paths $gate $check $corner slack]
      if {$slack < 0} {
        lappend misses [format "%s misses %s at %s by %.3f ns" $gate $check $corner [expr {-$slack}]]
        set met 0
      }
      lappend cells [format %10.3f $slack]
    }
    if {!$met} { set failed 1 }
    puts $table [format "%-40s %-38s %s  %s" $gate [dict get $gates $gate] [join $cells " "] \
                   [expr {$met ? "met" : "MISSED"}]]
  }
  close $table

  # WORST PATHS
  # Setup at ss and hold at ff, which bound the enable's window at either end
  set table [open [file join $out_dir enable_paths.txt] w]
  puts $table [format "%-40s %-5s %-6s %8s %5s %4s %9s %9s %9s  %s" gate check corner slack depth bufs launch_clk gate_clk \
                 "gate-reg" "launch register"]
  foreach {check corner} {setup ss_100C_1v60 hold ff_n40C_1v95} {
    set rows {}
    dict for {gate by_check} $paths {
      if {[dict exists $by_check $check $corner]} {
        lappend rows [list [dict get $by_check $check $corner slack] [dict get $by_check $check $corner]]
      }
    }
    foreach fields [lmap row [lsort -real -index 0 $rows] { lindex $row 1 }] {
      dict with fields {
        puts $table [format "%-40s %-5s %-6s %8.3f %5d %4d %9.3f %9.3f %+9.3f  %s" $gate $check \
                       [string range $corner 0 1] $slack $depth $buffers $launch_clock $gate_clock \
                       [expr {$gate_clock - $launch_clock}] $from]
      }
    }
  }
  close $table

  puts [exec cat [file join $out_dir enable_slack.txt]]
  puts ""
  puts [exec cat [file join $out_dir enable_paths.txt]]
  puts ""
  foreach miss $misses { puts "enable_paths: $miss" }
  if {$failed} {
    puts "enable_paths: FAILED"
    exit 1
  }
  puts "enable_paths: every one of the [dict size $gates] macro clock gates meets setup and hold at\
    [join [dict keys $corners] { and }] in functional mode"
  exit 0
}

# SESSION: one corner, functional mode, timed as sign-off times it
set corner $::env(ENABLE_PATHS_CORNER)
read_lef [need_file [setting ENABLE_PATHS_TECH_LEF $platform/lef/sky130_fd_sc_hd.tlef]]
read_lef [need_file [setting ENABLE_PATHS_CELL_LEF $platform/lef/sky130_fd_sc_hd_merged.lef]]
read_lef [need_file $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
read_liberty [need_file $pdk/sky130_fd_sc_hd/lib/[dict get $corners $corner]]
read_liberty [need_file [setting SRAM_LIB_VIEW]]
read_def [need_file $::env(ENABLE_PATHS_DEF)]

# GATES
# The named gates must be exactly those that the macro clock pins reach by walking up their clock nets through
# pads and taps, one gate for each pin.
set block [ord::get_db_block]

set named [lsort [lmap inst [$block getInsts] {
  if {![string match $gate_pattern [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} { error "enable_paths: [$inst getName] is no clock gate" }
  $inst getName
}]]
if {![llength $named]} { error "enable_paths: no clock gate matches $gate_pattern" }

set gate_of {}
set missing {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach pin {clk0 clk1} {
    set net [[$inst findITerm $pin] getNet]
    set gate ""
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {[[$cell getMaster] findMTerm GCLK] ne "NULL"} {
        set gate [$cell getName]
        break
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$gate eq ""} {
      lappend missing "[$inst getName]/$pin has no clock gate on its clock path"
      continue
    }
    if {[dict exists $gate_of $gate]} {
      lappend missing "$gate clocks both [dict get $gate_of $gate] and [$inst getName]/$pin"
    }
    dict set gate_of $gate [$inst getName]/$pin
  }
}
foreach gate [lsort [dict keys $gate_of]] {
  if {$gate ni $named} { lappend missing "$gate clocks [dict get $gate_of $gate] but does not match $gate_pattern" }
}
foreach gate $named {
  if {![dict exists $gate_of $gate]} { lappend missing "$gate matches $gate_pattern but clocks no macro pin" }
}
puts "enable_paths: $macros macros, [dict size $gate_of] of their clock pins behind a gate, [llength $named] gates named"

# PARASITICS AND CONSTRAINTS
# The port budgets ask for clock arrivals while the SDC is read, so the parasitics come first. They are read
# again afterwards, because the timer keeps the reduced nets that it built before the loads were set.
set spef [need_file [file join $::env(ENABLE_PATHS_SPEF_DIR) $corner.spef]]
read_spef $spef
set ::clock_tree_built 1
cd $root
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef

sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "enable_paths: cannot read the parasitic annotation report"
}
puts "enable_paths: $unannotated drivers without parasitics"

# WORST ENABLE PATHS
# Each gate's worst setup and hold path into its GATE pin. The clock arrivals are those that the check takes,
# the launching register's late and the gate's early one for setup and the other way round for hold.
proc clock_arrival {pin side} {
  sta::with_output_to_variable text [list report_arrival -digits 5 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    error "enable_paths: no rising clock arrives at [get_full_name $pin]"
  }
  expr {$side eq "max" ? $late : $early}
}

set result [open [file join $out_dir enable_paths_$corner.txt.part] w]
set unconstrained {}
foreach gate $named {
  set inst [$block findInst $gate]
  set iterm [$inst findITerm GATE]
  if {[$iterm getNet] eq "NULL"} {
    lappend unconstrained "$gate/GATE is not connected"
    continue
  }
  set pin [get_pins $gate/GATE]
  foreach {check side} $checks {
    set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
    if {![llength $ends] || [[lindex $ends 0] is_unconstrained] || ![[lindex $ends 0] is_check]} {
      lappend unconstrained "$gate/GATE has no $check check"
      continue
    }
    # The timer frees its paths at the next report, so the path's own figures are taken first.
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e9}]
    set gate_clock [expr {[$end target_clk_delay] * 1e9}]
    set pins [[$end path] pins]
    set start [get_full_name [get_property $end startpoint]]
    set index [lsearch -exact [lmap item $pins { get_full_name $item }] $start]
    set launch_pin [lindex $pins [expr {$index + 1}]]
    if {$index < 0 || ![get_property $launch_pin is_register_clock]} {
      lappend unconstrained "$gate/GATE: the $check path starts at $start, not at a register"
      continue
    }
    # Cells between the register's output and the gate
    set depth 0
    set buffers 0
    foreach item [lrange $pins 1 [expr {$index - 1}]] {
      if {[get_property $item direction] ne "output"} continue
      incr depth
      set master [[[sta::sta_to_db_pin $item] getInst] getMaster]
      if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlybuf|dlymetal|clkdlybuf)} [$master getName]]} {
        incr buffers
      }
    }
    puts $result [list path gate $gate pin [dict get $gate_of $gate] check $check \
                    slack [format %.4f $slack] \
                    from [string map {\\ {}} [[[sta::sta_to_db_pin $launch_pin] getInst] getName]] \
                    depth $depth buffers $buffers \
                    launch_clock [format %.4f [clock_arrival $launch_pin $side]] \
                    gate_clock [format %.4f $gate_clock]]
  }
}
foreach line [concat $missing $unconstrained] { puts $result [list miss $line] }
close $result
file rename -force [file join $out_dir enable_paths_$corner.txt.part] [file join $out_dir enable_paths_$corner.txt]
if {[llength $missing] || [llength $unconstrained]} {
  error "enable_paths: gates missing or misplaced: [llength $missing], enables unconstrained: [llength $unconstrained]"
}
