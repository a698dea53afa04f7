source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# BOXES
# Spare cells by name, the design's other cells and the macros, in microns
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SPARE_BOXES) w]
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        set kind [$inst getName]
        incr spares
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *__fill_* [$master getName]]} {
        continue
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
    [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
close $out
if {!$spares} {
    error "spare_image: $::env(IMAGE_DEF) holds no spare cells"
}
puts "spare_image: $spares spare cells"
