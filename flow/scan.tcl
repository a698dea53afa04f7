source [file join [file dirname [info script]] setup.tcl]

load_stage 3_1_gpl
set block [ord::get_db_block]

# FLOP COUNT
set scan 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__s?e?df[a-z]+_[0-9]+$} $name]} {
        if {[regexp {__se?df} $name]} {
            incr scan
        } else {
            incr plain
        }
    }
}
puts "scan: $scan scan flops, $plain flops without scan, chains not stitched"

save_stage 3_2_scan
