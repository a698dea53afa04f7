source [file join [file dirname [info script]] .. .. flow settings.tcl]

set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "sync_stages: FAILED, [llength $::failures] faults"
    exit 1
  }
  puts "sync_stages: PASSED"
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "sync_stages: FAILED, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "sync_stages: FAILED, cannot read $path"
    exit 1
  }
  return $path
}

proc plain {name} {
  string map {\\ ""} $name
}

set list_file [need_file [setting SYNC_STAGES_LIST]]
set def_file [need_file [setting SYNC_STAGES_DEF]]
set report_file [setting SYNC_STAGES_REPORT]

# The flow stacks each synchronizer's stages so that they abut. The bound leaves room for a later legalization to
# push a stage aside by a few sites or a row, and lies far below the 19.8 um median gap of a placement that ignores
# the stages.
set max_gap_um 5.0

# LIST
proc expand {path} {
  if {![regexp -indices {\[([0-9]+)\.\.([0-9]+)\]} $path whole]} { return [list $path] }
  regexp {\[([0-9]+)\.\.([0-9]+)\]} $path -> first last
  set paths {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend paths {*}[expand [string replace $path {*}$whole "\[$index\]"]]
  }
  return $paths
}

set expected [dict create]
set file [open $list_file]
set number 0
foreach line [split [read $file] \n] {
  incr number
  set text [string trim [lindex [split $line #] 0]]
  if {$text eq ""} continue
  if {[llength $text] != 2 || ![string is integer -strict [lindex $text 1]] || [lindex $text 1] < 2} {
    puts "sync_stages: FAILED, $list_file line $number is not a synchronizer and its stage count: $text"
    exit 1
  }
  foreach path [expand [lindex $text 0]] { dict set expected $path [lindex $text 1] }
}
close $file
if {![dict size $expected]} {
  puts "sync_stages: FAILED, $list_file lists no synchronizer"
  exit 1
}

# LAYOUT
read_lef [need_file $TECH_LEF]
read_lef [need_file $SC_LEF]
foreach lef $ADDITIONAL_LEFS { read_lef [need_file $lef] }
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "sync_stages: FAILED, $def_file holds no design"
  exit 1
}

# STAGES BY NAME
# A stage is the register meta_q, sync_q or sync_q[N] of a synchronizer, with the suffix that synthesis gives it.
set found [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![regexp {^(.+)\.(meta_q|sync_q(?:\[[0-9]+\])?)(?:\$.*)?$} $name -> owner stage]} continue
  if {[dict exists $found $owner $stage]} {
    fail "$owner.$stage: two cells, [dict get $found $owner $stage] and $name"
  }
  dict set found $owner $stage $inst
}
dict for {owner stages} $found {
  if {![dict exists $expected $owner]} {
    fail "$owner: stages [dict keys $stages] belong to no listed synchronizer"
  }
}

proc stage_names {count} {
  if {$count == 2} { return {meta_q sync_q} }
  set names {meta_q}
  for {set index 0} {$index < $count - 1} {incr index} { lappend names "sync_q\[$index\]" }
  return $names
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm D] ne "NULL"}
}

# The scan path may take one more load: the next flop's scan input, the lockup latch ahead of another tree, or the
# ECO's buffer beside the stage that drives such scan loads alone.
proc scan_load {iterm} {
  set pin [[$iterm getMTerm] getName]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {$pin eq "A" && [string match eco_scan_branch_* [plain [$inst getName]]]} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { return 0 }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      if {![scan_load $load]} { return 0 }
      incr loads
    }
    return [expr {$loads > 0}]
  }
  expr {($pin eq "SCD" && [$master findMTerm SCE] ne "NULL")
        || ($pin eq "D" && [$master findMTerm GATE_N] ne "NULL" && [string match scan_lockup_* [plain [$inst getName]]])}
}

proc gap_um {a b} {
  set a [$a getBBox]
  set b [$b getBBox]
  set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# STAGE NETS
set report [open $report_file w]
puts $report [format "%-48s %-7s %8s  %s" net stages gap_um "scan load"]
set nets 0
set alone 0
set near 0
set scan_loads 0
set gaps {}
dict for {owner count} $expected {
  set names [stage_names $count]
  set cells {}
  foreach stage $names {
    if {![dict exists $found $owner $stage]} {
      fail "$owner.$stage: no such register in the layout"
      lappend cells NULL
      continue
    }
    set inst [dict get $found $owner $stage]
    if {![is_flop $inst]} {
      fail "$owner.$stage: [[$inst getMaster] getName] is no flop"
      lappend cells NULL
      continue
    }
    lappend cells $inst
  }
  if {[dict exists $found $owner]} {
    foreach stage [dict keys [dict get $found $owner]] {
      if {$stage ni $names} { fail "$owner.$stage: a stage beyond the $count listed" }
    }
  }

  for {set index 0} {$index < $count - 1} {incr index} {
    set from [lindex $cells $index]
    set to [lindex $cells $index+1]
    set label "$owner.[lindex $names $index]"
    incr nets
    if {$from eq "NULL" || $to eq "NULL"} continue
    set net [[$from findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "$label: Q drives no net"
      continue
    }
    set faults {}
    set scan ""
    if {[llength [$net getBTerms]]} { lappend faults "a port" }
    set reaches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set where "[plain [$inst getName]]/$pin"
      if {$inst eq $from && $pin eq "Q"} continue
      if {$inst eq $to && $pin eq "D"} {
        set reaches 1
      } elseif {[$iterm getIoType] ne "INPUT"} {
        lappend faults "driver $where ([[$inst getMaster] getName])"
      } elseif {$scan eq "" && [scan_load $iterm]} {
        set scan $where
      } else {
        lappend faults "load $where ([[$inst getMaster] getName])"
      }
    }
    if {!$reaches} { lappend faults "no load on the next stage's D" }
    set gap [gap_um $from $to]
    lappend gaps $gap
    puts $report [format "%-48s %-7s %8.2f  %s" [plain [$net getName]] "$index-[expr {$index + 1}]" $gap \
      [expr {$scan eq "" ? "-" : $scan}]]
    if {$scan ne ""} { incr scan_loads }
    if {[llength $faults]} {
      fail "$label: net [plain [$net getName]] has [join $faults {, }]"
    } else {
      incr alone
    }
    if {$gap > $max_gap_um} {
      fail [format "%s: stages %.2f um apart, over %.1f um" $label $gap $max_gap_um]
    } else {
      incr near
    }
  }
}
close $report

# SUMMARY
puts [format "sync_stages: %d synchronizers, %d stage nets, %d joining their two stages alone (%d with a scan load)" \
  [dict size $expected] $nets $alone $scan_loads]
if {[llength $gaps]} {
  set sorted [lsort -real $gaps]
  puts [format "sync_stages: %d of %d within %.1f um, stage gap median %.2f um, largest %.2f um; every net in %s" \
    $near $nets $max_gap_um [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] $report_file]
}
finish
