source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
add_global_connection -net $POWER_NET -pin_pattern {^VPWR$} -power
add_global_connection -net $POWER_NET -pin_pattern {^VPB$}
add_global_connection -net $POWER_NET -pin_pattern {^vccd1$}
add_global_connection -net $GROUND_NET -pin_pattern {^VGND$} -ground
add_global_connection -net $GROUND_NET -pin_pattern {^VNB$}
add_global_connection -net $GROUND_NET -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $PDN_RAIL_WIDTH -followpins
lassign $PDN_MET4 width pitch offset
add_pdn_stripe -grid core_grid -layer met4 -width $width -pitch $pitch -offset $offset
lassign $PDN_MET5 width pitch offset
add_pdn_stripe -grid core_grid -layer met5 -width $width -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
# The met5 straps cross each macro and drop onto its met4 supply pins.
define_pdn_grid -name sram_grid -macro -cells $SRAM_CELL -grid_over_boundary -halo $MACRO_PLACE_HALO
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# EDGE PINS
# The block is fed at both ends of every met5 strap, so the supply pins are
# short pieces there and the IR analysis sees the drop along the straps.
set met5 [$tech findLayer met5]
set die [$block getDieArea]
set pin_length [dbu $PDN_PIN_LENGTH]
foreach net_name [list $POWER_NET $GROUND_NET] {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5} {
                continue
            }
            if {[$wire xMin] == [$die xMin]} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 [$wire xMin] [$wire yMin] [expr {[$wire xMin] + $pin_length}] [$wire yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
            if {[$wire xMax] == [$die xMax]} {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 [expr {[$wire xMax] - $pin_length}] [$wire yMin] [$wire xMax] [$wire yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {$ends == 0} {
        error "pdn: no met5 strap of $net_name reaches the die edge"
    }
    puts "pdn: $net_name fed at $ends met5 strap ends on the east and west edges"
}

check_power_grid -net $POWER_NET
check_power_grid -net $GROUND_NET

save_stage 2_2_pdn
