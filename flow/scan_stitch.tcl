namespace eval scan {
  variable chain_count 8
  variable lockup_cell sky130_fd_sc_hd__dlxtn_1
  variable output_buffer sky130_fd_sc_hd__buf_2
  variable leaf_buffer sky130_fd_sc_hd__buf_4
  variable branch_buffer sky130_fd_sc_hd__buf_8
  variable leaf_fanout 24
  variable branch_fanout 8
  variable added 0

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
  }

  proc is_buffer {master} {
    regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [$master getName]
  }

  # Clock net behind buffers and inverters: a clock mux or clock gate output, or a port.
  proc tree_root {net} {
    while {1} {
      set iterm [driver $net]
      if {$iterm eq "NULL"} { return $net }
      set inst [$iterm getInst]
      if {![is_buffer [$inst getMaster]]} { return $net }
      set net [[$inst getFirstInput] getNet]
    }
  }

  proc domain_root {net} {
    while {1} {
      set net [tree_root $net]
      set iterm [driver $net]
      if {$iterm eq "NULL"} { return $net }
      set gate_clock [[$iterm getInst] findITerm CLK]
      if {[[$iterm getMTerm] getName] ne "GCLK" || $gate_clock eq "NULL"} { return $net }
      set net [$gate_clock getNet]
    }
  }

  proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # Split items {name x y ...} into parts of equal count, halving the longer side each time.
  proc bisect {items parts} {
    if {$parts <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set left [expr {$parts / 2}]
    set cut [expr {int(round(double([llength $items]) * $left / $parts))}]
    concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $left] \
           [bisect [lrange $sorted $cut end] [expr {$parts - $left}]]
  }

  # Boustrophedon order: strips from north to south, alternating east and west.
  proc snake {items} {
    if {[llength $items] < 3} { return $items }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set strips [expr {max(1, int(round(sqrt([llength $items] * double($height) / $width / 2))))}]
    set keyed {}
    foreach item $items {
      lassign $item name x y
      set strip [expr {min($strips - 1, int(($y - $y0) * double($strips) / $height))}]
      set along [expr {$strip % 2 ? -$x : $x}]
      lappend keyed [list [expr {-$strip}] $along $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
  }

  # A synchronizer stage that feeds another stage may not end a chain either: the net between stages is kept from
  # repair, and its branch to the scan_out buffer once ran across the die (270 fF, 3.5 ns of slew at ss).
  proc may_end {flop} {
    set inst [[ord::get_db_block] findInst [lindex $flop 0]]
    if {[string match *meta_q* [lindex $flop 0]]} { return 0 }
    if {[$inst findITerm RESET_B] eq "NULL" && [$inst findITerm SET_B] eq "NULL"} { return 0 }
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
      foreach iterm [$q getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match *sync_q* [[$iterm getInst] getName]]} { return 0 }
      }
    }
    return 1
  }

  proc place_new {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  proc new_inst {block master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "scan_stitch: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "scan_stitch: cannot create $name" }
    place_new $inst $x $y
    variable added
    incr added
    return $inst
  }

  proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { error "scan_stitch: cannot create net $name" }
    return $net
  }

  proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [new_net $block $name]
      $bterm connect $net
    }
    return $net
  }

  proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [new_net [$inst getBlock] "[$inst getName]_scan_q"]
      $iterm connect $net
    }
    return $net
  }
}

set block [ord::get_db_block]

# SCAN FLOPS BY CLOCK TREE
set flops {}
set negative {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    lappend negative [$inst getName]
    continue
  }
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} { error "scan_stitch: [$inst getName] has no clock" }
  set tree [scan::tree_root $clock_net]
  set domain [scan::domain_root $clock_net]
  lassign [scan::centre $inst] x y
  lappend flops [list [$inst getName] $x $y [$domain getName] [$tree getName]]
}
if {[llength $negative]} {
  error "scan_stitch: [llength $negative] falling-edge flops cannot share a rising-edge chain: [lrange $negative 0 9]"
}
if {[llength $flops] < $scan::chain_count} {
  error "scan_stitch: [llength $flops] scan flops for $scan::chain_count chains; run the flop swap first"
}

# CHAINS BY LOCATION
# Within a chain, each clock tree's flops stay together, so a lockup latch is needed only where the tree changes.
set regions [scan::bisect $flops $scan::chain_count]

# A region of datapath flops alone, such as the burst analyzer's, has no flop to end on. It trades its flop
# nearest to another region for that region's nearest flop with a reset, so that the chains keep their lengths.
proc centre_of {region} {
  set xs [lmap flop $region { lindex $flop 1 }]
  set ys [lmap flop $region { lindex $flop 2 }]
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}
for {set r 0} {$r < [llength $regions]} {incr r} {
  set region [lindex $regions $r]
  if {[llength [lmap flop $region { if {![scan::may_end $flop]} continue; set flop }]]} continue
  lassign [centre_of $region] cx cy
  set best {}
  for {set o 0} {$o < [llength $regions]} {incr o} {
    if {$o == $r} continue
    set other [lindex $regions $o]
    set ends [lsearch -all [lmap flop $other { scan::may_end $flop }] 1]
    if {[llength $ends] < 2} continue
    foreach index $ends {
      lassign [lindex $other $index] name x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $o $index] }
    }
  }
  if {$best eq {}} { error "scan_stitch: no region can spare a flop with a reset to end on" }
  lassign $best distance o index
  set other [lindex $regions $o]
  lassign [centre_of $other] ox oy
  set give {}
  for {set i 0} {$i < [llength $region]} {incr i} {
    lassign [lindex $region $i] name x y
    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$give eq {} || $distance < [lindex $give 0]} { set give [list $distance $i] }
  }
  set taken [lindex $other $index]
  lset other $index [lindex $region [lindex $give 1]]
  lset region [lindex $give 1] $taken
  lset regions $r $region
  lset regions $o $other
  puts "scan_stitch: region $r takes [lindex $taken 0] from region $o to end on"
}

# A synchronizer's first stage alone in its tree within a region would stand before a lockup latch, so its second
# stage joins it in that region.
set block [ord::get_db_block]
for {set r 0} {$r < [llength $regions]} {incr r} {
  foreach flop [lindex $regions $r] {
    lassign $flop name x y domain tree
    if {![string match *meta_q* $name]} continue
    set mates [lsearch -all -inline -index 4 [lindex $regions $r] $tree]
    if {[llength [lsearch -all -inline -not -index 0 $mates *meta_q*]]} continue
    set second {}
    set nets [list [[[$block findInst $name] findITerm Q] getNet]]
    while {$second eq {} && [llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "D"} { set second [[$iterm getInst] getName] }
        if {$pin eq "A" && [string match *__buf_* $master]} { lappend nets [[[$iterm getInst] findITerm X] getNet] }
      }
    }
    if {$second eq {}} { error "scan_stitch: $name drives no second stage" }
    for {set o 0} {$o < [llength $regions]} {incr o} {
      set at [lsearch -index 0 [lindex $regions $o] $second]
      if {$at < 0} continue
      set entry [lindex $regions $o $at]
      lset regions $o [lreplace [lindex $regions $o] $at $at]
      lset regions $r [linsert [lindex $regions $r] end $entry]
      puts "scan_stitch: $second joins the region of $name"
      break
    }
  }
}

set chains {}
foreach region $regions {
  set trees {}
  foreach flop $region { dict lappend trees [lrange $flop 3 4] $flop }
  set ranked {}
  dict for {tree members} $trees {
    set ys [lmap flop $members { lindex $flop 2 }]
    lappend ranked [list [lindex $tree 0] [expr {-[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
  }
  set order {}
  foreach group [lsort -index 0 [lsort -real -index 1 $ranked]] {
    lappend order {*}[scan::snake [lindex $group 2]]
  }

  # The last flop drives scan_out in functional mode too, so it must be known right after reset, and a
  # synchronizer's first stage there would put a crossing on the port. The chain therefore ends on a flop with an
  # asynchronous clear or preset that is no first stage, taken from the last tree or, failing that, with its tree.
  set last [expr {[llength $order] - 1}]
  set found -1
  for {set i $last} {$i >= 0} {incr i -1} {
    if {[scan::may_end [lindex $order $i]]} { set found $i; break }
  }
  if {$found < 0} { error "scan_stitch: a chain region holds no flop with a reset to end on" }
  set tree [lindex $order $found 4]
  if {$tree ne [lindex $order $last 4]} {
    set moved [lsearch -all -inline -index 4 $order $tree]
    set order [concat [lsearch -all -inline -not -index 4 $order $tree] $moved]
    for {set i $last} {$i >= 0} {incr i -1} {
      if {[scan::may_end [lindex $order $i]]} { set found $i; break }
    }
  }
  set swap [lindex $order $found]
  lset order $found [lindex $order $last]
  lset order $last $swap

  # A synchronizer's first stage must feed nothing but its second stage and the next flop's scan input, so it
  # never stands last before a lockup latch: it trades places with the nearest earlier flop of its own tree.
  for {set i 0} {$i < $last} {incr i} {
    set tree [lindex $order $i 4]
    if {$tree eq [lindex $order [expr {$i + 1}] 4] || ![string match *meta_q* [lindex $order $i 0]]} continue
    set j [expr {$i - 1}]
    while {$j >= 0 && [lindex $order $j 4] eq $tree && [string match *meta_q* [lindex $order $j 0]]} { incr j -1 }
    if {$j < 0 || [lindex $order $j 4] ne $tree} {
      error "scan_stitch: [lindex $order $i 0] is alone in its tree before a lockup latch"
    }
    set swap [lindex $order $j]
    lset order $j [lindex $order $i]
    lset order $i $swap
  }
  lappend chains $order
}

# STITCH
set lockups 0
set summary {}
set listing {}
for {set c 0} {$c < $scan::chain_count} {incr c} {
  set order [lindex $chains $c]
  set previous_net [scan::port_net $block "scan_in\[$c\]"]
  set previous_tree ""
  set chain_lockups 0
  set position 0
  foreach flop $order {
    lassign $flop name x y domain tree
    set inst [$block findInst $name]
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [scan::new_inst $block $scan::lockup_cell scan_lockup_${c}_$chain_lockups $x $y]
      set latch_net [scan::new_net $block scan_lockup_${c}_${chain_lockups}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lappend listing [list $c $position [$latch getName] lockup]
      set previous_net $latch_net
      incr chain_lockups
    }
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $previous_net
    lappend listing [list $c $position $name flop]
    set previous_net [scan::output_net $inst]
    set previous_tree $tree
    set previous_inst $inst
    incr position
  }

  # scan_out was tied low in the netlist: drive it from the last flop through a buffer.
  set out_net [scan::port_net $block "scan_out\[$c\]"]
  set out_driver [scan::driver $out_net]
  if {$out_driver ne "NULL" && [scan::is_buffer [[$out_driver getInst] getMaster]]
      && ![string match *inv* [[[$out_driver getInst] getMaster] getName]]} {
    set input [[$out_driver getInst] getFirstInput]
    $input disconnect
    $input connect $previous_net
  } else {
    if {$out_driver ne "NULL"} { $out_driver disconnect }
    lassign [scan::centre $previous_inst] x y
    set buffer [scan::new_inst $block $scan::output_buffer scan_out_buf_$c $x $y]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
  }
  incr lockups $chain_lockups
  lappend summary [list $c [llength $order] $chain_lockups [lindex $order 0 0] [lindex $order end 0]]
}

# TIES LEFT WITHOUT LOADS
foreach inst [$block getInsts] {
  if {![string match *__conb_* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] + [[$iterm getNet] getBTermCount] > 1} { set used 1 }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} { $iterm disconnect; odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
  }
}

# SCAN ENABLE TREE
# Every scan enable pin, flops and clock gates alike, is taken off the buffers and inverters that placement gave
# scan_en and gets a tree of its own, built bottom up by location.
set enable_root [scan::port_net $block scan_en]
set pending [list $enable_root 0]
set enable_pins {}
set old_cells {}
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      if {$inverted} { error "scan_stitch: [$inst getName] takes scan_en inverted" }
      lappend enable_pins $iterm
    } elseif {[scan::is_buffer [$inst getMaster]]} {
      lappend old_cells $inst
      lappend pending [[$inst getFirstOutput] getNet] [expr {[string match *inv* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
    }
  }
}
set all_enable_pins 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} { incr all_enable_pins }
}
if {[llength $enable_pins] != $all_enable_pins} {
  error "scan_stitch: scan_en reaches [llength $enable_pins] of the $all_enable_pins scan enable pins"
}
set loads {}
foreach iterm $enable_pins {
  lassign [scan::centre [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
  $iterm disconnect
}
foreach inst [lreverse $old_cells] {
  set out [[$inst getFirstOutput] getNet]
  if {[$out getITermCount] + [$out getBTermCount] <= 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}
set level 0
set fanout $scan::leaf_fanout
set cell $scan::leaf_buffer
while {[llength $loads] > $scan::branch_fanout} {
  set parts [expr {([llength $loads] + $fanout - 1) / $fanout}]
  set next {}
  set index 0
  foreach cluster [scan::bisect $loads $parts] {
    set xs [lmap load $cluster { lindex $load 1 }]
    set ys [lmap load $cluster { lindex $load 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer [scan::new_inst $block $cell scan_en_buf_${level}_$index $x $y]
    set net [scan::new_net $block scan_en_${level}_$index]
    [$buffer findITerm X] connect $net
    foreach load $cluster { [lindex $load 0] connect $net }
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  set loads $next
  incr level
  set fanout $scan::branch_fanout
  set cell $scan::branch_buffer
}
foreach load $loads { [lindex $load 0] connect $enable_root }

# REPORT
set report [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) :
                  [info exists ::env(REPORTS_DIR)] ? "$::env(REPORTS_DIR)/scan_chains.txt" : "scan_chains.txt"}]
set file [open $report w]
puts $file "# chain length lockups scan_in scan_out first last"
foreach line $summary {
  lassign $line c length chain_lockups first last
  puts $file "chain $c $length $chain_lockups scan_in\[$c\] scan_out\[$c\] $first $last"
  puts [format "scan_stitch: chain %d  %5d flops  %3d lockup latches  ends on %s" $c $length $chain_lockups $last]
}
foreach line $listing { puts $file "member [join $line]" }
close $file
set lengths [lmap line $summary { lindex $line 1 }]
puts "scan_stitch: [llength $flops] flops in $scan::chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
      [tcl::mathfunc::max {*}$lengths], $lockups lockup latches, [llength $enable_pins] scan enable pins\
      under $level levels of buffers; chains written to $report"
