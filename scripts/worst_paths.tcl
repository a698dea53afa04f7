set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

source [file join $root scripts path_groups.tcl]

set corners {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
}

# Sign-off's figures may differ from ours by rounding alone.
set signoff_tolerance 0.005

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "worst_paths: $name is not set" }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { error "worst_paths: cannot read $path" }
  return $path
}

set pdk [setting PDK_ROOT]/sky130A/libs.ref
set platform [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/sky130hd]
set out_dir [file normalize [setting WORST_PATHS_DIR]]
set modes [list func [setting WORST_PATHS_FUNC_SDC [file join $root constraints pru_func.sdc]] \
                shift [setting WORST_PATHS_SHIFT_SDC [file join $root constraints pru_shift.sdc]]]

if {![info exists ::env(WORST_PATHS_CORNER)]} {
  # DRIVER: one session for each mode and corner
  need_file [setting WORST_PATHS_DEF]
  need_file [setting WORST_PATHS_SPEF_DIR]
  file mkdir $out_dir
  set failed 0
  foreach {mode sdc} $modes {
    need_file $sdc
    foreach {corner library} $corners {
      set ::env(WORST_PATHS_MODE) $mode
      set ::env(WORST_PATHS_CORNER) $corner
      set log [file join $out_dir worst_paths_${mode}_$corner.log]
      set table [file join $out_dir worst_paths_${mode}_$corner.txt]
      file delete -force $table
      if {[catch {exec [info nameofexecutable] -exit -no_init -threads [setting WORST_PATHS_THREADS 4] $script >& $log}]} {
        puts "worst_paths: the $mode session at $corner failed, see $log"
        puts [exec tail -5 $log]
        set failed 1
      }
    }
  }
  unset ::env(WORST_PATHS_CORNER)

  # TABLES AND THE SIGN-OFF COMPARISON
  set figures {}
  if {[info exists ::env(WORST_PATHS_SIGNOFF_REPORT)]} {
    package require json
    set file [open [need_file $::env(WORST_PATHS_SIGNOFF_REPORT)]]
    set figures [dict get [json::json2dict [read $file]] figures]
    close $file
  }
  set comparison {}
  foreach {mode sdc} $modes {
    foreach {corner library} $corners {
      set table [file join $out_dir worst_paths_${mode}_$corner.txt]
      if {![file readable $table]} {
        puts "worst_paths: no table for $mode at $corner"
        set failed 1
        continue
      }
      puts "$mode $corner"
      puts [exec cat $table]
      puts ""
      if {![dict size $figures]} continue
      foreach {check key} {setup setup_slack hold hold_slack} {
        set ours [exec awk -v check=$check {$1 == "design" && $2 == check { print $3 }} $table]
        set name ${key}_${mode}_${corner}_ns
        if {![dict exists $figures $name] || ![string is double -strict $ours]} {
          lappend comparison [format "%-6s %-13s %-5s %9s %9s %8s  %s" $mode $corner $check $ours - - "not compared"]
          set failed 1
          continue
        }
        set theirs [dict get $figures $name]
        set difference [expr {round(($ours - $theirs) * 1e4) / 1e4}]
        set verdict [expr {abs($difference) <= $signoff_tolerance ? "agrees" : "DIFFERS"}]
        if {$verdict ne "agrees"} { set failed 1 }
        lappend comparison [format "%-6s %-13s %-5s %9.4f %9.4f %8.4f  %s" $mode $corner $check $ours $theirs $difference $verdict]
      }
    }
  }
  if {[llength $comparison]} {
    set file [open [file join $out_dir signoff_comparison.txt] w]
    puts $file [format "%-6s %-13s %-5s %9s %9s %8s  %s" mode corner check ours signoff diff result]
    puts $file [join $comparison \n]
    close $file
    puts [exec cat [file join $out_dir signoff_comparison.txt]]
  }
  if {$failed} {
    puts "worst_paths: FAILED"
    exit 1
  }
  puts "worst_paths: every group has its worst paths in [join [lmap {mode sdc} $modes { set mode }] {, }] at\
    [join [dict keys $corners] {, }]"
  exit 0
}

# SESSION: one mode, one corner, timed as sign-off times it
set mode $::env(WORST_PATHS_MODE)
set corner $::env(WORST_PATHS_CORNER)
read_lef [need_file [setting WORST_PATHS_TECH_LEF $platform/lef/sky130_fd_sc_hd.tlef]]
read_lef [need_file [setting WORST_PATHS_CELL_LEF $platform/lef/sky130_fd_sc_hd_merged.lef]]
read_lef [need_file $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
read_liberty [need_file $pdk/sky130_fd_sc_hd/lib/[dict get $corners $corner]]
read_liberty [need_file [setting SRAM_LIB_VIEW]]
read_def [need_file $::env(WORST_PATHS_DEF)]
set spef [need_file [file join $::env(WORST_PATHS_SPEF_DIR) $corner.spef]]

# The port budgets ask for clock arrivals while the SDC is read, so the parasitics come first. They are read
# again afterwards, because the timer keeps the reduced nets that it built before the loads were set.
read_spef $spef
set ::clock_tree_built 1
cd $root
source [dict get $modes $mode]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $spef

sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "worst_paths: cannot read the parasitic annotation report"
}
puts "worst_paths: $unannotated drivers without parasitics"

proc registers {pattern} {
  set found [lsearch -all -inline -glob [lmap cell [all_registers -cells] { get_full_name $cell }] $pattern.*]
  if {![llength $found]} { error "worst_paths: no register matches $pattern.*" }
  get_cells $found
}

proc worst {check filter} {
  set ends [find_timing_paths {*}$filter -path_delay [dict get {setup max hold min} $check] -group_path_count 1 \
              -sort_by_slack]
  if {![llength $ends]} { return "" }
  set end [lindex $ends 0]
  list [expr {[$end slack] * 1e9}] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]
}

set table [open [file join $::env(WORST_PATHS_DIR) worst_paths_${mode}_$corner.txt.part] w]
puts $table [format "%-16s %-5s %8s  %s" group check slack "startpoint -> endpoint"]
set empty {}
dict for {group spec} $path_groups {
  if {$mode ni [dict get $spec modes]} continue
  foreach check {setup hold} {
    set best ""
    foreach filter [dict get $spec filters] {
      set found [worst $check [uplevel #0 $filter]]
      if {$found ne "" && ($best eq "" || [lindex $found 0] < [lindex $best 0])} { set best $found }
    }
    if {$best eq ""} {
      if {$check eq "hold" && [dict exists $spec hold] && [dict get $spec hold] eq "cut"} {
        puts $table [format "%-16s %-5s %8s  %s" $group $check - "cut by the constraints"]
        continue
      }
      puts $table [format "%-16s %-5s %8s  %s" $group $check - "NO PATH"]
      lappend empty "$group $check"
      continue
    }
    lassign $best slack from to
    puts $table [format "%-16s %-5s %8.4f  %s -> %s" $group $check $slack $from $to]
  }
}
close $table

# The design rows must be the timer's own worst slacks.
foreach {check side} {setup max hold min} {
  puts [format "worst_paths: %s %s %s worst slack %.4f" $mode $corner $check [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}
if {[llength $empty]} { error "worst_paths: no path in [join $empty {, }]" }
file rename -force [file join $::env(WORST_PATHS_DIR) worst_paths_${mode}_$corner.txt.part] \
  [file join $::env(WORST_PATHS_DIR) worst_paths_${mode}_$corner.txt]
