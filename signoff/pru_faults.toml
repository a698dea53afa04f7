# FAULTS
# Each own check is planted with a fault that it must catch. The layout checks run in their -built form, which
# judges the copied files as they stand and makes no layout stage first, and with one thread, because sign-off
# runs several faults side by side.

# Reset check
[[fault]]
name = "output_count_not_reset"
patch = "tests/faults/out_count_reset_dropped.patch"
command = "make reset-xcheck-rtl"
says = "reset_xcheck: FAILED"

[[fault]]
name = "sram_read_enable_unknown"
patch = "tests/faults/sram_read_enable_unknown.patch"
command = "make reset-xcheck-rtl"
says = "reset_xcheck: FAILED, 0 list faults, 0 clock edges with an unknown output, 14 unknown registers or pins"

# Scan flush
[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/faults/cut_scan_chain.tcl build/pnr/final/pru.v build/pnr/reports/scan_chains.txt 3 100"
command = "make scan-flush-built THREADS=1"
says = "scan_flush: FAILED, 1 broken chains"
needs = ["build/pnr/final/pru.v", "build/pnr/reports/scan_chains.txt"]
release = true

# Clock report
# A copy of the build holds no sign-off run folder but its report, so the report reads the final layout's own
# extraction here, made again whenever a fault has rewritten the layout.
# The planting scripts read the constraints outside make, so their build gives them the grade's clk_core period.
[[fault]]
name = "sram_clock_on_late_leaf"
build = "CORE_PERIOD_NS=13.333 SRAM_LIB_VIEW=build/pnr/lib/sky130_sram_2kbyte_1rw1r_32x512_8_read_hold.lib FAULT_DEF=build/pnr/final/pru.def FAULT_SPEF=build/pnr/views/pru_ss_100C_1v60.spef openroad -exit -no_init -no_splash -threads 1 tests/faults/late_sram_clock.tcl"
command = "make clock-report-extracted THREADS=1"
says = "clock_report: sram_clocks missed its target"
needs = ["build/pnr/final/pru.def", "build/pnr/views/pru_ss_100C_1v60.spef"]
release = true

[[fault]]
name = "scan_branch_late"
build = "CORE_PERIOD_NS=13.333 SRAM_LIB_VIEW=build/pnr/lib/sky130_sram_2kbyte_1rw1r_32x512_8_read_hold.lib FAULT_DEF=build/pnr/final/pru.def FAULT_SPEF=build/pnr/views/pru_ss_100C_1v60.spef openroad -exit -no_init -no_splash -threads 1 tests/faults/late_scan_branch.tcl"
command = "make clock-report-extracted THREADS=1"
says = "clock_report: scan_clk skew at ss is"
needs = ["build/pnr/final/pru.def", "build/pnr/views/pru_ss_100C_1v60.spef"]
release = true

# The parasitics of another layout, extracted where the report looks for the final layout's own and newer than it,
# so that they are read as they stand.
[[fault]]
name = "parasitics_of_another_layout"
build = "mkdir -p build/faults && cp build/pnr/final/pru.def build/faults/other_layout.def && FAULT_DEF=build/faults/other_layout.def openroad -exit -no_init -no_splash -threads 1 tests/faults/other_layout.tcl && make clock-parasitics FINAL_DEF=build/faults/other_layout.def THREADS=1"
command = "make clock-report-extracted THREADS=1"
says = "do not match the layout"
needs = ["build/pnr/final/pru.def"]
release = true

# Hold-buffer share
[[fault]]
name = "hold_cells_over_share"
build = "FAULT_DEF=build/pnr/final/pru.def openroad -exit -no_init -no_splash -threads 1 tests/faults/add_hold_cells.tcl"
command = "make hold-area-built THREADS=1"
says = "hold_area: FAILED"
needs = ["build/pnr/final/pru.def"]
release = true

# Floorplan and scan targets
[[fault]]
name = "macro_turned"
build = "FAULT_DEF=build/pnr/3_3_place.def openroad -exit -no_init -no_splash -threads 1 tests/faults/turn_macro.tcl"
command = "make check-floorplan-built THREADS=1"
says = "FAIL  orientation: u_lane_hh.u_sram.u_macro"
needs = ["build/pnr/2_1_floorplan.def", "build/pnr/3_3_place.def"]
release = true

[[fault]]
name = "pin_on_wrong_edge"
build = "FAULT_DEF=build/pnr/3_3_place.def openroad -exit -no_init -no_splash -threads 1 tests/faults/move_pin.tcl"
command = "make check-floorplan-built THREADS=1"
says = "1 on a wrong side {mo_valid north}"
needs = ["build/pnr/2_1_floorplan.def", "build/pnr/3_3_place.def"]
release = true

[[fault]]
name = "outline_moved"
build = "FAULT_DEF=build/pnr/3_3_place.def openroad -exit -no_init -no_splash -threads 1 tests/faults/move_outline.tcl"
command = "make check-floorplan-built THREADS=1"
says = "FAIL  outline:"
needs = ["build/pnr/2_1_floorplan.def", "build/pnr/3_3_place.def"]
release = true

# Synchronizer stages
[[fault]]
name = "buffer_between_sync_stages"
build = "FAULT_DEF=build/pnr/final/pru.def openroad -exit -no_init -no_splash -threads 1 tests/faults/sync_stage_buffer.tcl"
command = "make sync-stages-built THREADS=1"
says = "u_rst_core_sync.meta_q has load sync_stage_fault_buffer/A"
needs = ["build/pnr/final/pru.def"]
release = true

# SRAM clock gate enables
# The check reads the final layout's own extraction here, as the clock report does.
[[fault]]
name = "sram_gate_enable_open"
build = "FAULT_DEF=build/pnr/final/pru.def openroad -exit -no_init -no_splash -threads 1 tests/faults/open_gate_enable.tcl"
command = "make enable-paths-extracted THREADS=1"
says = "enable_paths: u_lane_r1_re.u_sram.u_read_gate.u_icg/GATE is not connected"
needs = ["build/pnr/final/pru.def"]
release = true
