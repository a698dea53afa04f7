set limit_pct 8.0

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "hold_area: $name is not set" }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} { error "hold_area: cannot read $path" }
  return $path
}

set platform [setting PLATFORM_DIR [setting FLOW_HOME]/platforms/sky130hd]
read_lef [need_file [setting HOLD_AREA_TECH_LEF $platform/lef/sky130_fd_sc_hd.tlef]]
read_lef [need_file [setting HOLD_AREA_CELL_LEF $platform/lef/sky130_fd_sc_hd_merged.lef]]
read_lef [need_file [setting PDK_ROOT]/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef]
read_def [need_file [setting HOLD_AREA_DEF]]

# Hold repair names each buffer it inserts hold<N>. A cell under that name that is not a buffer or delay cell means
# the naming has changed, and the count could not be trusted. Delay cells under other names are counted too, since
# nothing else in the flow uses them.
# Spare cells, the delay cells among them too, are provision for later changes and stay out of both areas.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set other_count 0
set spare_count 0
set spare_area 0.0
set strangers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$} [$master getName]]} {
      lappend strangers "[$inst getName] ([$master getName])"
      continue
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  } elseif {[regexp {__(dlygate|dlymetal)} [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr other_count
  }
}
if {[llength $strangers]} { error "hold_area: cells named like hold buffers are no buffers: [lrange $strangers 0 9]" }
if {$cell_area <= 0} { error "hold_area: the layout has no standard cells" }

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_area: %d hold buffers and %d other delay cells, %.1f um2 of %.1f um2 standard-cell area (%.2f%%, limit %.0f%%)" \
        $hold_count $other_count $hold_area $cell_area $share $limit_pct]
puts [format "hold_area: %d spare cells of %.1f um2 left out of both areas" $spare_count $spare_area]
if {$share >= $limit_pct} {
  puts "hold_area: FAILED"
  exit 1
}
exit 0
