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

# Scan flush
[[fault]]
name = "scan_chain_cut"
build = "tclsh tests/faults/cut_scan_chain.tcl build/pnr/final/pru.v build/pnr/reports/scan_chains.txt 3 100"
command = "make scan-flush-built THREADS=1"
says = "scan_flush: FAILED, 1 broken chains"
needs = ["build/pnr/final/pru.v", "build/pnr/reports/scan_chains.txt"]
release = true
