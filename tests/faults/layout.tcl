source [file join [file dirname [info script]] .. .. flow settings.tcl]

if {![info exists ::env(FAULT_DEF)] || ![file readable $::env(FAULT_DEF)]} {
    error "FAULT_DEF must name a readable DEF file"
}
set fault_def $::env(FAULT_DEF)

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $fault_def
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# Replaces every shape of a port's pin with one box, on its old layer unless one is given
proc place_pin {bterm x1 y1 x2 y2 {layer ""}} {
    set old [$bterm getBPins]
    if {$layer eq ""} {
        set layer [[lindex [[lindex $old 0] getBoxes] 0] getTechLayer]
    }
    foreach bpin $old {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
}
