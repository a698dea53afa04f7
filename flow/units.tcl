# Top-level unit of every standard cell. Synthesis names only the registers,
# so every other cell takes the unit of the nearest named cell, found through
# signal nets of up to 20 pins, and a cell that none reaches stays out.
proc cell_units {} {
    set units [dict create]
    set frontier {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [regexp {^(u_[a-z0-9_]+)[./]} [$inst getName] -> unit]} {
            dict set units $inst $unit
            lappend frontier $inst
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set unit [dict get $units $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
                    continue
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {![dict exists $units $cell] && ![[$cell getMaster] isBlock]} {
                        dict set units $cell $unit
                        lappend next $cell
                    }
                }
            }
        }
        set frontier $next
    }
    return $units
}
