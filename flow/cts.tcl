source [file join [file dirname [info script]] setup.tcl]

# REPORTS
# In a session of their own: the tree step reads the functional and the shift
# constraints on top of each other, and its last timing mixes the two modes.
if {[info exists ::env(CTS_STEP)] && $::env(CTS_STEP) eq "report"} {
    set ::clock_tree_built 1
    load_stage 4_1_cts
    if {![read_constraints]} {
        error "cts: the reports need the constraints"
    }
    estimate_parasitics -placement
    report_clock_skew -digits 3 > $PNR_DIR/reports/cts_skew.rpt
    report_checks -path_delay max -corner ss -digits 3 -fields {slew cap fanout} > $PNR_DIR/reports/cts_setup.rpt
    report_checks -path_delay min -corner ff -digits 3 -fields {slew cap fanout} > $PNR_DIR/reports/cts_hold.rpt
    report_figures 4_1_cts
    exit
}

load_stage 3_3_place
if {![read_constraints]} {
    error "cts: the clock tree needs the constraints"
}

# CLOCK TREE, SCHEDULE AND REPAIR
# The clock tree step legalizes several times, so the tie cell padding is
# set before it starts.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $CELL_PAD_CONB -right $CELL_PAD_CONB
keep_synchronizers 0 1
if {$SYNCHRONIZERS_HELD} {
    lock_synchronizers 1
}
source [file join [file dirname [file normalize [info script]]] clock_tree.tcl]
if {$SYNCHRONIZERS_HELD} {
    lock_synchronizers 0
}
global_connect
check_placement -verbose

save_stage 4_1_cts
