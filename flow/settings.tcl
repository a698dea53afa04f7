# SETUP
set DESIGN_NAME pru
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd
set TECH_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
set SC_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
set SRAM_CELL sky130_sram_2kbyte_1rw1r_32x512_8
set SRAM_DIR $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
# The flow reads a copy of the SRAM LEF with antenna gate areas on its inputs,
# which the kit's copy lacks. Its geometry is the kit's, so the checks outside
# the flow may read either.
set SRAM_LEF [expr {[info exists ::env(SRAM_LEF)] ? $::env(SRAM_LEF) : "$SRAM_DIR/lef/$SRAM_CELL.lef"}]
set ADDITIONAL_LEFS [list $SRAM_LEF]
set LIB_DIR $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
# The SRAM view is the kit's with the read data's hold after the rising edge of clk1 (flow/flow.mk). A script run
# without it gets no library list, so it stops where it would time.
if {[info exists ::env(SRAM_LIB_VIEW)]} {
    set SRAM_LIB $::env(SRAM_LIB_VIEW)
    set SLOW_LIB_FILES [list $LIB_DIR/sky130_fd_sc_hd__ss_100C_1v60.lib $SRAM_LIB]
    set FAST_LIB_FILES [list $LIB_DIR/sky130_fd_sc_hd__ff_n40C_1v95.lib $SRAM_LIB]
}
set DONT_USE_CELLS {*probe* *lpflow*}
set POWER_NET VPWR
set GROUND_NET VGND
# Synchronizer stages locked in place through the clock tree step and the repair after global routing (1), or only
# through the placement's legalization (0). On revision B's 90 MHz record layout the repair behind the tree moved
# four pairs of stages 5.4 to 9.1 um apart, and the 75 MHz record layout, made with 0, kept every pair together.
set SYNCHRONIZERS_HELD 0
set CELL_PAD_CONB 1                      ;# sites either side of conb_1, before every legalization
set RCX_DIR $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set RCX_RULES {ss max ff min}            ;# extraction rules of each timing corner
set RCX_CUT_RESISTANCE {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}   ;# ohms a cut, as sign-off extracts

# FLOORPLAN
# The outline was frozen with the RTL at 46% utilization of the core by the cells, counted as their scan twins,
# and the macros, at a width of 1.5 times the height and with margins of 15 um rounded up to the site grid.
set DIE_AREA {0 0 2829.46 1887.68}
set CORE_AREA {15.18 16.32 2814.28 1871.36}
set CORE_UTILIZATION 46                  ;# planned at the freeze, within 1 point
set PLACE_SITE unithd
set MACRO_PLACE_HALO 20
set MACRO_CHANNEL 100                    ;# west of, between and east of the columns
# Soft, west of the spine macro's column and across its channels' mouths. At 40 um revision B's first layout
# overflowed by 1 track where the first channel leaves the spine, as the 90 MHz grade's lanes did.
set MOUTH_BLOCKAGE 60
# Soft, in the first column's rows at the north end of the first channel's east mouth: width and height in um, or
# none. Wires of the lanes and the correction NCO turn there between the channel and the column.
set MOUTH_CORNER {}
# Soft, in the first channel north of the spine, between the halos of the two north macros: height in um, or 0.
# Wires from the spine go north there along the macros' south faces.
set CHANNEL_NORTH 0
set MACRO_EDGE_GAP 70                    ;# outer rows from the core's north and south edges
set MACRO_TOP_GRID {6.9 0.8}             ;# top edges this far above a multiple of the pitch
set WEST_REGION_MIN 200
set MACRO_COLUMNS {
    {u_lane_r1_re u_lane_r1_im}
    {u_lane_hv_re u_lane_hv_im}
    {u_lane_hh u_lane_vv}
}
set MACRO_SPINE u_prev_h                 ;# at the spine's west end, read port north
set MACRO_READ_PIN dout1
set MACRO_WRITE_CONTROL_PIN clk0         ;# port 0 controls face the west region
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE 14
set ROW_MIN_WIDTH 14                     ;# shorter rows would get no tap
set IO_PLACER_H met3
set IO_PLACER_V met2
set PIN_CORNER_CLEARANCE 30

# Pin groups: side, span along it, port patterns in order
set PIN_GROUPS {
    {west  spine        {rx_h_i* rx_h_q* clk_rx rx_v_i* rx_v_q* rx_valid rx_burst rx_dwell}}
    {east  spine        {mo_data* mo_gate* mo_valid mo_ready}}
    {south west_region  {ahb_hsel ahb_hwrite ahb_hready ahb_htrans* ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp}}
    {north channel_1    {rst_rx_n rst_fab_n clk_fab scan_in* clk_core scan_out* scan_clk test_mode scan_en rst_core_n}}
}

# PDN
set PDN_RAIL_WIDTH 0.48
set PDN_MET4 {1.6 27.14 13.57}           ;# width, pitch, offset
set PDN_MET5 {1.6 27.2 13.6}
set PDN_PIN_LENGTH 3.2                   ;# supply pins at both ends of every met5 strap

# PLACE
set PLACE_DENSITY 0.35                    ;# 0.5 and 0.6 overflowed east of the previous-H SRAM, 0.3 too
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 0
set PLACE_GUIDES {
    burst_guide   {u_burst}                    {15.18 1200 440 1871.36}
}
set GUIDE_TYPE INCLUSIVE
set PADDED_UNITS {u_corr_nco u_rot_h u_rot_v}
set UNIT_PADDING 1                      ;# sites either side, in global placement
set DRIVER_CELL sky130_fd_sc_hd__clkinv_16
set DRIVER_PINS {addr0* addr1* wmask0*}
set DRIVER_MAX_DISTANCE 25
set DRIVER_INPUT_CELLS {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}   ;# in that order ahead of each driver
set DRIVER_SEARCH 40                     ;# window around each pin, in microns

# Spare cells for changes in metal only. Each kind takes the size that the synthesized netlists of both grades use
# most (inv_1, nand2_1, nor2_1, and2_1, or2_1, xor2_1, mux2_1, sdfrtp_1), the buffer the one that the globally placed
# netlists use most (buf_2, 635 and 732 of them), and the delay cell the flow's own hold cell.
set SPARE_CELLS {
    inverter sky130_fd_sc_hd__inv_1
    nand2    sky130_fd_sc_hd__nand2_1
    nor2     sky130_fd_sc_hd__nor2_1
    and2     sky130_fd_sc_hd__and2_1
    or2      sky130_fd_sc_hd__or2_1
    xor2     sky130_fd_sc_hd__xor2_1
    mux2     sky130_fd_sc_hd__mux2_1
    buffer   sky130_fd_sc_hd__buf_2
    delay    sky130_fd_sc_hd__dlygate4sd3_1
    diode    sky130_fd_sc_hd__diode_2
    flop     sky130_fd_sc_hd__sdfrtp_1
}
set SPARE_TIE_CELL sky130_fd_sc_hd__conb_1
set SPARE_TIE_FANOUT 24                  ;# inputs on one tie cell, which keeps each tie net within a few rows
set SPARE_DOMAINS {
    core u_clk_core_mux.u_mux u_rst_core_sync
    fab  u_clk_fab_mux.u_mux  u_rst_fab_sync
    rx   u_clk_rx_mux.u_mux   u_rst_rx_sync
}

# Reserve for changes not yet known, in cells of each kind for every 10,000 cells of the design after global
# placement, spread over the units by their cells. The flops are shared between the domains by their registers, with
# at least SPARE_FLOP_MIN in each, and then over each domain's units.
set SPARE_RESERVE {
    inverter 12 nand2 12 nor2 12 and2 8 or2 8 xor2 6 mux2 6 buffer 8 delay 4 diode 6 flop 10
}
set SPARE_FLOP_MIN 2

# Clusters for a drafted change, each at the centroid of its anchor registers: name, register pattern, count by kind,
# each kind twice what the draft takes from it. Revision B carries the reserve alone: release 1.3's clusters served
# ECO 1, whose function is now the design's own.
set SPARE_CLUSTERS {}

# Cells that a drafted change takes from each cluster. Placement stops if a region would keep less than half of a kind.
set SPARE_ECO_TAKE {}

# CLOCK TREE
# make names the speed grade's schedule; the released grade's is the default.
set SKEW_SCHEDULE [expr {[info exists ::env(SKEW_SCHEDULE)] && $::env(SKEW_SCHEDULE) ne ""
    ? [file normalize $::env(SKEW_SCHEDULE)] : [file join [file dirname [file normalize [info script]]] skew_schedule.tcl]}]

# The scan_clk trees are padded towards the middle of the latest tree (see the tree step). Pads only delay, and with
# the sized leaves the receive tree, the latest, lay above the widest tree's middle: aimed at that middle, scan_clk's
# skew at ss came to 0.604 ns against the clock report's 0.60 on revision B's first 75 MHz layout.
set SCAN_BALANCE_AIM latest

# ROUTE
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set MIN_CLK_ROUTING_LAYER met3
# Share of each layer's tracks that global routing leaves for pin access and detailed routing. At 0.45 and 0.35 on
# met1 and met2 it overflowed once every layer lost another 2%, in the burst analyzer's north-east corner, while
# detailed routing there filled 91% of what it can. At 0.40 and 0.30 it still had no overflow at a further 3%, and
# detailed routing stayed clean in the same time (see the route room check).
set GLOBAL_ROUTE_ADJUSTMENT {met1 0.40 met2 0.30 met3 0.1 met4 0.1}
set MACRO_FACE_REACH 30                  ;# congestion this close counts at the macro face
set GLOBAL_ROUTE_REPAIR 1
set GLOBAL_ROUTE_HOLD_MARGIN 0.1         ;# as in the tree step
set DIODE_CELL sky130_fd_sc_hd__diode_2
set ANTENNA_RATIO_MARGIN 30
set ANTENNA_ITERATIONS 5
set ROUTE_SETUP_GATE -0.1                ;# worst ss setup slack at global route that detailed routing needs
set DETAIL_ROUTE_TIME_LIMIT 3600         ;# seconds, then the route stops with its violations

# ECO
set ECO_SETUP_MARGIN 0.0
set ECO_ELECTRICAL_MARGIN 5              ;# percent below the slew and capacitance limits
set ECO_SCAN_BRANCH_CELL sky130_fd_sc_hd__buf_4   ;# takes a synchronizer stage's scan branch over a limit
set ECO_HOLD_CELL sky130_fd_sc_hd__dlygate4sd3_1
set ECO_HOLD_FALLBACK_CELL sky130_fd_sc_hd__buf_1
set ECO_HOLD_LIMIT 0.5                   ;# ns of hold miss that one delay cell mends at ff
set ECO_ANTENNA_ROUNDS 3
set ECO_CLOCK_BAND 0.15                  ;# ns either side of a scheduled target
set ECO_CLOCK_MARGIN 0.05                ;# ns inside the band that each scheduled pin keeps at ss and ff
set ECO_CLOCK_PAD_CELLS {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
# Tried, each with every pad, on the early tap of a gated pin that no listed pad keeps the margin inside its band
set ECO_CLOCK_TAP_CELLS {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
# Tried only for a pin that no listed pad keeps inside its band
set ECO_CLOCK_FALLBACK_CELLS {sky130_fd_sc_hd__clkbuf_16}
set ECO_GROUP_MARGIN 0.03                ;# ns inside its tolerance that a group at a zero target keeps at ss and ff
set ECO_GROUP_NODE_CELL sky130_fd_sc_hd__clkbuf_8   ;# hub cell that delays an early subtree, see eco.tcl

# Power recovery, ahead of the list of fixes. It is off: on the 75 MHz layout with the macro clock gates it resized
# 3,465 cells and saved 0.22 mW of 105.51 (sign-off power) for 0.70 ns of the worst setup slack at ss, which the
# next metal-only change needs more than the block needs that power.
set ECO_RECOVER_POWER 0                  ;# 0 keeps every size of the routed layout
set ECO_RECOVER_SHARE 90                 ;# percent of timed cells, those with the most setup slack, open to resizing
# The layout tool's timer and sign-off's have timed one path of the same layout 34 ps apart (release 1.3 record, section
# ECO 1 view timing), and the resized cells are legalized and their nets routed again after the recovery is timed.
set ECO_RECOVER_SETUP_MARGIN 0.1         ;# ns of setup at ss that the recovery leaves on every path
set ECO_RECOVER_HOLD_MARGIN 0.1          ;# ns of hold at ff, as in the tree step; an endpoint under it gets no worse
set ECO_RECOVER_ROUNDS 5                 ;# rounds in which cells that cross a bound take their sizes back

# FINISH
set FILL_CELLS {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set CELL_GDS $PLATFORM_DIR/gds/sky130_fd_sc_hd.gds
set SRAM_GDS $SRAM_DIR/gds/$SRAM_CELL.gds
set LAYER_TECH $PLATFORM_DIR/sky130hd.lyt
set FINAL_IMAGE_RESOLUTION 4            ;# microns a pixel

# VIEWS
set VIEW_CORNERS {
    ss_100C_1v60 {sky130_fd_sc_hd__ss_100C_1v60.lib max}
    tt_025C_1v80 {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
    ff_n40C_1v95 {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}

# GRADE
# A speed grade's own settings file, named by make, sets again only what differs from the values above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source [file join [file dirname [file dirname [file normalize [info script]]]] $::env(GRADE_SETTINGS)]
}
