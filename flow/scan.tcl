source [file join [file dirname [info script]] setup.tcl]

set flow_dir [file dirname [file normalize [info script]]]

# SCAN FLOP SWAP
# Before placement, so that the placer sizes the rows with the scan flops.
if {$::env(SCAN_STEP) eq "swap"} {
    load_stage 2_2_pdn
    source [file join $flow_dir scan_swap.tcl]
    global_connect
    save_stage 2_3_scan_swap
    exit
}

# CHAINS
# Stitched by location once the flops have a place, and legalized with the
# rest in the placement step that follows.
load_stage 3_1_gpl
set ::env(SCAN_CHAINS) $PNR_DIR/reports/scan_chains.txt
source [file join $flow_dir scan_stitch.tcl]
global_connect

set scan 0
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__s?e?df[a-z]+_[0-9]+$} $name]} {
        if {[regexp {__se?df} $name]} {
            incr scan
        } else {
            incr plain
        }
    }
}
puts "scan: $scan scan flops, $plain flops without scan"
if {$plain > 0} {
    error "scan: $plain flops were left out of the chains"
}

save_stage 3_2_scan
