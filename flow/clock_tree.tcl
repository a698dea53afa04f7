set block [ord::get_db_block]
set flow_dir [file dirname [file normalize [info script]]]
source $::SKEW_SCHEDULE

namespace eval clock_tree {
  variable pad_cells {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
  }
  variable candidates_per_pin 6
  variable offset_allowance {ss 0.06 ff 0.02}    ;# ns, see SCHEDULED OFFSETS
  variable gate_room 0.3                          ;# ns at ss, least room above a gated pin for its gate
  variable early_tap_cell sky130_fd_sc_hd__clkinv_16
  variable early_tap_room {0.9 1.8}               ;# ns at ss from the inverted net to a gated pin's aim
  variable gate_group 16                          ;# registers behind one clock gate copy
  variable gate_span 200                          ;# microns, width plus height of a copy's registers
  variable tap_leaves 14                          ;# gates and free clusters on one tap
  variable tap_span 500
  variable branch_fanout 8                        ;# taps under one branch node
  variable inverter sky130_fd_sc_hd__clkinv_16
  variable buffer sky130_fd_sc_hd__clkbuf_16
  variable node_cell sky130_fd_sc_hd__clkbuf_16   ;# branch and hub nodes
  variable leaf_buffer sky130_fd_sc_hd__clkbuf_16 ;# behind each clock gate, then sized
  variable leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  variable leaf_slew 0.15                         ;# ns at ss at a leaf's registers
  variable balance_cells {
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
  }
  variable balance_window 0.15                    ;# ns at the slow corner below the aim, left as it is
  variable balance_quantile 0.75                  ;# share of a domain's leaves at or before the aim
  variable ndr clock_double_width
  variable mux_cell sky130_fd_sc_hd__mux2_8

  proc scenes {} {
    if {[info commands ::sta::scenes] ne ""} { return [lmap scene [sta::scenes] { $scene name }] }
    lmap corner [sta::corners] { $corner name }
  }

  # Latency of the clock's rising edge at a pin, midway between early and late. Behind an odd number of
  # inverters the edge arrives falling.
  proc arrival {pin clock scene} {
    set option [expr {[info commands ::sta::scenes] ne "" ? "-scene" : "-corner"}]
    sta::with_output_to_variable text [list report_arrival $option $scene -digits 5 $pin]
    set number {(-?[0-9][0-9.]*):(-?[0-9][0-9.]*)}
    foreach line [split $text \n] {
      if {![string match "($clock ^)*" [string trim $line]]} continue
      if {[regexp " r $number" $line -> early late] || [regexp " f $number" $line -> early late]} {
        return [expr {($early + $late) / 2.0}]
      }
    }
    error "clock_tree: no $clock arrival at [get_full_name $pin] in $scene"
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
    regexp {__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp)_[0-9]+$} [$master getName]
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

  # Tree nets below a root that carry the clock inverted, each with the output pin that drives it.
  proc inverted_nets {root} {
    set found {}
    set pending [list $root 0]
    while {[llength $pending]} {
      set pending [lassign $pending net inverted]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          if {$inverted} { lappend found [list $net $iterm] }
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

  proc driver_inst {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "clock_tree: [$net getName] has no driver"
  }

  # Register clock pins below a net, through buffers and inverters.
  proc sink_pins {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer [$inst getMaster]]} {
          set out [[$inst getFirstOutput] getNet]
          if {$out ne "NULL"} { lappend pending $out }
        } else {
          lappend found [sta::db_to_sta_pin $iterm]
        }
      }
    }
    return $found
  }

  # Buffers and inverters that placement repair put on a clock port's net, which scan_clk is outside the
  # functional constraints, are taken out so that the port drives its muxes again.
  proc strip_port_buffers {port} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set removed 0
    while 1 {
      set chain ""
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} { set chain [$iterm getInst]; break }
      }
      if {$chain eq ""} break
      set inverted 0
      set cells {}
      set loads {}
      set pending [list $chain 0]
      while {[llength $pending]} {
        set pending [lassign $pending inst inverted]
        lappend cells $inst
        if {[string match *inv* [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
          if {[$iterm isOutputSignal]} continue
          if {[is_buffer [[$iterm getInst] getMaster]]} {
            lappend pending [$iterm getInst] $inverted
          } elseif {$inverted} {
            error "clock_tree: $port reaches [[$iterm getInst] getName] inverted through repair cells"
          } else {
            lappend loads $iterm
          }
        }
      }
      foreach iterm $loads { $iterm disconnect; $iterm connect $port_net }
      foreach inst $cells {
        set net [[$inst getFirstOutput] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        incr removed
      }
    }
    if {$removed} { puts "clock_tree: $removed repair cells taken off $port" }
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

  # Halve items until each part holds at most count of them within span microns (width plus height).
  proc compact {items count span} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] < 2 || ([llength $items] <= $count && $extent <= $span * 1000)} { return [list $items] }
    concat {*}[lmap part [bisect $items 2] { compact $part $count $span }]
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

  # A new clock cell at a place, driving a new net of its own.
  proc new_cell {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock_tree: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst getFirstOutput] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    variable trunk_nets
    variable trunk_cells
    lappend trunk_nets $net
    lappend trunk_cells $inst
    return [list $inst $net]
  }

  # A free place, clear of the macros and their halos, that splits the way from the root to the farthest node
  # into two wires of about equal length. Each wire is driven by one cell and its delay grows with its square.
  # A cost of the plain sum of both lengths is the same all along that way, and small changes in the sinks moved
  # the hub 200 um up or down it, which lengthened the far wire by 0.17 mm and delayed its registers by 0.23 ns.
  proc hub_place {root_x root_y nodes} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set halo [expr {round($::MACRO_PLACE_HALO * [$block getDbUnitsPerMicron])}]
    set macros {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set step [expr {25 * [$block getDbUnitsPerMicron]}]
    set best {}
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
      for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
        set inside 0
        foreach box $macros {
          lassign $box x0 y0 x1 y1
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside 1; break }
        }
        if {$inside} continue
        set far 0
        set sum 0
        foreach node $nodes {
          set distance [expr {abs($x - [lindex $node 1]) + abs($y - [lindex $node 2])}]
          set far [expr {max($far, $distance)}]
          incr sum $distance
        }
        set near [expr {abs($x - $root_x) + abs($y - $root_y)}]
        set cost [expr {double($near) * $near + double($far) * $far + 0.05 * $sum / [llength $nodes]}]
        if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost $x $y] }
      }
    }
    lrange $best 1 2
  }

  # Trunk from a clock mux to its gates and free register clusters: inverting taps among the leaves, branch
  # nodes above the taps, a hub and a root beside the mux. Above the taps every child has a driver of its own
  # at its parent's place, so that no cell drives more than one long wire. Branch and hub nodes are buffers,
  # since each node net carries up to nine of them over a millimetre or more, and an inverter's input there
  # loads it five times as much: with clkinv_16 nodes the hub alone took 0.5 ns at ss.
  proc build_trunk {domain mux_name} {
    variable gate_group
    variable gate_span
    variable tap_leaves
    variable tap_span
    variable branch_fanout
    variable inverter
    variable node_cell
    variable buffer
    variable leaf_nets
    set block [ord::get_db_block]
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} { error "clock_tree: no instance $mux_name" }
    set root_net [[$mux getFirstOutput] getNet]

    set gates {}
    set free {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates [list $iterm $x $y]
      } else {
        lappend free [list $iterm $x $y]
      }
    }
    foreach item [concat $gates $free] { [lindex $item 0] disconnect }

    # Free registers take a cluster buffer where a gate would stand, so that both reach the leaf level alike.
    set leaves $gates
    foreach gate $gates { lappend leaf_nets [list [[[[lindex $gate 0] getInst] findITerm GCLK] getNet] $domain] }
    set index 0
    if {[llength $free]} {
      foreach group [compact $free $gate_group $gate_span] {
        lassign [centroid $group] x y
        lassign [new_cell $buffer ${domain}_free_$index $x $y] inst net
        foreach item $group { [lindex $item 0] connect $net }
        lappend leaf_nets [list $net $domain]
        lappend leaves [list [$inst findITerm A] $x $y]
        incr index
      }
    }

    # TAPS
    set nodes {}
    set taps 0
    foreach group [compact $leaves $tap_leaves $tap_span] {
      lassign [centroid $group] x y
      lassign [new_cell $inverter ${domain}_tap_$taps $x $y] inst net
      foreach item $group { [lindex $item 0] connect $net }
      lappend nodes [list [list [$inst findITerm A]] $x $y]
      incr taps
    }
    set inversions 1
    set shape [list $taps]

    # BRANCHES
    if {[llength $nodes] > $branch_fanout} {
      set parts [expr {([llength $nodes] + $branch_fanout - 1) / $branch_fanout}]
      set next {}
      set branch 0
      foreach group [bisect $nodes $parts] {
        lassign [centroid $group] x y
        set inputs {}
        set child 0
        foreach node $group {
          lassign [new_cell $node_cell ${domain}_branch_${branch}_$child $x $y] inst net
          foreach pin [lindex $node 0] { $pin connect $net }
          lappend inputs [$inst findITerm A]
          incr child
        }
        lappend next [list $inputs $x $y]
        incr branch
      }
      set nodes $next
      if {[string match *inv* $node_cell]} { incr inversions }
      lappend shape $branch
    }

    # HUB
    lassign [$mux getLocation] mux_x mux_y
    if {[llength $nodes] > 1} {
      lassign [hub_place $mux_x $mux_y $nodes] x y
      set inputs {}
      set child 0
      foreach node $nodes {
        lassign [new_cell $node_cell ${domain}_hub_$child $x $y] inst net
        foreach pin [lindex $node 0] { $pin connect $net }
        lappend inputs [$inst findITerm A]
        incr child
      }
      set nodes [list [list $inputs $x $y]]
      if {[string match *inv* $node_cell]} { incr inversions }
      lappend shape $child
    }

    # ROOT
    # The gates must see the clock upright, so the root inverts only where the levels below it do.
    set cell [expr {$inversions % 2 ? $inverter : $buffer}]
    lassign [new_cell $cell ${domain}_root $mux_x $mux_y] inst net
    [$inst findITerm A] connect $root_net
    foreach pin [lindex $nodes 0 0] { $pin connect $net }
    puts "clock_tree: $domain trunk of [llength $gates] gates and $index free clusters, taps and levels above: $shape, root $cell"
  }
}

# SCHEDULED PINS OFF THE TREE
# The tree is built without the pins of offset groups, which are hung on it afterwards at the depth and with the
# pad that meet their targets. A pin that a clock gate of its own drives keeps its gate: the gate comes off the tree
# instead, and is hung on it with the pad behind it.
set scheduled {}
dict for {group spec} $skew_schedule {
  if {[dict get $spec target] == 0} continue
  set pins [uplevel #0 [dict get $spec query]]
  if {![llength $pins]} { error "clock_tree: the query of $group matches nothing" }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "clock_tree: [get_full_name $pin] has no clock net" }
    set gate [clock_tree::driver_inst $net]
    if {[[$gate getMaster] findMTerm GCLK] ne "NULL" && [llength [clock_tree::sink_pins $net]] == 1} {
      set hang [$gate findITerm CLK]
    } else {
      set gate ""
      set hang $iterm
    }
    set root [$hang getNet]
    lappend scheduled [list $group [get_full_name $pin] $iterm $root $gate $hang]
    $hang disconnect
  }
}

# LOCKUP LATCHES
# Stitching leaves each lockup latch beside the flop that it feeds, while its clock is that of the flop before
# it, which may lie a millimetre away. Each latch moves beside the flop that drives it, so that it joins the
# clock group of that flop and no leaf tree reaches across the die for it.
set moved 0
foreach inst [$block getInsts] {
  if {![string match *__dlxtn_* [[$inst getMaster] getName]]} continue
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      $inst setLocation {*}[[$iterm getInst] getLocation]
      incr moved
      break
    }
  }
}
puts "clock_tree: $moved lockup latches moved beside their launching flops"

# CLOCK GATE COPIES
# Registers of one enable lie far apart, and one gate for all of them would leave a deep tree below it. Each gate
# is copied for every group of at most 16 of its registers that lie within 200 um (width plus height), and each
# copy stands at the centre of its group. The copies share the gate's clock and enable, so a scan chain that
# passes from one to another stays on one tree.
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
  if {![llength $sinks]} continue
  set groups [clock_tree::compact $sinks $clock_tree::gate_group $clock_tree::gate_span]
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

# CLOCK MUXES
# Every clock passes its domain's mux, so the muxes take the strongest size, which is 0.1 ns faster at ss.
foreach mux {u_clk_core_mux.u_mux u_clk_rx_mux.u_mux u_clk_fab_mux.u_mux} {
  [$block findInst $mux] swapMaster [[ord::get_db] findMaster $clock_tree::mux_cell]
}

# RECEIVE MUX DRIVERS
# clk_rx enters on the west edge and scan_clk on the north edge, and placement leaves the receive mux between
# them, a millimetre from either. Each clock reaches it through a strong buffer at its own pin.
# Where the settings give RECEIVE_MUX_LOCATION, the mux is moved there before its drivers and trunk are placed,
# because placement can leave it beyond the receive registers and the whole clk_rx tree then starts with that detour.
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::RECEIVE_MUX_LOCATION]} {
  lassign $::RECEIVE_MUX_LOCATION x y
  set rx_mux [$block findInst u_clk_rx_mux.u_mux]
  lassign [$rx_mux getLocation] placed_x placed_y
  $rx_mux setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "clock_tree: receive mux moved from %.1f %.1f to %.1f %.1f um" \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] $x $y]
}
set rx_mux_drivers {}
foreach port {clk_core clk_rx clk_fab scan_clk} { clock_tree::strip_port_buffers $port }
foreach {port pin} {clk_rx A0 scan_clk A1} {
  lassign [[$block findBTerm $port] getFirstPinLocation] ok x y
  set driver [insert_buffer -load_pins [list [get_pins u_clk_rx_mux.u_mux/$pin]] -buffer_cell $clock_tree::buffer \
    -buffer_name ${port}_rx_mux_driver -net_name ${port}_rx_mux -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  lappend rx_mux_drivers [sta::sta_to_db_inst $driver]
}

# TRUNKS
# The receive mux drivers count as trunk, for the routing rule and to keep repair off them.
set clock_tree::trunk_nets [lmap driver $rx_mux_drivers { [$driver getFirstOutput] getNet }]
set clock_tree::trunk_cells $rx_mux_drivers
set clock_tree::leaf_nets {}
clock_tree::build_trunk clk_core u_clk_core_mux.u_mux
clock_tree::build_trunk clk_rx u_clk_rx_mux.u_mux
clock_tree::build_trunk clk_fab u_clk_fab_mux.u_mux
detailed_placement

# Trunk nets go at double width and spacing on met3 and met4, which the router keeps for the clock.
create_ndr -name $clock_tree::ndr -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net $clock_tree::trunk_nets { assign_ndr -ndr $clock_tree::ndr -net [$net getName] }
set_dont_touch [get_cells {u_clk_core_mux.u_mux u_clk_rx_mux.u_mux u_clk_fab_mux.u_mux}]

# LEAF BUFFERS
# Each gate copy drives one clkbuf_16 at the centre of its registers, and each free cluster buffer drives its
# registers directly, so every register sits one stage below its gate or cluster buffer. The tree builder gave gates
# of 25 to 48 registers three or four levels, up to 1.0 ns below the gate, which set both the insertion delay and
# the skew. A leaf buffer with more than 16 registers breaks sign-off's clock slew limit of 150 ps at tt (48 left
# 1,685 clock pins over it). In shift mode the domains run on scan_clk with different latencies, and the hold repair
# in shift mode below mends the paths between them.
set leaf_buffers 0
foreach leaf $clock_tree::leaf_nets {
  set net [lindex $leaf 0]
  set driver [clock_tree::driver_inst $net]
  if {[[$driver getMaster] findMTerm GCLK] eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {![llength $sinks]} continue
  lassign [clock_tree::centroid $sinks] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_tree::leaf_buffer] clock_leaf_$leaf_buffers]
  set leaf_net [odb::dbNet_create $block clock_leaf_${leaf_buffers}_net]
  $leaf_net setSigType CLOCK
  [$inst getFirstOutput] connect $leaf_net
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $leaf_net
  }
  [$inst findITerm A] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr leaf_buffers
}
puts "clock_tree: $leaf_buffers leaf buffers behind the clock gates"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF SIZES
# Each leaf buffer and free cluster buffer takes the smallest size that keeps its registers' clock slew at the slow
# corner under the bound, in place of one clkbuf_16 for all: a leaf carries at most 16 registers within 200 um, and
# the leaf level took a third of release 1.3's tree power. Sign-off bounds the clock slew at 150 ps at typical,
# which is about 1.6 times faster than ss. Smaller leaves come later, which the leaf balance below takes up.
set sizing {}
foreach leaf $clock_tree::leaf_nets {
  set driver [clock_tree::driver_inst [lindex $leaf 0]]
  if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
    set leaf_net [[$driver findITerm GCLK] getNet]
    set driver ""
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal] && [string match clock_leaf_* [[$iterm getInst] getName]]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
  }
  lappend sizing [list $driver 0]
  $driver swapMaster [[ord::get_db] findMaster [lindex $clock_tree::leaf_sizes 0]]
}
set last_size [expr {[llength $clock_tree::leaf_sizes] - 1}]
for {set round 0} {$round < $last_size} {incr round} {
  estimate_parasitics -placement
  set next {}
  set grown 0
  foreach entry $sizing {
    lassign $entry driver size
    set slew [tcl::mathfunc::max 0.0 {*}[lmap pin [clock_tree::sink_pins [[$driver getFirstOutput] getNet]] {
      get_property $pin slew_max
    }]]
    if {$slew > $clock_tree::leaf_slew && $size < $last_size} {
      incr size
      $driver swapMaster [[ord::get_db] findMaster [lindex $clock_tree::leaf_sizes $size]]
      incr grown
    }
    lappend next [list $driver $size]
  }
  set sizing $next
  if {!$grown} break
}
set counts {}
foreach entry $sizing { dict incr counts [[[lindex $entry 0] getMaster] getName] }
puts "clock_tree: leaf sizes $counts"
detailed_placement
estimate_parasitics -placement

# LEAF BALANCE
# Leaves whose latest register comes early by more than the window below the aim get a delay cell in front of their
# gate or cluster buffer, sized to the lag at the slow corner. The aim is the latency that three quarters of a
# domain's leaves reach, so that the latest set no pace for the rest. The pad cells go up in delay to about 0.5 ns
# at ss, because routing takes more off the trunk than off a pad.
set scene_names [clock_tree::scenes]
set slow [lindex $scene_names 0]
foreach scene $scene_names {
  if {[clock_tree::register_mean clk_core $scene] > [clock_tree::register_mean clk_core $slow]} { set slow $scene }
}
set leaves {}
foreach leaf $clock_tree::leaf_nets {
  lassign $leaf net clock
  set pins [clock_tree::sink_pins $net]
  if {![llength $pins]} continue
  set driver [clock_tree::driver_inst $net]
  set input [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins { clock_tree::arrival $pin $clock $slow }]]
  dict lappend leaves $clock [list $input $latest]
}
set clock_tree::balance {}
foreach cell $clock_tree::balance_cells {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "clock_tree: no cell $cell" }
}
set pads 0
dict for {clock list} $leaves {
  set means [lsort -real [lmap leaf $list { lindex $leaf 1 }]]
  set aim [lindex $means [expr {int($clock_tree::balance_quantile * ([llength $means] - 1))}]]
  puts [format "clock_tree: %s leaves at the slow corner: first %.3f, median %.3f, aim %.3f, last %.3f ns" $clock \
          [lindex $means 0] [lindex $means [expr {[llength $means] / 2}]] $aim [lindex $means end]]
  foreach leaf $list {
    lassign $leaf input mean
    set lag [expr {$aim - $mean}]
    if {$lag < $clock_tree::balance_window} continue
    lassign [$input getAvgXY] ok x y
    set pad [insert_buffer -load_pins [list [sta::db_to_sta_pin $input]] -buffer_cell [lindex $clock_tree::balance_cells 0] \
               -buffer_name clock_balance_pad_$pads -net_name clock_balance_$pads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    lappend clock_tree::balance [list [sta::sta_to_db_inst $pad] $input $clock [expr {$mean + $lag}] 0]
    incr pads
  }
}
# Each pad steps through the cells towards its aim, a few rounds with all of them at once.
for {set round 0} {$round < 6 && $pads} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set next {}
  foreach entry $clock_tree::balance {
    lassign $entry pad input clock aim step
    set pins [clock_tree::sink_pins [[[$input getInst] getFirstOutput] getNet]]
    set miss [expr {$aim - [tcl::mathfunc::max {*}[lmap pin $pins { clock_tree::arrival $pin $clock $slow }]]}]
    set last [expr {[llength $clock_tree::balance_cells] - 1}]
    if {$miss > 0.08 && $step < $last} {
      incr step
      $pad swapMaster [[ord::get_db] findMaster [lindex $clock_tree::balance_cells $step]]
      incr moved
    }
    lappend next [list $pad $input $clock $aim $step]
  }
  set clock_tree::balance $next
  if {!$moved} break
}
foreach entry $clock_tree::balance { [lindex $entry 0] setDoNotTouch 1 }
foreach inst $clock_tree::trunk_cells { $inst setDoNotTouch 1 }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { $inst setDoNotTouch 1 }
}
puts "clock_tree: $pads leaves padded"
detailed_placement
estimate_parasitics -placement

# SCHEDULED OFFSETS
# The pads aim later than the target by the offset allowance of each corner. Routed and extracted, the pad wires to
# the macro clock pins come out faster than their placement estimate. On the routed trial the SRAM pins came 0.05 ns
# (ss) and 0.02 ns (ff) earlier against the register mean, on average, than the tree step had measured.
array unset clock_tree::means
set aims {}
foreach entry $scheduled {
  lassign $entry group pin_name iterm root gate hang
  set clock [dict get $skew_schedule $group clock]
  if {![dict exists $aims $group]} {
    foreach scene $scene_names {
      dict set aims $group $scene [expr {[clock_tree::register_mean $clock $scene] + [dict get $skew_schedule $group target]
        + [dict get $clock_tree::offset_allowance $scene]}]
    }
    puts "clock_tree: $group aims at [dict get $aims $group] ns"
  }
}

# EARLY TAPS
# The taps arrive too late for a gated pin on the far side of a column: the gate and the fastest pad behind it left
# the east column's pins up to 0.05 ns outside their band after routing, late at every corner, and a tap on the
# nearest branch net left them about as late. Each gated pin therefore gets a tap of its own on the nearest inverted
# tree net with room for it above the branches, a clkinv_16 where that net comes nearest the pin, which drives the
# wire to the pin, where the gate and its pad stand. A macro's two clock pins lie on opposite faces, and a pin takes
# only its own early tap; the trials below choose between it and the tree's own nets.
set early_taps 0
set early_tap_of {}
foreach entry $scheduled {
  lassign $entry group pin_name iterm root gate hang
  if {$gate eq ""} continue
  set clock [dict get $skew_schedule $group clock]
  set aim [dict get $aims $group $slow]
  lassign $clock_tree::early_tap_room room_min room_max
  set best ""
  foreach candidate [clock_tree::inverted_nets $root] {
    lassign $candidate net driver
    set room [expr {$aim - [clock_tree::arrival [sta::db_to_sta_pin $driver] $clock $slow]}]
    if {$room < $room_min || $room > $room_max} continue
    set near [clock_tree::nearest $net $iterm]
    if {$best eq "" || [lindex $near 0] < [lindex $best 1]} { set best [list $room {*}$near $net] }
  }
  if {$best eq ""} {
    puts "clock_tree: no inverted tree net leaves room for an early tap at $pin_name"
    continue
  }
  lassign $best room far x y net
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_tree::early_tap_cell] clock_early_tap_$early_taps]
  set tap_net [odb::dbNet_create $block clock_early_tap_${early_taps}_net]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [expr {int($x)}] [expr {int($y)}]
  $tap setPlacementStatus PLACED
  $tap setDoNotTouch 1
  dict set early_tap_of $pin_name [$tap_net getName]
  puts [format "clock_tree: early tap %s for %s on %s, %.0f um from the pin, %.3f ns of room at ss" [$tap getName] \
    $pin_name [$net getName] [expr {$far / double($dbu)}] $room]
  incr early_taps
}
estimate_parasitics -placement

# Candidate nets: near the pin, early enough to leave room for a pad at the slow corner, and for a gated pin for its
# gate as well. The gate is slower than a pad and spreads more from ff to ss (about 2.9 times, against 2.3 for a clock
# buffer), so a gated pin hangs at least a gate delay higher; the trials below measure the gate with its pad at
# every corner, which budgets that spread.
set tree_arrivals {}
set choices {}
set index 0
foreach entry $scheduled {
  lassign $entry group pin_name iterm root gate hang
  set clock [dict get $skew_schedule $group clock]
  set aim [dict get $aims $group $slow]
  set room_min [expr {$gate eq "" ? 0.0 : $clock_tree::gate_room}]
  set room_max [expr {$gate eq "" ? 0.9 : [lindex $clock_tree::early_tap_room 1]}]
  set ranked {}
  foreach candidate [clock_tree::upright_nets $root] {
    lassign $candidate net driver
    if {![dict exists $tree_arrivals [$net getName]]} {
      dict set tree_arrivals [$net getName] [clock_tree::arrival [sta::db_to_sta_pin $driver] $clock $slow]
    }
    set room [expr {$aim - [dict get $tree_arrivals [$net getName]]}]
    if {$room < $room_min || $room > $room_max} continue
    if {[string match clock_early_tap_* [$net getName]]} {
      if {![dict exists $early_tap_of $pin_name] || [dict get $early_tap_of $pin_name] ne [$net getName]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend ranked [list 0 $x $y $net]
      continue
    }
    lappend ranked [list {*}[clock_tree::nearest $net $iterm] $net]
  }
  if {![llength $ranked]} { error "clock_tree: no tree net early enough for $pin_name" }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$clock_tree::candidates_per_pin - 1}]]

  # Hang the pin, or its gate, on the nearest candidate and pad the pin where that net comes nearest.
  lassign [lindex $ranked 0] far x y net
  if {$gate ne ""} {
    $gate setDoNotTouch 0
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
  }
  $hang connect $net
  set pad [insert_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] -buffer_cell [lindex $clock_tree::pad_cells 0] \
             -buffer_name clock_offset_pad_$index -net_name clock_offset_$index \
             -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set pad [sta::sta_to_db_inst $pad]
  lappend choices [list $entry $ranked $pad [expr {$gate eq "" ? [$pad findITerm A] : $hang}]]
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
      lassign $choice entry ranked pad input
      if {$candidate >= [llength $ranked]} continue
      lassign [lindex $ranked $candidate] far x y net
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        [$input getInst] setLocation $x $y
        $pad setLocation $x $y
      }
      $pad swapMaster $master
      lappend tried $choice
    }
    estimate_parasitics -placement
    foreach choice $tried {
      lassign $choice entry ranked pad input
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
  lassign $choice entry ranked pad input
  lassign $entry group pin_name iterm root gate
  lassign [dict get $best $pin_name] miss candidate cell
  lassign [lindex $ranked $candidate] far x y net
  $input disconnect
  $input connect $net
  [$input getInst] setLocation $x $y
  $pad setLocation $x $y
  $pad swapMaster [[ord::get_db] findMaster $cell]
  set_dont_touch [sta::db_to_sta_inst $pad]
  if {$gate ne ""} { $gate setDoNotTouch 1 }
  puts [format "clock_tree: %-40s %-30s %s  worst miss %.3f ns" $pin_name [$net getName] $cell $miss]
  if {$miss > 0.1} { puts "clock_tree: warning: $pin_name misses its target by [format %.3f $miss] ns" }
}
detailed_placement
estimate_parasitics -placement
foreach entry $scheduled {
  lassign $entry group pin_name iterm
  set clock [dict get $skew_schedule $group clock]
  set offsets [lmap scene $scene_names {
    format "%s %+.3f" $scene [expr {[clock_tree::arrival [sta::db_to_sta_pin $iterm] $clock $scene] - [dict get $aims $group $scene]}]
  }]
  puts "clock_tree: $pin_name from its aim: [join $offsets {, }] ns"
}

set ::clock_tree_built 1
set root_dir [file dirname $flow_dir]
set func_sdc [expr {[info exists ::env(CLOCK_TREE_SDC)] ? $::env(CLOCK_TREE_SDC) : [file join $root_dir constraints pru_func.sdc]}]
set shift_sdc [expr {[info exists ::env(CLOCK_TREE_SHIFT_SDC)] ? $::env(CLOCK_TREE_SHIFT_SDC) : [file join $root_dir constraints pru_shift.sdc]}]

# SCAN CLOCK BRANCHES
# In shift mode scan_clk is one clock over every flop, and it reaches them through the three domains' trees, whose
# registers lie up to 0.5 ns apart at ss. Delay cells on the scan input of each early mux move its tree into the
# span of the widest tree, so that scan_clk's skew over all flops is about that of its worst tree.
# The functional clocks pass the muxes' other input and see none of them.
namespace eval clock_tree {
  variable scan_muxes {u_clk_core_mux.u_mux u_clk_rx_mux.u_mux u_clk_fab_mux.u_mux}
  variable scan_cells {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
  }
  variable scan_stages 6

  # The clock mux whose tree drives a pin, found through buffers, delay cells and clock gates.
  proc mux_above {iterm} {
    variable scan_muxes
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [driver_inst $net]
      if {[$driver getName] in $scan_muxes} { return [$driver getName] }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} { set input [$driver findITerm A] }
      if {$input eq "NULL"} { return "" }
      set net [$input getNet]
    }
    return ""
  }

  # Earliest and latest scan_clk arrival over each tree's registers, less the arrival at its mux output.
  proc scan_trees {scenes skip} {
    set trees {}
    foreach pin [all_registers -clock scan_clk -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {$name in $skip} continue
      set mux [mux_above [sta::sta_to_db_pin $pin]]
      if {$mux eq ""} { error "clock_tree: no clock mux drives $name" }
      foreach scene $scenes {
        set time [arrival $pin scan_clk $scene]
        if {![dict exists $trees $mux $scene]} {
          dict set trees $mux $scene [list $time $time]
        } else {
          lassign [dict get $trees $mux $scene] low high
          dict set trees $mux $scene [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
        }
      }
    }
    return $trees
  }

  proc mux_arrival {mux scene} {
    arrival [get_pins $mux/X] scan_clk $scene
  }
}

read_sdc $shift_sdc
estimate_parasitics -placement
set scheduled_pins [lmap entry $scheduled { lindex $entry 1 }]
set scan_trees [clock_tree::scan_trees $scene_names $scheduled_pins]
set scan_depths {}
foreach mux $clock_tree::scan_muxes {
  if {![dict exists $scan_trees $mux]} { error "clock_tree: scan_clk reaches no register behind $mux" }
  foreach scene $scene_names {
    lassign [dict get $scan_trees $mux $scene] low high
    set at_mux [clock_tree::mux_arrival $mux $scene]
    dict set scan_depths $mux $scene [list [expr {$low - $at_mux}] [expr {$high - $at_mux}]]
    puts [format "clock_tree: scan_clk behind %-22s %s %.3f to %.3f ns" $mux $scene $low $high]
  }
}

# Each early mux takes a chain of delay cells on its scan input, stage by stage. A stage takes the cell that brings
# the middle of the tree's arrivals nearest the middle of the reference tree at ss, and the chain ends where no cell
# comes nearer than the chain without it. SCAN_BALANCE_AIM names the reference. The latest tree's middle suits any
# set of trees, because the cells can only delay a tree, and a narrow tree later than the widest one would otherwise
# stay outside its span. The released grade keeps the widest tree, which is also its latest within 0.1 ns, because
# its layout with the latest aim overflowed global routing by one track.
proc scan_middle {mux scene} {
  lassign [dict get $::scan_depths $mux $scene] below above
  expr {[clock_tree::mux_arrival $mux $scene] + ($below + $above) / 2.0}
}
set scan_reference ""
foreach mux $clock_tree::scan_muxes {
  lassign [dict get $scan_depths $mux $slow] below above
  switch -- $::SCAN_BALANCE_AIM {
    latest {
      set better [expr {$scan_reference eq "" || [scan_middle $mux $slow] > [scan_middle $scan_reference $slow]}]
    }
    widest {
      set better [expr {$scan_reference eq "" || $above - $below > $scan_width}]
    }
    default {
      error "clock_tree: SCAN_BALANCE_AIM is $::SCAN_BALANCE_AIM, not latest or widest"
    }
  }
  if {$better} {
    set scan_reference $mux
    set scan_width [expr {$above - $below}]
  }
}
set aim [scan_middle $scan_reference $slow]
puts [format "clock_tree: scan_clk trees aim at the middle of the %s tree, %.3f ns at %s" $scan_reference $aim $slow]
set scan_added 0
foreach mux $clock_tree::scan_muxes {
  if {$mux eq $scan_reference} continue
  for {set stage 0} {$stage < $clock_tree::scan_stages} {incr stage} {
    set before [expr {abs([scan_middle $mux $slow] - $aim)}]
    set input [[$block findInst $mux] findITerm A1]
    set source [$input getNet]
    lassign [$input getAvgXY] ok x y
    unset_dont_touch [get_cells $mux]
    set cell [insert_buffer -load_pins [list [sta::db_to_sta_pin $input]] -buffer_cell [lindex $clock_tree::scan_cells 0] \
                -buffer_name scan_clk_balance_$scan_added -net_name scan_clk_balance_$scan_added \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set_dont_touch [get_cells $mux]
    set cell [sta::sta_to_db_inst $cell]
    [[$cell getFirstOutput] getNet] setSigType CLOCK
    set choice [list "" $before]
    foreach name $clock_tree::scan_cells {
      $cell swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
      set miss [expr {abs([scan_middle $mux $slow] - $aim)}]
      if {$miss < [lindex $choice 1]} { set choice [list $name $miss] }
    }
    lassign $choice name miss
    if {$name eq ""} {
      set net [[$cell getFirstOutput] getNet]
      unset_dont_touch [get_cells $mux]
      $input disconnect
      $input connect $source
      set_dont_touch [get_cells $mux]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    $cell swapMaster [[ord::get_db] findMaster $name]
    $cell setDoNotTouch 1
    incr scan_added
    puts [format "clock_tree: %s scan input stage %d %s, middle %.3f ns from the aim at %s" $mux $stage $name $miss $slow]
  }
}
estimate_parasitics -placement
foreach scene $scene_names {
  set low 1e9
  set high -1e9
  foreach mux $clock_tree::scan_muxes {
    set at_mux [clock_tree::mux_arrival $mux $scene]
    lassign [dict get $scan_depths $mux $scene] below above
    set low [expr {min($low, $at_mux + $below)}]
    set high [expr {max($high, $at_mux + $above)}]
  }
  puts [format "clock_tree: scan_clk over all trees at %s: %.3f to %.3f ns, skew %.3f ns" $scene $low $high [expr {$high - $low}]]
}
puts "clock_tree: $scan_added delay cells on the scan inputs of the clock muxes"
detailed_placement

# TIMING REPAIR BEHIND THE TREE
# The port budgets follow the tree's mean arrival, so the constraints are read again now that it stands. Hold in
# shift mode is repaired after the functional repair, and the functional constraints are read last. The
# synchronizer stages, freed while the tree connected their clock pins, are kept from the repair again.
keep_synchronizers 1 1
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup_margin 0.0 -hold_margin 0.1
detailed_placement

read_sdc $shift_sdc
# Hold buffers on the functional inputs must leave their functional budgets intact, which the shift constraints
# do not show, so these paths are bounded here by period less budget and setup uncertainty.
set_max_delay [expr {16.666 - 7.5 - 0.6}] -ignore_clock_latency \
  -from [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set_max_delay [expr {$::env(CORE_PERIOD_NS) - 6.0 - 0.4}] -ignore_clock_latency -from [get_ports mo_ready]
set_max_delay [expr {20.0 - 9.0 - 0.6}] -ignore_clock_latency -from [get_ports rx_*]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.1
detailed_placement

read_sdc $func_sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_latency -digits 3
