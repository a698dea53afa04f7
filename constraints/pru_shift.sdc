# CLOCKS
# The resets and the functional outputs are bounded by one clk_core period of the speed grade, CORE_PERIOD_NS,
# which sign-off sets for each mode and make takes from the design file's first clock.
if {[info exists ::CORE_PERIOD_NS]} {
    set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    error "constraints: CORE_PERIOD_NS is not set, so the clk_core period is unknown"
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "constraints: CORE_PERIOD_NS is '$core_period', not a period in ns"
}

create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every clock mux passes scan_clk to its domain, so scan_clk is the only clock.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan_en selects the scan inputs of the flops and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]
# The SRAM address and mask pins keep the macro view's own 0.04 ns limit at every corner, which the drivers beside
# them meet. The timer takes set_max_transition on the design, ports and clocks only, so no pin list is given here.

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros come with a typical view only, so their arcs carry twice the cells' margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

source /opt/signoff/sdc.tcl

# SCAN PORTS (scan_clk, north)
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay {*}$scan_arrival -max 20.0 [get_ports scan_in*]
set_input_delay {*}$scan_arrival -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_arrival -max 20.0 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0.0 [get_ports scan_out*]

# RESETS
# In test mode each reset port drives its domain's clears directly and is held by the tester, so only its delay
# is bounded, to one clk_core period as in functional mode, and hold against scan_clk is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_fab_n}]

# FUNCTIONAL PORTS
# The tester holds the functional inputs still and ignores the functional outputs while the chains shift. It
# drives them with the scan inputs' timing, so they change no earlier than 20 ns after a scan_clk edge; the ports
# keep their hold check against that, and the outputs are bounded like those of an asynchronous path.
set functional_inputs [get_ports {rx_* mo_ready ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set functional_outputs [get_ports {mo_data* mo_gate* mo_valid ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$scan_arrival -max 20.0 $functional_inputs
set_input_delay {*}$scan_arrival -min 20.0 $functional_inputs
set_output_delay 0.0 -clock scan_clk $functional_outputs
set_max_delay $core_period -ignore_clock_latency -to $functional_outputs
