source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] units.tcl]

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# UNIT OF EVERY CELL
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set units [cell_units]
set out [open $::env(UNIT_BOXES) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[dict exists $units $inst]} {
        set unit [dict get $units $inst]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *fill* [$master getName]]} {
        continue
    } else {
        set unit other
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $unit [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
        [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
    [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
close $out

# CONGESTION
# The heat map needs global routes in this session, so the design is routed
# globally again with the flow's layers and adjustments.
if {[info exists ::env(CONGESTION_IMAGE)]} {
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
    foreach {layer adjustment} $GLOBAL_ROUTE_ADJUSTMENT {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    save_image -resolution $FINAL_IMAGE_RESOLUTION \
        -display_option [list "Heat Maps/Routing Congestion" true] \
        -display_option {Layers/* false} -display_option {Instances/StdCells/* false} \
        $::env(CONGESTION_IMAGE)
}
