set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "eco_paths: $name is not set" }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} { error "eco_paths: cannot read $path" }
  return $path
}

# LIBRARIES AND LAYOUT
# One corner a session: the slow library with setup, the fast one with hold.
set corner [setting ECO_PATHS_CORNER]
set side [dict get {ss max ff min} $corner]
set pdk [setting PDK_ROOT]/sky130A/libs.ref
set platform [setting FLOW_HOME]/platforms/sky130hd
read_lef [need_file $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [need_file $platform/lef/sky130_fd_sc_hd_merged.lef]
read_lef [need_file $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
read_liberty [need_file $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get {ss ss_100C_1v60 ff ff_n40C_1v95} $corner].lib]
read_liberty [need_file [setting SRAM_LIB_VIEW]]
read_def [need_file [setting ECO_PATHS_DEF]]
set spef [need_file [setting ECO_PATHS_SPEF]]

# CONSTRAINTS
# The port budgets ask for clock arrivals while the SDC is read, so the parasitics are read before and after it.
read_spef $spef
set ::clock_tree_built 1
cd $root
source [need_file [file join $root constraints pru_func.sdc]]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# ENDPOINTS
# Every pin that the map moves, every taken spare flip-flop's data input and every port whose buffer it moves.
set endpoints {}
set stream [open [need_file [setting ECO_PATHS_MAP]]]
foreach line [split [read $stream] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "move"} {
    lappend endpoints [lindex $fields 1]
  } elseif {[lindex $fields 0] eq "cell" && [string match *flop [lindex $fields 3]]} {
    lappend endpoints [lindex $fields 2]/D
  }
}
close $stream
if {![llength $endpoints]} { error "eco_paths: the map names no endpoint" }

set out [open [setting ECO_PATHS_REPORT] w]
puts $out [format "%-44s %10s  %s" endpoint "slack_ns" "startpoint"]
foreach endpoint $endpoints {
  if {[regexp {^port:(.+)$} $endpoint -> port]} {
    set objects [get_ports $port]
  } else {
    set objects [get_pins [string map {[ \\[ ] \\]} $endpoint]]
  }
  if {![llength $objects]} { error "eco_paths: the layout has no $endpoint" }
  set path [find_timing_paths -to $objects -path_delay $side -group_path_count 1]
  if {![llength $path]} {
    puts $out [format "%-44s %10s  %s" $endpoint none "no timed path"]
    continue
  }
  set start [get_full_name [get_property [lindex $path 0] startpoint]]
  puts $out [format "%-44s %10.3f  %s" $endpoint [get_property [lindex $path 0] slack] $start]
}
close $out
puts "eco_paths: [llength $endpoints] endpoints at $corner into [setting ECO_PATHS_REPORT]"
