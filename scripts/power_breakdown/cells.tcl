set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source [file join $root flow settings.tcl]
source [file join $root flow units.tcl]

# The tree step names the pads that it puts ahead of leaves and of scheduled pins so.
set pad_roles {clock_balance_pad_* {balance pad} clock_offset_pad_* {offset pad}}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

proc plain {name} {
  string map {\\ ""} $name
}

proc elapsed {} {
  format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

set started [clock milliseconds]
if {[catch {

set def_file [need_file [setting POWER_DEF]]
set signoff_dir [setting POWER_SIGNOFF]
set corner [setting POWER_CORNER tt_025C_1v80]
set clock_ports [setting POWER_CLOCKS]
set cells_file [setting POWER_CELLS]
set spef_file [need_file [file join $signoff_dir parasitics $corner.spef]]
set ports_sdc [need_file [file join $signoff_dir power ports.sdc]]
set activity_file [need_file [file join $signoff_dir activity activity.tcl]]
set libraries [list [need_file [file join $LIB_DIR sky130_fd_sc_hd__$corner.lib]] \
                    [need_file [file join $signoff_dir power macro0.lib]]]

# LAYOUT
foreach library $libraries { read_liberty $library }
read_lef [need_file $TECH_LEF]
read_lef [need_file $SC_LEF]
foreach lef $ADDITIONAL_LEFS { read_lef [need_file $lef] }
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$def_file holds no design" }
puts "power_breakdown: [llength [$block getInsts]] cells in $def_file ([elapsed])"

# CELL KINDS
# Each master's kind, with the pins that carry a clock into it and the output that passes it on.
proc master_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set cell [get_lib_cells -quiet */$name]
    if {![llength $cell]} { error "no Liberty cell for the macro $name" }
    set clocks {}
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port is_clock]} { lappend clocks [get_property $port name] }
    }
    set clocks [lsort $clocks]
    return [list kind macro detail [lindex $clocks 0] clocks $clocks]
  }
  if {$type eq "CORE_SPACER" || [string match *__fill_* $name]} { return {kind physical detail fill} }
  if {$type eq "CORE_WELLTAP" || [string match *__tap* $name]} { return {kind physical detail tap} }
  if {$type eq "CORE_ANTENNACELL" || [string match *__diode_* $name]} { return {kind physical detail diode} }
  if {[string match *__decap_* $name]} { return {kind physical detail decap} }

  set cell [get_lib_cells -quiet */$name]
  if {![llength $cell]} { error "no Liberty cell for $name" }
  set cell [lindex $cell 0]
  set inputs {}
  set outputs {}
  set clocks {}
  set register_clocks {}
  foreach port [get_lib_pins -of_objects $cell] {
    set pin [get_property $port name]
    switch [get_property $port direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
      default { continue }
    }
    if {[get_property $port is_register_clock]} {
      lappend register_clocks $pin
    } elseif {[get_property $port is_clock]} {
      lappend clocks $pin
    }
  }
  if {[llength $register_clocks]} {
    set detail [expr {[string match GATE* [lindex $register_clocks 0]] ? "latch" : "flop"}]
    return [list kind register detail $detail clocks $register_clocks]
  }
  if {[llength $outputs] == 1} {
    if {[get_property $cell is_buffer]} { return [list kind logic detail buffer through $inputs output $outputs] }
    if {[get_property $cell is_inverter]} { return [list kind logic detail inverter through $inputs output $outputs] }
    if {[llength $clocks]} { return [list kind logic detail gate through $clocks output $outputs] }
    if {[string match *__mux* $name]} {
      return [list kind logic detail mux through [lsearch -all -inline -not -glob $inputs S*] output $outputs]
    }
  }
  return {kind logic detail logic}
}

set kinds [dict create]
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  dict set kinds $master [master_kind $master]
}

# UNITS
# Registers take the unit that the unit pictures give them. Macros, which that rule leaves out, take the unit in
# their name.
set units [cell_units]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z0-9_]+)[./]} [$inst getName] -> unit]} {
    dict set units $inst $unit
  }
}
puts "power_breakdown: [dict size $units] cells in a unit ([elapsed])"

# CLOCK NETWORK
# From each clock port through buffers, inverters, delay cells, the data inputs of muxes and the clock inputs of
# clock gates, to the clock pins of registers and macros. A clock that reaches any other pin is counted as a stray
# load and goes no further.
set tree [dict create]
set sources [dict create]
set loads [dict create]
set sinks [dict create]
set strays {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no clock port $port with a net" }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [dict get $kinds [$inst getMaster]]
      if {[dict get $kind kind] in {register macro} && $pin in [dict get $kind clocks]} {
        dict set sinks $inst 1
        dict lappend sources $inst $port
        dict lappend loads $net $inst
        continue
      }
      if {![dict exists $kind through] || $pin ni [dict get $kind through]} {
        lappend strays "[plain [$inst getName]]/$pin"
        continue
      }
      set output [$inst findITerm [lindex [dict get $kind output] 0]]
      if {[$output getNet] eq "NULL"} {
        lappend strays "[plain [$inst getName]]/$pin"
        continue
      }
      dict set tree $inst [$output getNet]
      dict lappend sources $inst $port
      dict lappend loads $net $inst
      lappend queue [$output getNet]
    }
  }
}
set strays [lsort -unique $strays]
puts "power_breakdown: [dict size $tree] clock network cells, [dict size $sinks] clock sinks, [llength $strays] stray\
  clock loads ([elapsed])"
foreach stray [lrange $strays 0 9] { puts "power_breakdown: stray clock load $stray" }

# The units of the registers and macros below each network cell: one unit, several (the shared trunk) or none.
proc reach {inst} {
  if {[dict exists $::reached $inst]} { return [dict get $::reached $inst] }
  set found {}
  set net [dict get $::tree $inst]
  if {[dict exists $::loads $net]} {
    foreach load [lsort -unique [dict get $::loads $net]] {
      if {[dict exists $::tree $load]} {
        lappend found {*}[reach $load]
      } elseif {[dict exists $::units $load]} {
        lappend found [dict get $::units $load]
      } else {
        lappend found -
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::reached $inst $found
  return $found
}
set reached [dict create]
dict for {inst net} $tree { reach $inst }

# POWER
# Sign-off's power run again: its libraries, layout, parasitics, port loads and activity.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_sdc
namespace eval ::so {}
source $activity_file
puts "power_breakdown: parasitics and activity read ([elapsed])"

set measured {}
foreach instance [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $instance]
  if {[dict get $kinds [$inst getMaster] kind] in {register macro}} {
    lappend measured $inst $instance
  }
}
set scene [sta::cmd_scene]
set full [dict create]
foreach {inst instance} $measured {
  dict set full $inst [lindex [sta::instance_power $instance $scene] 0]
}

# Every pin of a register but its clock, and every pin of a macro but its first clock, is set to no toggles with its
# static probability kept, so that the state-dependent energies keep their weights. What remains of a register's
# internal power is its clock pin's, and of a macro's that of its port 0 clock.
set quiet {}
foreach {inst instance} $measured {
  set kind [dict get $kinds [$inst getMaster]]
  set kept [expr {[dict get $kind kind] eq "macro" ? [dict get $kind detail] : [dict get $kind clocks]}]
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [get_property $pin direction] ni {input output}} continue
    if {[get_property $pin lib_pin_name] in $kept} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet { sta::set_power_pin_activity $pin 0 $duty }
set clock_share [dict create]
foreach {inst instance} $measured {
  dict set clock_share $inst [lindex [sta::instance_power $instance $scene] 0]
}
puts "power_breakdown: [expr {[llength $quiet] / 2}] register and macro pins quiet in the second run ([elapsed])"

# CELL TABLE
set file [open $cells_file w]
puts $file [join {instance cell kind detail unit reach sources internal_w clock_share_w} \t]
foreach inst [$block getInsts] {
  set kind [dict get $kinds [$inst getMaster]]
  set type [dict get $kind kind]
  set detail [dict get $kind detail]
  set reach -
  if {[dict exists $tree $inst]} {
    set type tree
    foreach {pattern role} $pad_roles {
      if {[string match $pattern [plain [$inst getName]]]} { set detail $role }
    }
    set reach [join [dict get $reached $inst] +]
    if {$reach eq ""} { set reach - }
  }
  set unit [expr {[dict exists $units $inst] ? [dict get $units $inst] : "-"}]
  set clock_sources [expr {[dict exists $sources $inst] ? [join [lsort -unique [dict get $sources $inst]] +] : "-"}]
  set internal [expr {[dict exists $full $inst] ? [dict get $full $inst] : "-"}]
  set share [expr {[dict exists $clock_share $inst] ? [dict get $clock_share $inst] : "-"}]
  puts $file [join [list [plain [$inst getName]] [[$inst getMaster] getName] $type $detail $unit $reach $clock_sources \
                    $internal $share] \t]
}
close $file
puts "power_breakdown: cells written to $cells_file ([elapsed])"

} message]} {
  puts "power_breakdown: FAILED, $message"
  exit 1
}
puts "power_breakdown: cell table complete"
