source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set views $::env(PNR_VIEWS_DIR)
if {![dict exists $VIEW_CORNERS $corner]} {
    error "views: no corner $corner in the settings"
}
lassign [dict get $VIEW_CORNERS $corner] library rules
file mkdir $views

# ONE CORNER
# Each corner has a session of its own, so that no other corner's delays
# reach its timing model. The SRAM has a typical view only.
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
read_liberty $LIB_DIR/$library
read_liberty $SRAM_DIR/lib/${SRAM_CELL}_TT_1p8V_25C.lib
read_db $PNR_DIR/6_final.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# The integrator's own drivers take the place of ours, and a driving cell
# on the clock ports would be counted into every arc of the model.
set input [open $SDC_FILE]
set output [open $views/pru_views.sdc w]
set dropped 0
foreach line [split [read $input] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $output $line
}
close $input
close $output
if {$dropped == 0} {
    error "views: $SDC_FILE has no set_driving_cell to leave out"
}
set ::clock_tree_built 1
read_sdc $views/pru_views.sdc

# PARASITICS
extract_parasitics -ext_model_file $RCX_DIR/rules.openrcx.sky130A.$rules.calibre
write_spef $views/pru_$corner.spef
read_spef $views/pru_$corner.spef

# TIMING MODEL
write_timing_model -library_name pru_$corner $views/pru_$corner.lib

# PHYSICAL, NETLIST AND CONSTRAINT VIEWS
# Written once, from the typical session.
if {[string match tt_* $corner]} {
    # Each routing layer is closed over the die but for the pins, which
    # keeps the abstract small and leaves nothing for the top to squeeze in.
    write_abstract_lef -bloat_occupied_layers $views/pru.lef
    write_verilog -remove_cells [concat $FILL_CELLS [list $TAP_CELL_NAME]] $views/pru.v
    write_sdc $views/pru.sdc
}
puts "views: $corner written to $views"
