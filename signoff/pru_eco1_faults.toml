# FAULTS
# Each own check that runs on ECO 1's layout is planted with a fault that it must catch, in its -built form and with
# one thread, as for the base.

# Base record
[[fault]]
name = "base_layout_changed"
build = "printf '# planted\\n' >> build/pnr/final/pru.def"
command = "make eco1-base-check-built"
says = "not the base record's"
needs = ["build/pnr/final/pru.def"]

# Scan flush through the ECO netlist
[[fault]]
name = "eco_scan_chain_cut"
build = "tclsh tests/faults/cut_scan_chain.tcl build/eco1/pnr/final/pru.v build/pnr/reports/scan_chains.txt 3 100"
command = "make scan-flush-built FINAL_NETLIST=build/eco1/pnr/final/pru.v CHECKS_DIR=build/eco1/checks THREADS=1"
says = "scan_flush: FAILED, 1 broken chains"
needs = ["build/eco1/pnr/final/pru.v", "build/pnr/reports/scan_chains.txt"]
release = true

# Hold-buffer share of the ECO layout
[[fault]]
name = "eco_hold_cells_over_share"
build = "FAULT_DEF=build/eco1/pnr/final/pru.def openroad -exit -no_init -no_splash -threads 1 tests/faults/add_hold_cells.tcl"
command = "make hold-area-built FINAL_DEF=build/eco1/pnr/final/pru.def HOLD_AREA_REPORT=build/eco1/checks/hold_area.txt THREADS=1"
says = "hold_area: FAILED"
needs = ["build/eco1/pnr/final/pru.def"]
release = true

# Synchronizer stages of the ECO layout
[[fault]]
name = "eco_buffer_between_sync_stages"
build = "FAULT_DEF=build/eco1/pnr/final/pru.def openroad -exit -no_init -no_splash -threads 1 tests/faults/sync_stage_buffer.tcl"
command = "make sync-stages-built FINAL_DEF=build/eco1/pnr/final/pru.def CHECKS_DIR=build/eco1/checks THREADS=1"
says = "u_rst_core_sync.meta_q has load sync_stage_fault_buffer/A"
needs = ["build/eco1/pnr/final/pru.def"]
release = true
