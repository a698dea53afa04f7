# Deliberate test bug: leaves the enable of one SRAM read clock gate unconnected in the layout in FAULT_DEF, as an
# edit that dropped the pin would, so that the gate has no enable path to time.
source [file join [file dirname [info script]] layout.tcl]

set gate u_lane_r1_re.u_sram.u_read_gate.u_icg
set inst [$block findInst $gate]
if {$inst eq "NULL"} {
    error "no instance $gate"
}
set enable [$inst findITerm GATE]
if {[$enable getNet] eq "NULL"} {
    error "$gate/GATE is already unconnected"
}
puts "open_gate_enable: $gate/GATE taken off [[$enable getNet] getName]"
$enable disconnect

write_def $fault_def
