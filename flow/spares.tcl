namespace eval spares {
  variable prefix spare_

  proc is_spare {inst} {
    variable prefix
    string match ${prefix}* [$inst getName]
  }

  proc instances {} {
    lmap inst [[ord::get_db_block] getInsts] { if {![is_spare $inst]} continue; set inst }
  }

  proc kind_cell {kind} {
    set key [expr {[string match *_flop $kind] ? "flop" : $kind}]
    if {![dict exists $::SPARE_CELLS $key]} { error "spares: no cell for the kind $kind" }
    dict get $::SPARE_CELLS $key
  }

  proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    return $master
  }

  proc area {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
  }

  proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] findMTerm GATE_N] ne "NULL"}
  }

  proc is_buffer {inst} {
    regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]
  }

  proc is_inverter {inst} {
    regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} [[$inst getMaster] getName]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
  }

  # DOMAINS
  # Each domain's root clock net, the clock mux's output that feeds its clock gates, and its synchronized reset,
  # the output of the test mode mux behind its reset synchronizer.
  proc domain_nets {} {
    set block [ord::get_db_block]
    set found {}
    foreach {domain mux reset_sync} $::SPARE_DOMAINS {
      set inst [$block findInst $mux]
      if {$inst eq "NULL"} { error "spares: no clock mux $mux" }
      set clock [[$inst findITerm X] getNet]
      set reset ""
      foreach stage [synchronizers] {
        set last [lindex $stage end]
        if {![string match $reset_sync.* [string map {\\ ""} [$last getName]]]} continue
        set pending [list [[$last findITerm Q] getNet] 0]
        while {[llength $pending]} {
          set pending [lassign $pending net inverted]
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match *__mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0" && !$inverted} {
              set reset [[$inst findITerm X] getNet]
            } elseif {[is_buffer $inst] || [is_inverter $inst]} {
              lappend pending [[$inst getFirstOutput] getNet] [expr {[is_inverter $inst] ? !$inverted : $inverted}]
            }
          }
        }
      }
      if {$reset eq "" || $reset eq "NULL"} { error "spares: no test mode mux behind $reset_sync" }
      dict set found $domain [list $clock $reset]
    }
    return $found
  }

  # Domain of a register, through clock gates and buffers up to a domain's root net
  proc register_domain {inst roots} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
      if {[dict exists $roots [$net getName]]} { return [dict get $roots [$net getName]] }
      set iterm [driver $net]
      if {$iterm eq "NULL"} break
      set source [$iterm getInst]
      set input [expr {[$source findITerm CLK] ne "NULL" ? [$source findITerm CLK] : [$source findITerm A]}]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    return ""
  }

  # Largest remainder: total split into whole shares in proportion to the weights
  proc apportion {total weights} {
    set sum [tcl::mathop::+ 0 {*}[dict values $weights]]
    set shares {}
    if {$sum <= 0 || $total <= 0} {
      dict for {key weight} $weights { dict set shares $key 0 }
      return $shares
    }
    set rest {}
    set given 0
    dict for {key weight} $weights {
      set exact [expr {double($total) * $weight / $sum}]
      dict set shares $key [expr {int($exact)}]
      incr given [expr {int($exact)}]
      lappend rest [list $key [expr {$exact - int($exact)}]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $rest] 0 [expr {$total - $given - 1}]] {
      dict incr shares [lindex $entry 0]
    }
    return $shares
  }

  # Centroid of cells, moved onto the nearest of them that global placement left outside the macros and their
  # halos. A unit or register group spread around a macro has its centroid inside the macro, and the free sites
  # nearest that point were 215 um from the correction NCO's registers.
  proc centroid {insts} {
    set blocked {}
    foreach blockage [[ord::get_db_block] getBlockages] {
      if {![$blockage isSoft]} { lappend blocked [$blockage getBBox] }
    }
    set x 0.0
    set y 0.0
    set points {}
    foreach inst $insts {
      set box [$inst getBBox]
      set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      set inside 0
      foreach keep $blocked {
        if {[$keep xMin] < [lindex $point 0] && [lindex $point 0] < [$keep xMax]
            && [$keep yMin] < [lindex $point 1] && [lindex $point 1] < [$keep yMax]} { set inside 1; break }
      }
      if {!$inside} { lappend points $point }
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    set best {}
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance {*}$point] }
    }
    if {$best eq {}} { error "spares: every cell of a cluster's anchor lies in a macro or its halo" }
    lrange $best 1 2
  }

  # FREE SITES
  # Occupied spans of each row height: fixed cells, the synchronizer stages stacked before, placement blockages
  # and the spare cells placed so far.
  proc occupancy {} {
    variable rows
    variable taken
    variable site
    set block [ord::get_db_block]
    set rows {}
    set taken {}
    foreach row [$block getRows] {
      dict lappend rows [[$row getBBox] yMin] $row
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set held [concat {*}[synchronizers]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || !([$inst isFixed] || $inst in $held)} continue
      set box [$inst getBBox]
      take [$box yMin] [$box xMin] [$box xMax]
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      dict for {y row_list} $rows {
        set row_box [[lindex $row_list 0] getBBox]
        if {$y < [$box yMax] && [$row_box yMax] > [$box yMin]} { take $y [$box xMin] [$box xMax] }
      }
    }
  }

  proc take {y x0 x1} {
    variable taken
    dict lappend taken $y [list $x0 $x1]
  }

  # Nearest free place in a row for a cell of a width, kept clear by pad on either side, to the point x
  proc row_spot {row width pad x} {
    variable taken
    variable site
    set box [$row getBBox]
    set y [$box yMin]
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set best {}
    set start [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span low high
      set gap_low [expr {max($start, [$box xMin]) + $pad}]
      set gap_high [expr {min($low, [$box xMax]) - $pad - $width}]
      set first [expr {[$box xMin] + (($gap_low - [$box xMin] + $site - 1) / $site) * $site}]
      set last [expr {[$box xMin] + (($gap_high - [$box xMin]) / $site) * $site}]
      if {$first <= $last} {
        set wanted [expr {$x - $width / 2}]
        set wanted [expr {[$box xMin] + round(double($wanted - [$box xMin]) / $site) * $site}]
        set spot [expr {min(max($wanted, $first), $last)}]
        set distance [expr {abs($spot + $width / 2 - $x)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $spot] }
      }
      set start [expr {max($start, $high)}]
    }
    return $best
  }

  # Nearest free place to the point x y over every row, as {x y row}
  proc spot {width pad x y} {
    variable rows
    set order {}
    dict for {row_y row_list} $rows {
      set height [[[lindex $row_list 0] getSite] getHeight]
      lappend order [list [expr {abs($row_y + $height / 2 - $y)}] $row_y]
    }
    set best {}
    foreach entry [lsort -integer -index 0 $order] {
      lassign $entry dy row_y
      if {$best ne {} && $dy >= [lindex $best 0]} break
      foreach row [dict get $rows $row_y] {
        set found [row_spot $row $width $pad $x]
        if {$found eq {}} continue
        set distance [expr {$dy + [lindex $found 0]}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance [lindex $found 1] $row_y $row] }
      }
    }
    if {$best eq {}} { error "spares: no free site for a cell of [um $width] um" }
    lrange $best 1 3
  }

  # Nets of a tree below its root that carry the root's polarity, through buffers and inverters
  proc tree_nets {root} {
    set found {}
    set pending [list $root 0]
    while {[llength $pending]} {
      set pending [lassign $pending net inverted]
      if {!$inverted} { lappend found $net }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
          lappend pending [[$inst getFirstOutput] getNet] [expr {[is_inverter $inst] ? !$inverted : $inverted}]
        }
      }
    }
    return $found
  }

  # Net of a list that comes nearest a point, by its pins
  proc nearest_net {nets x y} {
    set best {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $net] }
      }
    }
    lindex $best 1
  }

  # PLAN
  # Every cluster as {region role anchor_x anchor_y counts}: the reserve of each unit at its centroid, and the
  # clusters for the first change at their anchor registers' centroid.
  proc plan {} {
    set block [ord::get_db_block]
    set roots {}
    dict for {domain nets} [domain_nets] { dict set roots [[lindex $nets 0] getName] $domain }

    set logic {}
    set registers {}
    set members {}
    set cells 0
    dict for {inst unit} [cell_units] {
      dict lappend members $unit $inst
      dict incr logic $unit
      if {[is_register $inst]} {
        set domain [register_domain $inst $roots]
        if {$domain ne ""} {
          set held [expr {[dict exists $registers $domain $unit] ? [dict get $registers $domain $unit] : 0}]
          dict set registers $domain $unit [expr {$held + 1}]
        }
      }
    }
    foreach inst [$block getInsts] {
      set type [[$inst getMaster] getType]
      if {![[$inst getMaster] isBlock] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} { incr cells }
    }

    # Reserve by kind for the design's size, then by unit
    set scale [expr {$cells / 10000.0}]
    set counts {}
    dict for {kind rate} $::SPARE_RESERVE {
      set total [expr {round($rate * $scale)}]
      if {$kind ne "flop"} {
        dict for {unit share} [apportion $total $logic] { if {$share} { dict set counts $unit $kind $share } }
        continue
      }
      set weights {}
      dict for {domain by_unit} $registers { dict set weights $domain [tcl::mathop::+ 0 {*}[dict values $by_unit]] }
      set by_domain [apportion [expr {$total - $::SPARE_FLOP_MIN * [dict size $weights]}] $weights]
      dict for {domain share} $by_domain {
        set share [expr {$share + $::SPARE_FLOP_MIN}]
        dict for {unit count} [apportion $share [dict get $registers $domain]] {
          if {$count} { dict set counts $unit ${domain}_flop $count }
        }
      }
    }
    set clusters {}
    dict for {unit by_kind} $counts {
      lassign [centroid [dict get $members $unit]] x y
      lappend clusters [list [string range $unit 2 end] reserve $x $y $by_kind]
    }

    foreach {name pattern by_kind} $::SPARE_CLUSTERS {
      set anchors [lmap inst [$block getInsts] {
        if {![is_register $inst] || ![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
        set inst
      }]
      if {![llength $anchors]} { error "spares: the anchor $pattern of the cluster $name matches no register" }
      lassign [centroid $anchors] x y
      lappend clusters [list $name eco $x $y $by_kind]
    }
    puts [format "spares: %d cells of the design, %.2f times the reserve by 10,000 cells" $cells $scale]
    return $clusters
  }

  # Each region keeps at least half of every kind once the first change has taken its cells
  proc check_take {clusters} {
    set have {}
    foreach cluster $clusters {
      lassign $cluster region role x y by_kind
      dict set have $region $by_kind
    }
    foreach {region by_kind} $::SPARE_ECO_TAKE {
      if {![dict exists $have $region]} { error "spares: the first change takes cells from $region, which has none" }
      dict for {kind count} $by_kind {
        set held [expr {[dict exists $have $region $kind] ? [dict get $have $region $kind] : 0}]
        if {$held < 2 * $count} {
          error "spares: $region holds $held of $kind and the first change takes $count, more than half"
        }
      }
    }
  }

  # INSERTION
  # Clusters are placed after global placement, on free sites between the taps nearest their anchors, and fixed,
  # so that legalization moves the design's cells around them. Gates and tie cells, and the tie nets, are kept
  # from repair. The flops are not, because the clock tree step connects their clock pins, and a flop kept from
  # repair refuses that. A flop's reset joins the branch of its domain's reset tree nearest its cluster, because
  # the tree's root cannot drive a wire across the die: in the 90 MHz grade it reached 16.6 ns of slew.
  proc insert {} {
    set block [ord::get_db_block]
    set clusters [plan]
    check_take $clusters
    set nets [domain_nets]
    set resets {}
    dict for {domain pair} $nets { dict set resets $domain [tree_nets [lindex $pair 1]] }
    set scan_enable [[$block findBTerm scan_en] getNet]
    set pad [expr {$::CELL_PAD_CONB * [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set tie_width [[master $::SPARE_TIE_CELL] getWidth]
    occupancy

    set record [open $::PNR_DIR/reports/spares_placed.txt w]
    set anchors [open $::PNR_DIR/reports/spares_anchors.txt w]
    set kept {}
    set count 0
    set ties 0
    foreach cluster $clusters {
      lassign $cluster region role anchor_x anchor_y by_kind
      puts $anchors [format "%s %s %.3f %.3f" $region $role [um $anchor_x] [um $anchor_y]]
      set cells {}
      dict for {kind number} $by_kind {
        for {set n 0} {$n < $number} {incr n} {
          lappend cells [list $kind $n [kind_cell $kind] [[master [kind_cell $kind]] getWidth]]
        }
      }

      # Cells, widest first, each on the free place nearest the anchor
      set placed {}
      foreach cell [lsort -decreasing -integer -index 3 $cells] {
        lassign $cell kind n cell_name width
        set name spare_${region}_${kind}_$n
        set inst [odb::dbInst_create $block [master $cell_name] $name]
        if {$inst eq "NULL"} { error "spares: cannot create $name" }
        lassign [spot $width 0 $anchor_x $anchor_y] x y row
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        take $y $x [expr {$x + $width}]
        puts $record [format "%s %s %s %s %.3f %.3f %s %s" $name $region $role $kind [um $x] [um $y] [$inst getOrient] $cell_name]
        incr count
        set tied [expr {$kind eq "diode" ? 0 : [string match *_flop $kind] ? 1
          : [llength [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]}]
        lappend placed [list $inst [expr {$x + $width / 2}] $y $kind $tied]

        if {[string match *_flop $kind]} {
          set domain [string range $kind 0 end-5]
          [$inst findITerm CLK] connect [lindex [dict get $nets $domain] 0]
          [$inst findITerm RESET_B] connect [nearest_net [dict get $resets $domain] $anchor_x $anchor_y]
          [$inst findITerm SCE] connect $scan_enable
        } else {
          lappend kept $inst
        }
      }

      # Ties, one for each group of nearby cells with at most SPARE_TIE_FANOUT inputs, kept clear on both sides
      set groups [tie_groups [lmap item $placed { if {![lindex $item 4]} continue; set item }]]
      set index 0
      foreach group $groups {
        set name spare_${region}_tie_$index
        set inst [odb::dbInst_create $block [master $::SPARE_TIE_CELL] $name]
        set xs [lmap item $group { lindex $item 1 }]
        set ys [lmap item $group { lindex $item 2 }]
        set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [spot $tie_width $pad $middle_x $middle_y] x y row
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        take $y [expr {$x - $pad}] [expr {$x + $tie_width + $pad}]
        puts $record [format "%s %s %s %s %.3f %.3f %s %s" $name $region $role tie [um $x] [um $y] [$inst getOrient] $::SPARE_TIE_CELL]
        set net [odb::dbNet_create $block ${name}_lo]
        [$inst findITerm LO] connect $net
        foreach item $group {
          lassign $item load
          if {[string match *_flop [lindex $item 3]]} {
            [$load findITerm D] connect $net
          } else {
            foreach iterm [$load getITerms] {
              if {[$iterm isInputSignal]} { $iterm connect $net }
            }
          }
        }
        lappend kept $inst $net
        incr count
        incr index
        incr ties
      }
    }
    close $record
    close $anchors
    global_connect
    foreach object $kept { $object setDoNotTouch 1 }
    puts "spares: $count spare cells in [llength $clusters] clusters, $ties of them tie cells"
  }

  # Halve a cluster's tied cells by place until each part has at most SPARE_TIE_FANOUT inputs
  proc tie_groups {items} {
    set inputs [tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 4 }]]
    if {$inputs <= $::SPARE_TIE_FANOUT || [llength $items] < 2} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]]] [tie_groups [lrange $sorted $half end]]
  }

  # REPORT
  # Each spare's name, kind, region and place, the counts by kind and region, and what the first change leaves.
  # From the routing stages on, every spare must still stand where it was put, as the cell it was made, with its
  # inputs tied, its outputs open but for the scan chain, and each flop on its domain's clock, reset and scan
  # enable.
  proc report {stage} {
    set block [ord::get_db_block]
    set file [open $::PNR_DIR/reports/spares_placed.txt]
    set placed [split [string trim [read $file]] \n]
    close $file
    set faults {}
    set rows {}
    set by_kind {}
    set by_region {}
    set by_region_kind {}
    set spare_area 0.0
    set count 0
    set nets [domain_nets]
    set roots {}
    dict for {domain pair} $nets { dict set roots [[lindex $pair 0] getName] $domain }
    foreach line $placed {
      lassign $line name region role kind x y orient cell_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { lappend faults "$name is gone"; continue }
      set here [format "%.3f %.3f" [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
      if {[[$inst getMaster] getName] ne $cell_name} { lappend faults "$name is [[$inst getMaster] getName], made $cell_name" }
      if {$here ne "$x $y" || [$inst getOrient] ne $orient} { lappend faults "$name stands at $here [$inst getOrient], put at $x $y $orient" }
      set spare_area [expr {$spare_area + [area $inst]}]
      incr count
      lappend rows [format "%-34s %-10s %-12s %-8s %9s %9s %s" $name $kind $region $role $x $y [$inst getOrient]]
      dict incr by_kind $kind
      dict incr by_region $region
      dict incr by_region_kind "$region $kind"
      lappend faults {*}[connection_faults $inst $kind $region $roots $nets]
    }
    set extra [llength [lmap inst [instances] { if {[lsearch -index 0 $placed [$inst getName]] >= 0} continue; set inst }]]
    if {$extra} { lappend faults "$extra cells named as spares were not placed as spares" }

    set design_cells 0
    set design_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_spare $inst] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
          || [string match *__fill_* [$master getName]]} continue
      incr design_cells
      set design_area [expr {$design_area + [area $inst]}]
    }

    set out [open $::PNR_DIR/reports/spares.rpt w]
    puts $out "# SPARE CELLS at $stage"
    puts $out [format "%-34s %-10s %-12s %-8s %9s %9s %s" name kind region role x_um y_um orient]
    foreach row $rows { puts $out $row }
    puts $out ""
    set order [concat tie [lmap kind [dict keys $::SPARE_CELLS] { if {$kind eq "flop"} continue; set kind }] \
      [lmap {domain mux reset} $::SPARE_DOMAINS { string cat $domain _flop }]]
    puts $out "# BY KIND"
    foreach kind $order {
      if {![dict exists $by_kind $kind]} continue
      set cell_name [expr {$kind eq "tie" ? $::SPARE_TIE_CELL : [kind_cell $kind]}]
      puts $out [format "%-10s %5d  %s" $kind [dict get $by_kind $kind] $cell_name]
    }
    puts $out ""
    puts $out "# CLUSTERS"
    puts $out [format "%-14s %-8s %9s %9s   %-31s %s" region role anchor_x anchor_y "cells' box, um" "farthest from the anchor, um"]
    set file [open $::PNR_DIR/reports/spares_anchors.txt]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line region role anchor_x anchor_y
      set members [lsearch -all -inline -index 1 $placed $region]
      set xs [lmap member $members { lindex $member 4 }]
      set ys [lmap member $members { lindex $member 5 }]
      set far [tcl::mathfunc::max {*}[lmap x $xs y $ys { expr {abs($x - $anchor_x) + abs($y - $anchor_y)} }]]
      puts $out [format "%-14s %-8s %9.1f %9.1f   %-31s %.1f" $region $role $anchor_x $anchor_y \
        [format "%.1f-%.1f %.1f-%.1f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
          [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] $far]
    }
    close $file
    puts $out ""
    puts $out "# BY REGION, WITH THE CELLS THAT THE FIRST CHANGE TAKES"
    dict for {region number} $by_region {
      set kinds {}
      foreach kind [lrange $order 1 end] {
        if {![dict exists $by_region_kind "$region $kind"]} continue
        set held [dict get $by_region_kind "$region $kind"]
        set taken [expr {[dict exists $::SPARE_ECO_TAKE $region $kind] ? [dict get $::SPARE_ECO_TAKE $region $kind] : 0}]
        lappend kinds [expr {$taken ? "$kind $held ($taken taken)" : "$kind $held"}]
      }
      puts $out [format "%-14s %4d  %s" $region $number [join $kinds {, }]]
    }
    puts $out ""
    set figures [list stage $stage spare_cells $count spare_area_um2 [format %.0f $spare_area] \
      cells_without_spares $design_cells cell_area_without_spares_um2 [format %.0f $design_area] \
      spare_share_pct [format %.2f [expr {100.0 * $count / $design_cells}]]]
    puts $out "figures: $figures"
    foreach fault $faults { puts $out "FAULT $fault" }
    close $out
    if {[llength $faults]} {
      foreach fault [lrange $faults 0 19] { puts "spares: $fault" }
      error "spares: [llength $faults] faults of spare cells against their placement, ties and connections"
    }
    puts [format "spares: %d spare cells of %.0f um2 stand as placed, tied and connected, %.2f%% of the design's %d cells" \
      $count $spare_area [expr {100.0 * $count / $design_cells}] $design_cells]
  }

  proc connection_faults {inst kind region roots nets} {
    set name [$inst getName]
    set faults {}
    if {$kind eq "tie"} {
      set net [[$inst findITerm LO] getNet]
      if {$net eq "NULL" || [$net getName] ne "${name}_lo"} { lappend faults "$name does not drive ${name}_lo" }
      return $faults
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      set tied [regexp "^spare_${region}_tie_\[0-9\]+_lo\$" $net_name]
      if {$kind eq "diode"} {
        if {$net_name ne ""} { lappend faults "$name/$pin is on $net_name" }
      } elseif {![string match *_flop $kind]} {
        if {[$iterm isInputSignal] && !$tied} { lappend faults "$name/$pin is not tied" }
        if {[$iterm isOutputSignal] && $net_name ne "" && [llength [$net getITerms]] > 1} { lappend faults "$name/$pin drives $net_name" }
      } else {
        set domain [string range $kind 0 end-5]
        switch -- $pin {
          D { if {!$tied} { lappend faults "$name/D is not tied" } }
          CLK {
            if {[register_domain $inst $roots] ne $domain} { lappend faults "$name/CLK is not on the $domain clock" }
          }
          RESET_B {
            if {$net eq "NULL" || [tree_source $net] ne [lindex [dict get $nets $domain] 1]} {
              lappend faults "$name/RESET_B is not on the $domain reset"
            }
          }
          SCE {
            if {$net eq "NULL" || [tree_source $net] ne [[[ord::get_db_block] findBTerm scan_en] getNet]} {
              lappend faults "$name/SCE is not on scan_en"
            }
          }
          SCD { if {$net_name eq ""} { lappend faults "$name/SCD is in no scan chain" } }
        }
      }
    }
    return $faults
  }

  # Net behind the buffers and inverter pairs of a repaired tree, where the tree starts
  proc tree_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 40} {incr depth} {
      set iterm [driver $net]
      if {$iterm eq "NULL"} break
      set inst [$iterm getInst]
      if {[is_inverter $inst]} {
        set inverted [expr {!$inverted}]
      } elseif {![is_buffer $inst]} {
        break
      }
      set net [[$inst getFirstInput] getNet]
    }
    expr {$inverted ? "NULL" : $net}
  }
}
