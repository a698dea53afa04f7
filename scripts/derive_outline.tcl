source [file join [file dirname [info script]] .. flow settings.tcl]

# SIZING RULE
set aspect_ratio 1.5                     ;# die width over height, long side east-west
set margin 15                            ;# microns from die to core, rounded up to the site grid

if {![info exists ::env(OUTLINE_NETLIST)] || ![file readable $::env(OUTLINE_NETLIST)]} {
    error "derive_outline: OUTLINE_NETLIST must name a readable synthesized netlist"
}

# NETLIST
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
    read_liberty $lib
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $DESIGN_NAME
set db [ord::get_db]
set block [ord::get_db_block]

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# AREA
# Every flop counts as its scan twin, as in the floorplan stage, so that the utilization holds after the swap.
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr macros
        continue
    }
    if {[regexp {^(.*__)(e?df[a-z]+)_[0-9]+$} [$master getName] -> library base]} {
        set twin [$db findMaster ${library}s${base}_1]
        if {$twin eq "NULL"} {
            error "derive_outline: [$master getName] has no scan twin ${library}s${base}_1"
        }
        set master $twin
        incr flops
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
}
if {$cells == 0 || $macros == 0} {
    error "derive_outline: the netlist holds $cells cells and $macros macros"
}

foreach library [$db getLibs] {
    set site [$library findSite $PLACE_SITE]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# OUTLINE
# Margins on the site grid. With core height H and width W = r H + c, where c = 2 (r my - mx), the die has the
# aspect ratio r, and W H is the core area that the utilization asks for.
set margin_x [expr {ceil($margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($margin / $row_height - 1e-6) * $row_height}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
set c [expr {2.0 * ($aspect_ratio * $margin_y - $margin_x)}]
set core_height [expr {(-$c + sqrt($c * $c + 4.0 * $aspect_ratio * $core_area)) / (2.0 * $aspect_ratio)}]
set core_width [expr {$aspect_ratio * $core_height + $c}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "derive_outline: %d cells of %.0f um2 (%d flops as scan twins), %d macros of %.0f um2" \
    $cells $cell_area $flops $macros $macro_area]
puts [format "derive_outline: core %.2f x %.2f um at %.2f%% utilization, die %.2f x %.2f um, aspect %.4f, %.0f um2" \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]
puts [format "set DIE_AREA {0 0 %.2f %.2f}" $die_width $die_height]
puts [format "set CORE_AREA {%.2f %.2f %.2f %.2f}" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
