# Deliberate test bug: adds 4,200 delay cells under hold repair's names to the layout in FAULT_DEF, as a hold repair
# run away would. At about 42,000 um2 they take the share of delay cells to about 8.5% of the standard-cell area.
source [file join [file dirname [info script]] layout.tcl]

set count 4200
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# First free hold name
set next 0
foreach inst [$block getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number] && $number >= $next} {
        set next [expr {$number + 1}]
    }
}

for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master hold[expr {$next + $i}]
}
puts "add_hold_cells: hold$next to hold[expr {$next + $count - 1}] added, [$master getName]"

write_def $fault_def
