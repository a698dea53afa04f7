set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

# Every failing setup endpoint of a routed layout at one corner, by path group, by unit and by register, for
# each mode. It times a layout against constraints that it was not built for, such as a shorter clk_core period,
# and so tells what the RTL must change before a layout exists. Groups are those of the worst-path tables.
source [file join $root scripts path_groups.tcl]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "endpoint_budget: $name is not set" }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { error "endpoint_budget: cannot read $path" }
  return $path
}

set pdk [setting PDK_ROOT]/sky130A/libs.ref
set platform [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/sky130hd]
set out_dir [file normalize [setting BUDGET_DIR]]
set corner [setting BUDGET_CORNER ss_100C_1v60]
set mode [setting BUDGET_MODE]
set sdc [need_file [file normalize [setting BUDGET_SDC]]]
set libraries {
  ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60.lib
  tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80.lib
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95.lib
}

read_lef [need_file $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [need_file $platform/lef/sky130_fd_sc_hd_merged.lef]
read_lef [need_file $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
read_liberty [need_file $pdk/sky130_fd_sc_hd/lib/[dict get $libraries $corner]]
read_liberty [need_file [setting SRAM_LIB_VIEW]]
read_def [need_file [setting BUDGET_DEF]]

# A placed layout (BUDGET_SPEF_DIR=placement) has no tree yet, so it is timed with ideal clocks on the placement's
# wire estimate, as the flow times it before the tree.
if {[setting BUDGET_SPEF_DIR] eq "placement"} {
  source [need_file $platform/setRC.tcl]
  cd $root
  source $sdc
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  estimate_parasitics -placement
} else {
  set spef [need_file [file join [setting BUDGET_SPEF_DIR] $corner.spef]]

  # Parasitics before the constraints (the port budgets ask for clock arrivals) and again after them.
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
}

proc registers {pattern} {
  set found [lsearch -all -inline -glob [lmap cell [all_registers -cells] { get_full_name $cell }] $pattern.*]
  if {![llength $found]} { error "endpoint_budget: no register matches $pattern.*" }
  get_cells $found
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
  if {[regexp {^scan_lockup} $name]} { return scan }
  if {[string first / $name] < 0} { return port }
  return top
}

# A register's name without its bit, cell suffix and pin.
proc register_of {name} {
  regsub {/[A-Za-z0-9_]+$} $name {} name
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {_[0-9]+_$} $name {} name
  return $name
}

proc failing {filter} {
  find_timing_paths {*}$filter -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 \
    -sort_by_slack
}

# GROUPS
set groups [open [file join $out_dir groups_$mode.txt] w]
puts $groups [format "%-16s %6s %8s  %s" group ends worst "startpoint -> endpoint"]
dict for {group spec} $path_groups {
  if {$mode ni [dict get $spec modes]} continue
  set ends {}
  set worst ""
  foreach filter [dict get $spec filters] {
    foreach end [failing [uplevel #0 $filter]] {
      set pin [get_full_name [$end pin]]
      set slack [expr {[$end slack] * 1e9}]
      if {[dict exists $ends $pin] && [dict get $ends $pin] <= $slack} continue
      dict set ends $pin $slack
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] $pin]
      }
    }
  }
  if {$worst eq ""} {
    # Nothing fails, so the group's worst path, met, is shown.
    foreach filter [dict get $spec filters] {
      foreach end [find_timing_paths {*}[uplevel #0 $filter] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
        }
      }
    }
  }
  if {$worst eq ""} {
    puts $groups [format "%-16s %6d %8s  %s" $group 0 - "no path"]
  } else {
    puts $groups [format "%-16s %6d %8.3f  %s -> %s" $group [dict size $ends] {*}$worst]
  }
}
close $groups

# ENDPOINTS, UNITS AND REGISTERS
set all [failing {}]
set list_file [open [file join $out_dir endpoints_$mode.txt] w]
set by_unit {}
set by_register {}
set bins {}
foreach end $all {
  set pin [get_full_name [$end pin]]
  set from [get_full_name [get_property $end startpoint]]
  set slack [expr {[$end slack] * 1e9}]
  puts $list_file [format "%8.3f  %s <- %s" $slack $pin $from]
  set unit [unit_of $pin]
  set register [register_of $pin]
  set bin [expr {$slack < -1.0 ? 0 : ($slack < -0.5 ? 1 : 2)}]
  dict incr bins [list $unit $bin]
  foreach {table key} [list by_unit $unit by_register $register] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [list 0 $slack $from [unit_of $from]]
    }
    set entry [dict get [set $table] $key]
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    dict set $table $key $entry
  }
}
close $list_file

set units [open [file join $out_dir units_$mode.txt] w]
puts $units [format "%-14s %6s %8s %6s %6s %6s  %s" unit ends worst <-1.0 <-0.5 <0 "worst startpoint (its unit)"]
foreach {unit entry} [lsort -stride 2 -real -index {1 1} $by_unit] {
  lassign $entry count slack from from_unit
  set counts [lmap bin {0 1 2} { expr {[dict exists $bins [list $unit $bin]] ? [dict get $bins [list $unit $bin]] : 0} }]
  puts $units [format "%-14s %6d %8.3f %6d %6d %6d  %s (%s)" $unit $count $slack {*}$counts $from $from_unit]
}
close $units

set registers [open [file join $out_dir registers_$mode.txt] w]
puts $registers [format "%-52s %5s %8s  %s" register bits worst "worst startpoint"]
foreach {register entry} [lsort -stride 2 -real -index {1 1} $by_register] {
  lassign $entry count slack from from_unit
  puts $registers [format "%-52s %5d %8.3f  %s" $register $count $slack $from]
}
close $registers

puts [format "endpoint_budget: %s at %s, %d failing setup endpoints, worst %.3f ns" $mode $corner [llength $all] \
  [expr {[sta::worst_slack_cmd max] * 1e9}]]
