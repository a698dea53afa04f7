# Deliberate test bug: adds delay cells under hold repair's names to the layout in FAULT_DEF, as a hold repair run
# away would, until delay cells take 8.5% of the standard-cell area, counted as the hold-buffer check counts it.
source [file join [file dirname [info script]] layout.tcl]

set share_pct 8.5
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set master_area [expr {[$master getWidth] * [$master getHeight] / double($dbu_per_um * $dbu_per_um)}]

# AREAS AS THE CHECK COUNTS THEM
set cell_area 0.0
set hold_area 0.0
set next 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || [$cell getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set area [expr {[$cell getWidth] * [$cell getHeight] / double($dbu_per_um * $dbu_per_um)}]
    set cell_area [expr {$cell_area + $area}]
    set hold [regexp {^hold([0-9]+)$} [$inst getName] -> number]
    if {$hold} {
        set next [expr {max($next, $number + 1)}]
    }
    if {$hold || [regexp {__(dlygate|dlymetal)} [$cell getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
if {$cell_area <= 0} {
    error "the layout has no standard cells"
}

# Each added cell counts on both sides of the share.
set count [expr {int(ceil(($share_pct / 100.0 * $cell_area - $hold_area) / ((1.0 - $share_pct / 100.0) * $master_area)))}]
if {$count < 1} {
    error [format "delay cells already take %.2f%% of the standard-cell area" [expr {100.0 * $hold_area / $cell_area}]]
}
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master hold[expr {$next + $i}]
}
set share [expr {100.0 * ($hold_area + $count * $master_area) / ($cell_area + $count * $master_area)}]
puts [format "add_hold_cells: hold%d to hold%d added, %d x %s, %.1f um2, delay cells from %.2f%% to %.2f%% of %.1f um2" \
    $next [expr {$next + $count - 1}] $count [$master getName] [expr {$count * $master_area}] \
    [expr {100.0 * $hold_area / $cell_area}] $share [expr {$cell_area + $count * $master_area}]]

write_def $fault_def
