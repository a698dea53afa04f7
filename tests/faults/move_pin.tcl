# Deliberate test bug: moves the port mo_valid from the east edge to the north edge, on the layer that the north
# edge uses, and writes the layout back to FAULT_DEF.
source [file join [file dirname [info script]] layout.tcl]

set die [$block getDieArea]
set bterm [$block findBTerm mo_valid]
set layer [[ord::get_db_tech] findLayer $IO_PLACER_V]

# 10 um east of the easternmost north pin, 0.14 by 0.49 um as the north pins are
set east 0
foreach other [$block getBTerms] {
    foreach bpin [$other getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax]} {
                set east [expr {max($east, [$box xMax])}]
            }
        }
    }
}
set x [expr {$east + 10 * $dbu_per_um}]
place_pin $bterm $x [expr {[$die yMax] - 490}] [expr {$x + 140}] [$die yMax] $layer
puts [format "move_pin: mo_valid moved to the north edge at x = %.2f um on %s" [expr {double($x) / $dbu_per_um}] $IO_PLACER_V]

write_def $fault_def
