# Deliberate test bug: makes another layout from the one in FAULT_DEF, with a buffer added on the core clock mux
# output and the fabric clock mux renamed, and writes it back to FAULT_DEF. Parasitics extracted from it are those
# of another layout, for a report that reads them beside the final one.
source [file join [file dirname [info script]] layout.tcl]

set mux [$block findInst u_clk_core_mux.u_mux]
set renamed [$block findInst u_clk_fab_mux.u_mux]
if {$mux eq "NULL" || $renamed eq "NULL"} {
    error "no clock mux u_clk_core_mux.u_mux or u_clk_fab_mux.u_mux"
}

# BUFFER ON THE MUX OUTPUT
set output [$mux findITerm X]
set net [$output getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] other_layout_buffer]
$buffer setLocation {*}[$mux getLocation]
$buffer setPlacementStatus PLACED
set driven [odb::dbNet_create $block other_layout_net]
$output disconnect
$output connect $driven
[$buffer findITerm A] connect $driven
[$buffer findITerm X] connect $net

# RENAMED INSTANCE
$renamed rename u_clk_fab_mux.u_mux_other

puts "other_layout: other_layout_buffer on [$net getName] after u_clk_core_mux.u_mux, u_clk_fab_mux.u_mux renamed [$renamed getName]"

write_def $fault_def
