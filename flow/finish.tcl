source [file join [file dirname [info script]] setup.tcl]

load_stage 5_3_eco
set block [ord::get_db_block]

# FILL
# Plain fill cells only: decap cells after routing could break spacing to
# the wires on met1.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $FILL_CELLS} {
        incr fillers
    }
}
puts "finish: $fillers fill cells"

# FINAL DATABASE, DEF AND NETLIST
save_stage 6_final
file mkdir [file dirname $::env(FINAL_DEF)] [file dirname $::env(FINAL_NETLIST)]
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [concat $FILL_CELLS [list $TAP_CELL_NAME]] $::env(FINAL_NETLIST)
report_figures 6_final 0
spares::report 6_final
