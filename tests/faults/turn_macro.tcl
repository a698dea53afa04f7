# Deliberate test bug: turns one SRAM of the north row from MX to R0 in place, so its read port faces north, away
# from its lane, and writes the layout back to FAULT_DEF.
source [file join [file dirname [info script]] layout.tcl]

set name u_lane_hh.u_sram.u_macro
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    error "no instance $name"
}
set box [$inst getBBox]
set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set orient [$inst getOrient]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient [expr {$orient eq "MX" ? "R0" : "MX"}]
$inst setLocation [lindex $before 0] [lindex $before 1]
$inst setPlacementStatus $status
set box [$inst getBBox]
if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $before} {
    error "$name moved while it was turned"
}
puts "turn_macro: $name turned from $orient to [$inst getOrient] in place"

write_def $fault_def
