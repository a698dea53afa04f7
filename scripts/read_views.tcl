set views $::env(READ_VIEWS_DIR)
set corner $::env(READ_VIEWS_CORNER)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref

# NETLIST AND CONSTRAINTS
read_lef $::env(READ_VIEWS_TECH_LEF)
read_lef $::env(READ_VIEWS_CELL_LEF)
read_lef $pdk/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $pdk/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $views/pru.v
link_design pru
puts "read_views: sdc begin"
read_sdc $views/pru.sdc
puts "read_views: sdc end"

# PARASITICS
read_spef $views/pru_$corner.spef
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "read_views: cannot read the parasitic annotation report"
}
puts "read_views: spef unannotated_drivers $unannotated"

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
