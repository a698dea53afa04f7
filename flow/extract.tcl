source [file join [file dirname [info script]] settings.tcl]

set corner $::env(EXTRACT_CORNER)
if {[dict exists $RCX_RULES $corner]} {
    set rules [dict get $RCX_RULES $corner]
} elseif {[dict exists $VIEW_CORNERS $corner]} {
    set rules [lindex [dict get $VIEW_CORNERS $corner] 1]
} else {
    error "extract: no corner $corner in the settings"
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance.
foreach {layer ohms} $RCX_CUT_RESISTANCE {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $RCX_DIR/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(EXTRACT_SPEF)
