# LIBRARIES
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_CELLS)
read_liberty $::env(LIB_SRAM)

# DESIGN
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

# PHYSICAL AND NETLIST VIEWS
if {$::env(VIEW_COMMON)} {
    write_verilog $views/pru.v
    write_abstract_lef $views/pru.lef
    write_spef $views/pru.spef
    write_sdc $views/pru.sdc
}

# TIMING VIEW
# The integrator's own drivers replace ours, so the ports are driven ideally here. Otherwise the buf_4 of the
# SDC would be counted into every arc from a clock port.
set_drive 0 [all_inputs]
write_timing_model -library_name pru_$corner $views/pru_$corner.lib
