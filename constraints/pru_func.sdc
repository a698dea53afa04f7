# CLOCKS
# The speed grade's clk_core period comes from CORE_PERIOD_NS, which sign-off sets for each mode and make takes
# from the design file's first clock. It also bounds the crossings, the resets and the scan ports below.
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

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx -period 20.0 [get_ports clk_rx]
create_clock -name clk_fab -period 16.666 [get_ports clk_fab]

set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_rx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rx]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the clock muxes pass the functional clocks and the clock gates follow their own enables.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en stays low, so no clock gate is held open for shifting.
set_case_analysis 0 [get_ports scan_en]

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

# RECEIVE (clk_rx, west)
# The downconverter launches the data with clk_rx, so the budget counts from the clk_rx pin, not from the tree.
set_input_delay -clock clk_rx -max 9.0 [get_ports rx_*]
set_input_delay -clock clk_rx -min 0.0 [get_ports rx_*]

source /opt/signoff/sdc.tcl

# MOMENT OUTPUT (clk_core, east)
set core_arrival [at_mean_arrival clk_core]
set_output_delay {*}$core_arrival -max 5.3 [get_ports {mo_data* mo_gate* mo_valid}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {mo_data* mo_gate* mo_valid}]
set_input_delay {*}$core_arrival -max 6.0 [get_ports mo_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports mo_ready]

# AHB-LITE (clk_fab, south)
set fab_arrival [at_mean_arrival clk_fab]
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_arrival -max 7.5 $ahb_inputs
set_input_delay {*}$fab_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$fab_arrival -max 8.3 $ahb_outputs
set_output_delay {*}$fab_arrival -min 0.0 $ahb_outputs

# RESETS
# Each reset asserts asynchronously and is released through its own domain's synchronizer, so only its delay to
# the flops it clears is bounded, to one clk_core period, and hold against the unrelated clocks is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n rst_fab_n}]

# CROSSINGS
# Each functional crossing passes a two-flop synchronizer, a Gray-coded pointer or count, or data held still by a
# synchronized handshake. Its delay is bounded to one clk_core period, the shortest, so that a Gray code changes
# one bit per capture, and hold between the unrelated clocks is not checked. Each line covers both clocks that a
# launching clock can reach, because the stitched scan chains add links between any two of them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks {clk_core clk_fab}]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks {clk_core clk_fab}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_rx clk_fab}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_rx clk_fab}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks {clk_core clk_rx}]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks {clk_core clk_rx}]

# SCAN PORTS
# Once the flops are swapped for scan flops, scan_in feeds the first flop of each chain and scan_out the last,
# which matter only while shifting and are timed against their budgets in shift mode. Here they are tied to
# clk_core, so that no endpoint is left untimed, and their paths are only bounded like those of an asynchronous
# input. Before the swap the scan ports have no path at all.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*" *]]} {
    set_input_delay 0.0 -clock clk_core [get_ports scan_in*]
    set_output_delay 0.0 -clock clk_core [get_ports scan_out*]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
    set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
}
