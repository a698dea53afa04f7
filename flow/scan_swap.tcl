set block [ord::get_db_block]
set db [ord::get_db]
set kit sky130_fd_sc_hd__

# FLOP TO SCAN TWIN
set twins {
  dfrtp sdfrtp   dfrbp sdfrbp   dfrtn sdfrtn
  dfstp sdfstp   dfsbp sdfsbp
  dfxtp sdfxtp   dfxbp sdfxbp
  dfbbp sdfbbp   dfbbn sdfbbn
  edfxtp sedfxtp edfxbp sedfxbp
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan_swap: the scan_en port has no net"
}

set swapped {}
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp "^${kit}(\[a-z\]+)_(\[0-9\]+)\$" $master_name -> base drive]} continue
  if {![dict exists $twins $base]} {
    # Latches and flops without a twin would leave a hole in the chains.
    if {[regexp {^(e?df|dl[xr])} $base]} { lappend missing "[$inst getName] ($master_name)" }
    continue
  }

  # Same drive where the twin has it, else the nearest one.
  set twin_base [dict get $twins $base]
  set twin [$db findMaster $kit${twin_base}_$drive]
  if {$twin eq "NULL"} {
    foreach other {1 2 4} {
      set twin [$db findMaster $kit${twin_base}_$other]
      if {$twin ne "NULL" && $other >= $drive} break
    }
  }
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }

  # The twin has two pins more, so the instance is made anew under the same name.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]
  $inst rename ${name}__replaced
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} { $module addInst $scan_flop }
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en_net
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  if {$status ne "NONE"} { $scan_flop setPlacementStatus $status }
  dict incr swapped "$master_name -> [$twin getName]"
}

# REPORT
if {[llength $missing]} {
  error "scan_swap: [llength $missing] sequential cells have no scan twin: [lrange $missing 0 19]"
}
set total 0
dict for {change count} $swapped {
  puts [format "scan_swap: %6d  %s" $count $change]
  incr total $count
}
puts "scan_swap: $total flops replaced by their scan twins"
if {$total == 0} {
  error "scan_swap: the design has no flop to replace"
}
