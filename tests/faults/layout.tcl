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

