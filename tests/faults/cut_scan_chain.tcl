# Deliberate test bug: ties the scan data input of one chain member to 0 in a netlist, so the chain is cut there.
# Usage: tclsh cut_scan_chain.tcl NETLIST CHAIN_LIST CHAIN POSITION

lassign $argv netlist chain_list chain position
if {$position eq ""} {
    puts stderr "usage: cut_scan_chain.tcl NETLIST CHAIN_LIST CHAIN POSITION"
    exit 1
}

# Member of the chain list
set file [open $chain_list]
set member ""
foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "member" && [lindex $line 1] == $chain && [lindex $line 2] == $position} {
        set member [string map {\\ ""} [lindex [split $line] 3]]
    }
}
close $file
if {$member eq ""} {
    puts stderr "cut_scan_chain: $chain_list has no member $position in chain $chain"
    exit 1
}

# Its SCD connection in the netlist
set file [open $netlist]
set lines [split [read $file] \n]
close $file
set start -1
foreach name [list "\\$member " "$member "] {
    set start [lsearch -regexp $lines "^ *sky130_fd_sc_hd__\\S+ +[string map {\\ \\\\ [ \\[ ] \\] . \\. $ \\$} $name]"]
    if {$start >= 0} break
}
if {$start < 0} {
    puts stderr "cut_scan_chain: no instance $member in $netlist"
    exit 1
}
set cut 0
for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regsub {\.SCD\([^)]*\)} $line {.SCD(1'b0)} line]} {
        lset lines $index $line
        set cut 1
        break
    }
    if {[string match "*);*" $line]} break
}
if {!$cut} {
    puts stderr "cut_scan_chain: $member has no SCD connection"
    exit 1
}

set file [open $netlist w]
puts -nonewline $file [join $lines \n]
close $file
puts "cut_scan_chain: SCD of $member (chain $chain, position $position) tied to 0"
