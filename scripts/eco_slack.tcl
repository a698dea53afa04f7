set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "eco_slack: $name is not set" }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { error "eco_slack: cannot read $path" }
  return $path
}

# LIBRARIES AND LAYOUT
set pdk [setting PDK_ROOT]/sky130A/libs.ref
set platform [setting FLOW_HOME]/platforms/sky130hd
read_lef [need_file $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [need_file $platform/lef/sky130_fd_sc_hd_merged.lef]
read_lef [need_file $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
read_liberty [need_file $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
read_liberty [need_file [setting SRAM_LIB_VIEW]]
read_def [need_file [setting ECO_SLACK_DEF]]
set spef [need_file [setting ECO_SLACK_SPEF]]

# CONSTRAINTS
# The port budgets ask for clock arrivals while the SDC is read, so the parasitics come first and are read again
# afterwards, as the worst-path report does.
read_spef $spef
set ::clock_tree_built 1
cd $root
source [need_file [setting ECO_SLACK_SDC [file join $root constraints pru_func.sdc]]]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "eco_slack: cannot read the parasitic annotation report"
}
puts "eco_slack: $unannotated drivers without parasitics"

# POINTS
# Each row: a label, how the paths are taken (to or through the pins), and the pins, as instance patterns with
# their pin, or a port alone. A register's pattern is its name up to the bit index.
set points {
  nco_start_d        to      {u_tracker.nco_start_q[* D}
  nco_step_d         to      {u_tracker.nco_step_q[* D}
  nco_start_q        through {u_tracker.nco_start_q[* Q}
  nco_step_q         through {u_tracker.nco_step_q[* Q}
  distance_d         to      {u_tracker.distance_q[* D}
  distance_q         through {u_tracker.distance_q[* Q}
  spacing_d          to      {u_seq.gate_spacing_q[* D}
  spacing_q          through {u_seq.gate_spacing_q[* Q}
  nco_accumulator_d  to      {u_corr_nco.nco_q[* D}
  nco_accumulator_q  through {u_corr_nco.nco_q[* Q}
  index_v_d          to      {u_corr_nco.index_v_q[* D}
  ctrl_write         through {u_ahb_regs.cfg_q[61]* D}
  send_enable        to      {u_ahb_regs.u_cfg_clock_gate.u_icg GATE}
  capture_enable     through {u_cfg_cdc.cfg_pending_q[61]* D}
  dwell_start        to      {u_seq.u_cfg_clock_gate.u_icg GATE}
  read_data_0        to      {ahb_hrdata[0]}
  read_data_1        to      {ahb_hrdata[1]}
}

proc matching_pins {patterns} {
  set pins {}
  foreach {pattern pin} $patterns {
    if {$pin eq ""} {
      set ports [get_ports -quiet $pattern]
      if {![llength $ports]} { error "eco_slack: no port matches $pattern" }
      lappend pins {*}$ports
      continue
    }
    set glob [string map {[ \\[ ] \\]} $pattern]
    set names [lsearch -all -inline -glob [lmap cell [get_cells *] { get_full_name $cell }] $glob]
    if {![llength $names]} { error "eco_slack: no instance matches $pattern" }
    foreach name $names {
      set found [get_pins -quiet [get_full_name [get_cells $name]]/$pin]
      if {![llength $found]} { error "eco_slack: $name has no pin $pin" }
      lappend pins {*}$found
    }
  }
  return $pins
}

# Centre of the instances behind the pins, in microns
proc centre {pins} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach pin $pins {
    set name [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_slack: no instance $name in the layout" }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  }
  if {![llength $xs]} { return "-" }
  return [format "(%.0f, %.0f)" [tcl::mathop::/ [tcl::mathop::+ {*}$xs] [llength $xs]] \
    [tcl::mathop::/ [tcl::mathop::+ {*}$ys] [llength $ys]]]
}

# REPORT
set report [open [setting ECO_SLACK_REPORT] w]
puts $report [format "%-18s %-7s %4s %9s %-16s %s" point paths pins slack_ns centre_um "worst path"]
foreach {label kind patterns} $points {
  set pins [matching_pins $patterns]
  set ends [find_timing_paths -$kind $pins -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "eco_slack: no timed path $kind $label" }
  set end [lindex $ends 0]
  set where [expr {[llength $patterns] == 1 ? "-" : [centre $pins]}]
  set line [format "%-18s %-7s %4d %9.3f %-16s %s -> %s" $label $kind [llength $pins] [expr {[$end slack] * 1e9}] \
    $where [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  puts $report $line
  puts $line

  # Each pin of the points asked for, with its own worst path and place
  if {$label ni [split [setting ECO_SLACK_DETAIL none] ,]} continue
  foreach pin $pins {
    set end [lindex [find_timing_paths -$kind $pin -path_delay max -group_path_count 1] 0]
    set line [format "  %-36s %9.3f %-16s" [get_full_name $pin] [expr {[$end slack] * 1e9}] [centre $pin]]
    puts $report $line
    puts $line
  }
}
puts $report [format "worst setup slack of the design %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
close $report
puts "eco_slack: [setting ECO_SLACK_REPORT]"
