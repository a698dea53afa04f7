set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir skew_schedule.tcl]

namespace eval clock_tree {
  variable pad_cells {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
  }
  variable candidates_per_pin 6
  variable gate_group 48

  proc scenes {} {
    if {[info commands ::sta::scenes] ne ""} { return [lmap scene [sta::scenes] { $scene name }] }
    lmap corner [sta::corners] { $corner name }
  }

  # Latency of the clock's rising edge at a pin, midway between early and late.
  proc arrival {pin clock scene} {
    set option [expr {[info commands ::sta::scenes] ne "" ? "-scene" : "-corner"}]
    sta::with_output_to_variable text [list report_arrival $option $scene -digits 5 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "clock_tree: no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
  }

  proc register_mean {clock scene} {
    variable means
    if {![info exists means($clock,$scene)]} {
      set pins [all_registers -clock $clock -edge_triggered -clock_pins]
      if {![llength $pins]} { error "clock_tree: $clock reaches no register" }
      set sum 0.0
      foreach pin $pins { set sum [expr {$sum + [arrival $pin $clock $scene]}] }
      set means($clock,$scene) [expr {$sum / [llength $pins]}]
    }
    return $means($clock,$scene)
  }

  proc is_buffer {master} {
    regexp {__(clk)?(buf|inv)_[0-9]+$} [$master getName]
  }

  # Tree nets below a root that carry the clock uninverted, each with the output pin that drives it.
  proc upright_nets {root} {
    set found {}
    set pending [list $root 0]
    while {[llength $pending]} {
      set pending [lassign $pending net inverted]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          if {!$inverted} { lappend found [list $net $iterm] }
          continue
        }
        set inst [$iterm getInst]
        if {![is_buffer [$inst getMaster]]} continue
        set out [[$inst getFirstOutput] getNet]
        if {$out eq "NULL"} continue
        lappend pending $out [expr {[string match *inv* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
      }
    }
    return $found
  }

  # Split items {object x y} into parts of equal count, halving the longer side each time.
  proc bisect {items parts} {
    if {$parts <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set left [expr {$parts / 2}]
    set cut [expr {int(round(double([llength $items]) * $left / $parts))}]
    concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $left] \
           [bisect [lrange $sorted $cut end] [expr {$parts - $left}]]
  }

  proc centroid {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }

  # Where a net comes nearest a pin: the distance and the place of its nearest driver or load.
  proc nearest {net iterm} {
    lassign [$iterm getAvgXY] ok px py
    set best ""
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] ok x y
      set far [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $x $y] }
    }
    return $best
  }

}

# SCHEDULED PINS OFF THE TREE
# The tree is built without the pins of offset groups, which are hung on it afterwards at the depth and with the
# pad that meet their targets.
set scheduled {}
dict for {group spec} $skew_schedule {
  if {[dict get $spec target] == 0} continue
  set pins [uplevel #0 [dict get $spec query]]
  if {![llength $pins]} { error "clock_tree: the query of $group matches nothing" }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set root [$iterm getNet]
    if {$root eq "NULL"} { error "clock_tree: [get_full_name $pin] has no clock net" }
    lappend scheduled [list $group [get_full_name $pin] $iterm $root]
    $iterm disconnect
  }
}

# CLOCK GATE COPIES
# One gate per enable serves registers spread over a millimetre or more, and the tree below it then set the latency
# of the whole domain. Each gate is copied once for every group of about 48 of its registers by location, each copy
# beside its group, so that the tree reaches the copies as sinks and each copy drives a local subtree. The copies
# share the gate's clock and enable, so a scan chain that passes from one to another stays on one tree.
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set parts [expr {([llength $sinks] + $clock_tree::gate_group - 1) / $clock_tree::gate_group}]
  set groups [clock_tree::bisect $sinks $parts]
  $inst setLocation {*}[clock_tree::centroid [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$index]
    foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block [$gated getName]_copy$index]
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    $copy setLocation {*}[clock_tree::centroid $group]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock_tree: $copies clock gate copies"
detailed_placement

# CLOCK TREES
# In shift mode every flop runs on scan_clk through its domain's mux, and paths between the domains keep their
# hold checks there. The trees are therefore built with scan_clk beside the functional clocks and the muxes left
# free, so that the tree builder balances the three domains against each other. The muxes keep their cells.
set_dont_touch [get_cells {u_clk_core_mux.u_mux u_clk_rx_mux.u_mux u_clk_fab_mux.u_mux}]
if {![llength [get_clocks -quiet scan_clk]]} {
  create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
}
set_clock_groups -asynchronous -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_rx clk_fab}]
unset_case_analysis [get_ports test_mode]
clock_tree_synthesis -max_skew 0.4 -sink_clustering_size 24
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCHEDULED OFFSETS
set scene_names [clock_tree::scenes]
set aims {}
foreach entry $scheduled {
  lassign $entry group pin_name iterm root
  set clock [dict get $skew_schedule $group clock]
  if {![dict exists $aims $group]} {
    foreach scene $scene_names {
      dict set aims $group $scene [expr {[clock_tree::register_mean $clock $scene] + [dict get $skew_schedule $group target]}]
    }
    puts "clock_tree: $group aims at [dict get $aims $group] ns"
  }
}

# Candidate nets: near the pin, early enough to leave room for a pad at the slow corner.
set slow [lindex $scene_names 0]
set first_clock [dict get $skew_schedule [lindex $scheduled 0 0] clock]
foreach scene $scene_names {
  if {[clock_tree::register_mean $first_clock $scene] > [clock_tree::register_mean $first_clock $slow]} { set slow $scene }
}
set tree_arrivals {}
set choices {}
set index 0
foreach entry $scheduled {
  lassign $entry group pin_name iterm root
  set clock [dict get $skew_schedule $group clock]
  set aim [dict get $aims $group $slow]
  set ranked {}
  foreach candidate [clock_tree::upright_nets $root] {
    lassign $candidate net driver
    if {![dict exists $tree_arrivals [$net getName]]} {
      dict set tree_arrivals [$net getName] [clock_tree::arrival [sta::db_to_sta_pin $driver] $clock $slow]
    }
    set room [expr {$aim - [dict get $tree_arrivals [$net getName]]}]
    if {$room < 0.0 || $room > 0.6} continue
    lappend ranked [list {*}[clock_tree::nearest $net $iterm] $net]
  }
  if {![llength $ranked]} { error "clock_tree: no tree net early enough for $pin_name" }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_tree::candidates_per_pin - 1}]]

  # Hang the pin on the nearest candidate and pad it where that net comes nearest.
  lassign [lindex $ranked 0] far x y net
  $iterm connect $net
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set pad [insert_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] -buffer_cell [lindex $clock_tree::pad_cells 0] \
             -buffer_name clock_offset_pad_$index -net_name clock_offset_$index \
             -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  lappend choices [list $entry $ranked [sta::sta_to_db_inst $pad]]
  incr index
}

# Try every candidate net and pad cell; keep, for each pin, what comes nearest its target at all corners.
set best {}
for {set candidate 0} {$candidate < $clock_tree::candidates_per_pin} {incr candidate} {
  foreach cell $clock_tree::pad_cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "clock_tree: no cell $cell" }
    set tried {}
    foreach choice $choices {
      lassign $choice entry ranked pad
      if {$candidate >= [llength $ranked]} continue
      lassign [lindex $ranked $candidate] far x y net
      set input [$pad findITerm A]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        $pad setLocation $x $y
      }
      $pad swapMaster $master
      lappend tried $choice
    }
    estimate_parasitics -placement
    foreach choice $tried {
      lassign $choice entry ranked pad
      lassign $entry group pin_name iterm root
      set clock [dict get $skew_schedule $group clock]
      set miss 0.0
      foreach scene $scene_names {
        set miss [expr {max($miss, abs([clock_tree::arrival [sta::db_to_sta_pin $iterm] $clock $scene] - [dict get $aims $group $scene]))}]
      }
      if {![dict exists $best $pin_name] || $miss < [lindex [dict get $best $pin_name] 0]} {
        dict set best $pin_name [list $miss $candidate $cell]
      }
    }
  }
}

foreach choice $choices {
  lassign $choice entry ranked pad
  lassign $entry group pin_name iterm root
  lassign [dict get $best $pin_name] miss candidate cell
  lassign [lindex $ranked $candidate] far x y net
  set input [$pad findITerm A]
  $input disconnect
  $input connect $net
  $pad setLocation $x $y
  $pad swapMaster [[ord::get_db] findMaster $cell]
  set_dont_touch [sta::db_to_sta_inst $pad]
  puts [format "clock_tree: %-40s %-30s %s  worst miss %.3f ns" $pin_name [$net getName] $cell $miss]
  if {$miss > 0.1} { puts "clock_tree: warning: $pin_name misses its target by [format %.3f $miss] ns" }
}
detailed_placement

# TIMING REPAIR BEHIND THE TREE
# The port budgets follow the tree's mean arrival, so the constraints are read again now that it stands. Hold in
# shift mode is repaired after the functional repair, and the functional constraints are read last.
set ::clock_tree_built 1
set root_dir [file dirname $flow_dir]
set func_sdc [expr {[info exists ::env(CLOCK_TREE_SDC)] ? $::env(CLOCK_TREE_SDC) : [file join $root_dir constraints pru_func.sdc]}]
set shift_sdc [expr {[info exists ::env(CLOCK_TREE_SHIFT_SDC)] ? $::env(CLOCK_TREE_SHIFT_SDC) : [file join $root_dir constraints pru_shift.sdc]}]
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup_margin 0.0 -hold_margin 0.1
detailed_placement

read_sdc $shift_sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement

read_sdc $func_sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_latency -digits 3
