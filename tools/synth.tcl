# SETTINGS
set out $env(SYN_DIR)
set_thread_count $env(SYN_THREADS)

# LIBRARIES
# The SRAM view comes last, because the first Liberty file sets the units.
read_liberty $env(SYN_LIB)
read_liberty $env(SYN_SRAM_LIB)
read_lef $env(SYN_TECH_LEF)
read_lef $env(SYN_CELL_LEF)
read_lef $env(SYN_SRAM_LEF)

# Scan flops, latches and enable flops are left to the scan swap, which expects plain flops.
set_dont_use {
    *__probe_p_* *__probec_p_* *__lpflow_* *__macro_sparecell
    *__dlxbn_* *__dlxbp_* *__dlxtn_* *__dlxtp_* *__dlrbn_* *__dlrbp_* *__dlrtn_* *__dlrtp_* *__dlclkp_*
    *__sdf* *__sedf* *__edfxbp_* *__edfxtp_*
    *__dlygate4sd* *__dlymetal6s* *__clkdlybuf4s* *__ebufn_* *__einvn_* *__einvp_*
}

# DESIGN
set include_options {}
foreach folder $env(SYN_INCLUDES) { lappend include_options -include $folder }
set define_options {}
foreach define $env(SYN_DEFINES) { lappend define_options -define $define }
read_rtl -top $env(SYN_TOP) {*}$include_options {*}$define_options {*}$env(SYN_FILES)

# Registers keep their names and are neither merged nor dropped, so the register-level checks pair them.
set_reset_inputs $env(SYN_RESETS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

read_sdc -read_dir /opt/signoff $env(SYN_SDC)

# INSTANTIATED CELLS
# Clock gates, clock muxes and the SRAM pin drivers stay as written, without buffers on their outputs.
foreach master {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__mux2_8 sky130_fd_sc_hd__clkinv_16} {
    set cells [get_cells -hierarchical -filter "ref_name == $master" *]
    puts "keeping [llength $cells] instances of $master"
    if {[llength $cells]} { set_dont_touch $cells }
}

# BUILD
synthesize -stages $out/stages
write_netlist $out/netlist.v

# REPORTS
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_check_types -violators > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv
