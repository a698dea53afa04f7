# Deliberate test bug: raises the north edge of the die by 10 um and takes the north pins with it, as a floorplan
# derived again from a changed cell area would, and writes the layout back to FAULT_DEF. The aspect ratio stays within
# its bounds, so only the frozen outline tells.
source [file join [file dirname [info script]] layout.tcl]

set rise [expr {10 * $dbu_per_um}]
set die [$block getDieArea]
set north [$die yMax]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {$north + $rise}]]

set moved 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= $north} {
                place_pin $bterm [$box xMin] [expr {[$box yMin] + $rise}] [$box xMax] [expr {[$box yMax] + $rise}]
                incr moved
                break
            }
        }
    }
}
puts "move_outline: die raised by 10 um to [format %.2f [expr {double($north + $rise) / $dbu_per_um}]] um, $moved north pins with it"

write_def $fault_def
