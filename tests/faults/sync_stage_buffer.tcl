# Deliberate test bug: puts a buffer between the first two stages of the core reset synchronizer in the layout in
# FAULT_DEF, as a timing repair would.
source [file join [file dirname [info script]] layout.tcl]

proc stage {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no cell matches $pattern"
}

set first [stage {u_rst_core_sync.meta_q$*}]
set second [stage {u_rst_core_sync.sync_q$*}]
set net [[$first findITerm Q] getNet]
set input [$second findITerm D]
if {[$input getNet] ne $net} {
    error "[$second getName] is not driven by [$first getName] directly"
}

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] sync_stage_fault_buffer]
set behind [odb::dbNet_create $block sync_stage_fault_net]
$input disconnect
$input connect $behind
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $behind
$buffer setLocation {*}[$second getLocation]
$buffer setPlacementStatus PLACED
puts "sync_stage_buffer: [$buffer getName] put between [$first getName] and [$second getName]"

write_def $fault_def
