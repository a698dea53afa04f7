source [file join [file dirname [info script]] setup.tcl]

load_netlist
set db [ord::get_db]
set block [ord::get_db_block]

# OUTLINE
# The outline is frozen. Every flop is counted as its scan twin for the
# utilization, which then holds after the swap.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[regexp {^(.*__)(e?df[a-z]+)_[0-9]+$} [$master getName] -> library base]} {
        set twin [$db findMaster ${library}s${base}_1]
        if {$twin eq "NULL"} {
            error "floorplan: [$master getName] has no scan twin ${library}s${base}_1"
        }
        set master $twin
        incr flops
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

foreach library [$db getLibs] {
    set site [$library findSite $PLACE_SITE]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

lassign $DIE_AREA die_x0 die_y0 die_width die_height
lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $PLATFORM_DIR/make_tracks.tcl

puts [format "floorplan: cells %.0f um2 (%d flops as scan twins), macros %.0f um2" $cell_area $flops $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, die aspect %.4f, utilization %.2f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
set sram [$db findMaster $SRAM_CELL]
set macro_width [um [$sram getWidth]]
set macro_height [um [$sram getHeight]]

# Face of the R0 outline that holds the named pins
proc pin_face {master pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "floorplan: [$master getName] has no pin $pattern"
    }
    set dx [expr {$sum_x / $count / [$master getWidth] - 0.5}]
    set dy [expr {$sum_y / $count / [$master getHeight] - 0.5}]
    if {abs($dy) >= abs($dx)} {
        return [expr {$dy > 0 ? "north" : "south"}]
    }
    return [expr {$dx > 0 ? "east" : "west"}]
}

set read_face [pin_face $sram "${MACRO_READ_PIN}*"]
set write_face [pin_face $sram $MACRO_WRITE_CONTROL_PIN]
if {$read_face ni {north south} || $write_face ni {east west}} {
    error "floorplan: read port on the $read_face face and port 0 controls on the $write_face face, cannot turn by N, FN, S or FS"
}
puts "floorplan: in R0, $MACRO_READ_PIN faces $read_face and $MACRO_WRITE_CONTROL_PIN faces $write_face"

# Only mirrors about either axis, so that the macro's met4 supply pins stay upright.
proc macro_orient {read_face wanted_read write_face} {
    set flip_y [expr {$read_face ne $wanted_read}]
    set flip_x [expr {$write_face ne "west"}]
    return [lindex {R0 MY MX R180} [expr {$flip_x + 2 * $flip_y}]]
}

# Face of R0 that holds most of the pins needing a driver
set driven_faces [dict create north 0 south 0 east 0 west 0]
foreach mterm [$sram getMTerms] {
    foreach pattern $DRIVER_PINS {
        if {[string match $pattern [$mterm getName]]} {
            dict incr driven_faces [pin_face $sram [string map {[ \\[ ] \\]} [$mterm getName]]]
        }
    }
}
set driven_face [expr {[dict get $driven_faces north] > [dict get $driven_faces south] ? "north" : "south"}]
puts "floorplan: in R0, the $driven_face face holds most pins that need a driver"

# Lower edge such that the top edge lies just above a routing grid line.
# Of the three grid lines nearest the aim, the one that leaves the least
# room between the halo and the first row on the driven face is taken, so
# that two rows of pin drivers stay within reach.
proc grid_y {y height orient} {
    lassign $::MACRO_TOP_GRID pitch offset
    set on_top [expr {($::driven_face eq "north") == ($orient in {R0 MY})}]
    set nearest [expr {round(($y + $height - $offset) / $pitch)}]
    set best {}
    for {set step -1} {$step <= 1} {incr step} {
        set top [expr {($nearest + $step) * $pitch + $offset}]
        if {$on_top} {
            set edge [expr {$top + $::MACRO_PLACE_HALO - $::core_y0}]
            set slack [expr {ceil($edge / $::row_height) * $::row_height - $edge}]
        } else {
            set edge [expr {$top - $height - $::MACRO_PLACE_HALO - $::core_y0}]
            set slack [expr {$edge - floor($edge / $::row_height) * $::row_height}]
        }
        set cost [expr {$slack + 0.3 * abs($step)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $top]
        }
    }
    return [expr {round(([lindex $best 1] - $height) * 1000.0) / 1000.0}]
}

proc snap_x {x} {
    return [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width) * $::site_width}]
}

set columns [llength $MACRO_COLUMNS]
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
    set from_east [expr {$columns - $column}]
    lappend column_x [snap_x [expr {$core_x1 - $from_east * ($MACRO_CHANNEL + $macro_width)}]]
}
set west_region [expr {[lindex $column_x 0] - $MACRO_CHANNEL - $core_x0}]
if {$west_region < $WEST_REGION_MIN} {
    error [format "floorplan: west region of %.1f um, below %.1f um" $west_region $WEST_REGION_MIN]
}
set north_orient [macro_orient $read_face south $write_face]
set south_orient [macro_orient $read_face north $write_face]
set north_y [grid_y [expr {$core_y1 - $MACRO_EDGE_GAP - $macro_height}] $macro_height $north_orient]
set south_y [grid_y [expr {$core_y0 + $MACRO_EDGE_GAP}] $macro_height $south_orient]
set spine_y0 [expr {$south_y + $macro_height}]
set spine_y1 $north_y
set spine_macro_y [grid_y [expr {($spine_y0 + $spine_y1 - $macro_height) / 2.0}] $macro_height $south_orient]

set placements {}
for {set column 0} {$column < $columns} {incr column} {
    lassign [lindex $MACRO_COLUMNS $column] north_prefix south_prefix
    set x [lindex $column_x $column]
    lappend placements [list $north_prefix $x $north_y $north_orient]
    lappend placements [list $south_prefix $x $south_y $south_orient]
}
lappend placements [list $MACRO_SPINE [lindex $column_x 0] $spine_macro_y $south_orient]

set placed {}
foreach placement $placements {
    lassign $placement prefix x y orient
    set inst [find_macro $prefix]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "floorplan: %-40s %-5s at %8.2f %8.2f, top edge %.2f" [$inst getName] $orient $x $y [expr {$y + $macro_height}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        error "floorplan: macro [$inst getName] has no place in the plan"
    }
}
puts [format "floorplan: west region %.1f um, spine %.1f um" $west_region [expr {$spine_y1 - $spine_y0}]]

# HALOS
foreach inst $placed {
    set box [$inst getBBox]
    create_blockage -inst [$inst getName] -region [list \
        [expr {max($core_x0, [um [$box xMin]] - $MACRO_PLACE_HALO)}] \
        [expr {max($core_y0, [um [$box yMin]] - $MACRO_PLACE_HALO)}] \
        [expr {min($core_x1, [um [$box xMax]] + $MACRO_PLACE_HALO)}] \
        [expr {min($core_y1, [um [$box yMax]] + $MACRO_PLACE_HALO)}]]
}

# CHANNEL MOUTHS
# Wires from the west region turn into the two channels beside the spine
# macro at its column's west face, and leave them at its east face, where the
# first vertical channel meets the spine. Soft blockages keep global placement
# off those mouths.
set spine_macro [find_macro $MACRO_SPINE]
set mouth_x0 [expr {[um [[$spine_macro getBBox] xMin]] - $MACRO_PLACE_HALO}]
set mouth_x1 [expr {[um [[$spine_macro getBBox] xMax]] + $MACRO_PLACE_HALO}]
set next_column [expr {[lindex $column_x 1] - $MACRO_PLACE_HALO}]
set mouths [list [expr {$mouth_x0 - $MOUTH_BLOCKAGE}] $spine_y0 $mouth_x0 $spine_y1 $mouth_x1 $spine_y0 $next_column $spine_y1]
if {[llength $MOUTH_CORNER]} {
    lassign $MOUTH_CORNER corner_width corner_height
    lappend mouths $next_column [expr {$spine_y1 - $corner_height}] [expr {$next_column + $corner_width}] $spine_y1
}
if {$CHANNEL_NORTH > 0} {
    lappend mouths [expr {$next_column - $MOUTH_BLOCKAGE}] $spine_y1 $next_column [expr {$spine_y1 + $CHANNEL_NORTH}]
}
foreach {x0 y0 x1 y1} $mouths {
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
    puts [format "floorplan: soft blockage at %.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
}

# NORTH STRIPS
# The rows between the north macros and the core's north edge carry the north pins' nets and every wire that
# passes over the columns. Global placement once packed 959 cells of one unit into the strip above the west column
# and global routing overflowed there by 82 tracks, so soft blockages keep it off the strips.
foreach column_left $column_x {
    set x0 [expr {max($core_x0, $column_left - $MACRO_PLACE_HALO)}]
    set x1 [expr {min($core_x1, $column_left + $macro_width + $MACRO_PLACE_HALO)}]
    set y0 [expr {$north_y + $macro_height + $MACRO_PLACE_HALO}]
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $core_y1]]
    $blockage setSoft
    puts [format "floorplan: soft blockage at %.1f %.1f %.1f %.1f" $x0 $y0 $x1 $core_y1]
}
cut_rows -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO -row_min_width $ROW_MIN_WIDTH

# SRAM PIN DRIVERS
# Each address and mask pin has a 0.04 ns slew limit that its clkinv_16
# meets only within about 25 um. The drivers are fixed next to their pins
# before the taps, which then fill the sites around them, and a driver is
# kept one site from the next so that a tap can stand between them.
set driver_master [[ord::get_db] findMaster $DRIVER_CELL]
set driver_width [$driver_master getWidth]
set driver_height [$driver_master getHeight]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set pin_box [[lindex [[$driver_master findMTerm Y] getMPins] 0] getBBox]
set pin_x0 [$pin_box xMin]
set pin_x1 [$pin_box xMax]
set pin_y0 [$pin_box yMin]
set pin_y1 [$pin_box yMax]
set window [dbu $DRIVER_SEARCH]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $driver_width} {
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
}
set occupied [dict create]

# Nearest free spot to a pin box: the first free site on either side of
# the aligned position, in every row within the window
proc best_spot {target occupied} {
    global rows driver_width driver_height site_step pin_x0 pin_x1 pin_y0 pin_y1 window
    lassign $target tx0 ty0 tx1 ty1
    set ideal [expr {($tx0 + $tx1 - $pin_x0 - $pin_x1) / 2}]
    set best {}
    foreach row $rows {
        lassign $row row_y row_x0 row_x1 orient
        if {$row_y > $ty1 + $window || $row_y + $driver_height < $ty0 - $window} {
            continue
        }
        set py0 [expr {$orient eq "R0" ? $row_y + $pin_y0 : $row_y + $driver_height - $pin_y1}]
        set py1 [expr {$py0 + $pin_y1 - $pin_y0}]
        set gap_y [expr {max(0, $ty0 - $py1, $py0 - $ty1)}]
        set spans [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
        set start [expr {min(max($ideal, $row_x0), $row_x1 - $driver_width)}]
        set start [expr {$row_x0 + ($start - $row_x0) / $site_step * $site_step}]
        foreach direction {1 -1} {
            for {set x $start} {abs($x - $start) <= $window} {incr x [expr {$direction * $site_step}]} {
                if {$x < $row_x0 || $x + $driver_width > $row_x1} {
                    break
                }
                set free 1
                foreach span $spans {
                    if {$x < [lindex $span 1] && $x + $driver_width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set gap [expr {$gap_y + max(0, $tx0 - $x - $pin_x1, $x + $pin_x0 - $tx1)}]
                    if {$best eq {} || $gap < [lindex $best 0]} {
                        set best [list $gap $x $row_y $orient]
                    }
                    break
                }
            }
        }
    }
    return $best
}

# Spots for a group of pins taken in the given order
proc place_in_order {targets occupied} {
    global driver_width site_step
    set spots {}
    foreach target $targets {
        set spot [best_spot $target $occupied]
        if {$spot eq {}} {
            return {}
        }
        lassign $spot gap x y
        dict lappend occupied $y [list [expr {$x - $site_step}] [expr {$x + $driver_width + $site_step}]]
        lappend spots $spot
    }
    return [list $spots $occupied]
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    for {set i 0} {$i < [llength $items]} {incr i} {
        foreach rest [permutations [lreplace $items $i $i]] {
            lappend result [concat [list [lindex $items $i]] $rest]
        }
    }
    return $result
}

# Pins on one face that lie closer than two drivers' width compete for
# the same sites. Such a group of up to six is placed in every order and
# the order with the smallest largest distance is kept.
set groups [dict create]
foreach pair [sram_driver_pairs] {
    set sram_pin [lindex $pair 0]
    set macro [[$sram_pin getInst] getBBox]
    set box [$sram_pin getBBox]
    set face [expr {[$box yMin] == [$macro yMin] ? "south" : [$box yMax] == [$macro yMax] ? "north"
        : [$box xMin] == [$macro xMin] ? "west" : "east"}]
    set along [expr {$face in {north south} ? [$box xMin] : [$box yMin]}]
    dict lappend groups "[[$sram_pin getInst] getName] $face" [list $along $pair]
}
set fixed 0
dict for {key members} $groups {
    set cluster {}
    set last {}
    foreach member [concat [lsort -integer -index 0 $members] {{{} {}}}] {
        lassign $member along pair
        if {$cluster ne {} && ($along eq {} || $along - $last > 2 * $driver_width)} {
            set targets [lmap member_pair $cluster {
                set box [[lindex $member_pair 0] getBBox]
                list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
            set orders [expr {[llength $cluster] <= 6 ? [permutations [lsearch -all $cluster *]] : [list [lsearch -all $cluster *]]}]
            set best {}
            foreach order $orders {
                set trial [place_in_order [lmap index $order {lindex $targets $index}] $occupied]
                if {$trial eq {}} {
                    continue
                }
                set gaps [lmap spot [lindex $trial 0] {lindex $spot 0}]
                set cost [list [tcl::mathfunc::max {*}$gaps] [tcl::mathop::+ {*}$gaps]]
                if {$best eq {} || [lindex $cost 0] < [lindex $best 0 0]
                    || ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
                    set best [list $cost $order {*}$trial]
                }
            }
            if {$best eq {}} {
                error "place: no free sites within $DRIVER_SEARCH um of the pins of $key"
            }
            lassign $best cost order spots occupied
            foreach index $order spot $spots {
                lassign $spot gap x y orient
                set driver_pin [lindex $cluster $index 1]
                set driver [$driver_pin getInst]
                $driver setOrient $orient
                $driver setLocation $x $y
                $driver setPlacementStatus FIRM
                $driver setDoNotTouch 1
                [$driver_pin getNet] setDoNotTouch 1
                incr fixed
            }
            set cluster {}
        }
        if {$pair ne {}} {
            lappend cluster $pair
            set last $along
        }
    }
}

set distances [lmap pair [sram_driver_pairs] {box_gap [[lindex $pair 1] getBBox] [[lindex $pair 0] getBBox]}]
puts [format "floorplan: %d SRAM pin drivers fixed, largest distance %.2f um" $fixed [tcl::mathfunc::max {*}$distances]]

# TAPS
# A driver whose centre has no tap within the tap distance in its own row
# gets one in a free site beside it.
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO -row_min_width $ROW_MIN_WIDTH
set tap_master [$db findMaster $TAP_CELL_NAME]
set tap_width [$tap_master getWidth]
set taps [dict create]
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getMaster] eq $tap_master} {
        dict lappend taps [$box yMin] [$box xMin]
    }
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_free {y x0 x1} {
    set inside 0
    foreach span [dict get $::row_spans $y] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach span [dict get $::taken $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

set added 0
foreach pair [sram_driver_pairs] {
    set driver [[lindex $pair 1] getInst]
    set box [$driver getBBox]
    set y [$box yMin]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest [dbu 1e6]
    foreach x [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}] {
        set nearest [expr {min($nearest, abs($x + $tap_width / 2 - $centre))}]
    }
    if {$nearest <= [dbu $TAP_DISTANCE]} {
        continue
    }
    set x [expr {[$box xMin] - $tap_width}]
    if {![site_free $y $x [$box xMin]]} {
        set x [$box xMax]
        if {![site_free $y $x [expr {$x + $tap_width}]]} {
            error "floorplan: no site for a tap beside [$driver getName]"
        }
    }
    set tap [odb::dbInst_create $block $tap_master "TAP_DRIVER_$added"]
    $tap setOrient [$driver getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
    dict lappend taps $y $x
    dict lappend taken $y [list $x [expr {$x + $tap_width}]]
    incr added
}
puts "floorplan: $added taps added beside SRAM pin drivers"

# PINS
set spans [dict create \
    spine [list [expr {$spine_y0 + $MACRO_PLACE_HALO}] [expr {$spine_y1 - $MACRO_PLACE_HALO}]] \
    west_region [list [expr {$core_x0 + $PIN_CORNER_CLEARANCE}] [expr {[lindex $column_x 0] - $MACRO_CHANNEL}]] \
    channel_1 [list [expr {[lindex $column_x 0] + $macro_width + $MACRO_PLACE_HALO}] [expr {[lindex $column_x 1] - $MACRO_PLACE_HALO}]]]

proc bit_order {a b} {
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> name_a bit_a
    regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> name_b bit_b
    if {$name_a ne $name_b} {
        return [string compare $name_a $name_b]
    }
    return [expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}]
}

suppress_message PPL 70
set unplaced [lmap bterm [$block getBTerms] {$bterm getName}]
foreach group $PIN_GROUPS {
    lassign $group side span patterns
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach name $unplaced {
            if {[string match $pattern $name] && $name ni $names} {
                lappend matched $name
            }
        }
        if {$matched eq {}} {
            error "floorplan: no port matches $pattern"
        }
        lappend names {*}[lsort -command bit_order $matched]
    }
    lassign [dict get $spans $span] from to
    set step [expr {($to - $from) / [llength $names]}]
    set layer [expr {$side in {west east} ? $IO_PLACER_H : $IO_PLACER_V}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    set unplaced [lmap name $unplaced {
        if {$name in $names} {
            continue
        }
        set name
    }]
    puts [format "floorplan: %3d pins on the %s side, %.2f um apart" [llength $names] $side $step]
}
if {$unplaced ne {}} {
    error "floorplan: ports in no pin group: $unplaced"
}

save_stage 2_1_floorplan
