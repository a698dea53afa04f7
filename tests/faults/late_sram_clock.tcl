# Deliberate test bug: moves the clk0 pin of one SRAM off its early pad net onto the latest register leaf of clk_core
# at ss, with the parasitics in FAULT_SPEF, as an unscheduled tree would, and writes the layout back to FAULT_DEF.
source [file join [file dirname [info script]] layout.tcl]

set sram u_lane_hh.u_sram.u_macro

# LATEST LEAF AT SS
foreach library $SLOW_LIB_FILES {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc constraints/pru_func.sdc
read_spef $::env(FAULT_SPEF)

set latest ""
set latest_time -1.0
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && $time > $latest_time} {
        set latest $pin
        set latest_time $time
    }
}
if {$latest eq ""} {
    error "no register of clk_core has an arrival"
}
set leaf [[sta::sta_to_db_pin $latest] getNet]

# MOVE THE SRAM CLOCK PIN
set inst [$block findInst $sram]
if {$inst eq "NULL"} {
    error "no instance $sram"
}
set pin [$inst findITerm clk0]
set pad [$pin getNet]
$pin disconnect
$pin connect $leaf
puts [format "late_sram_clock: %s/clk0 moved from %s to %s, which reaches %s at %.3f ns at ss" \
    $sram [$pad getName] [$leaf getName] [get_full_name $latest] $latest_time]

write_def $fault_def
