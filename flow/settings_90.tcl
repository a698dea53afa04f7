# SETUP
# The repair behind the clock tree moved four pairs of the grade's synchronizer stages 5.4 to 9.1 um apart on
# revision B's record layout.
set SYNCHRONIZERS_HELD 1

# FLOORPLAN
# The outline was frozen with the grade's RTL at 46% utilization of the core by its cells, counted as their scan
# twins (43,852 cells, 456,120 um2), and the macros, by the released rule.
set DIE_AREA {0 0 2864.88 1909.44}
set CORE_AREA {15.18 16.32 2849.70 1893.12}
# The grade's three-stage lanes crowd the mouths of the first channel, where global routing overflowed by 3 tracks
# (2 at the west face of the hv_re SRAM) behind the released 40 um of soft blockage. 60 um routes clean.
set MOUTH_BLOCKAGE 60
# The grade's last routing room lay in the column's first 40 um east of that mouth, in the 90 um below the north
# macro, where the lanes' wires to the west SRAMs and the correction NCO's wires turn out of the channel and the
# cells' pins leave 11 to 16 horizontal tracks a global routing cell (19 in the empty halo above them). Placement is
# kept out of that corner, so that its tracks carry the wires.
set MOUTH_CORNER {50 100}
# Without it global routing overflowed by 8 to 12 tracks, 1 or 2 a gcell edge, on the vertical tracks of the first
# channel from 5 um below to 15 um above the north macros' south faces, where placement had put cells of the lanes
# between the macros' halos.
set CHANNEL_NORTH 40

# PLACE
# The grade's burst analyzer holds 119,343 um2 of cells, 18% more than the released one, which overflowed global
# routing inside the released guide (12 tracks), and by 1 track at the released density of 36%. The guide is grown
# south to 30% and reaches the grade's core edge. From 1000 um up it left the route room check a cut of 2%, with the
# last tracks in its north part, and from 950 um up 6%.
# The receive FIFO is guided into the west region's rows below that guide, at the receive pins. Left free there,
# global placement split every FIFO entry and put 55% of the storage flops north of the previous-H SRAM, and 93 of
# the FIFO's nets crossed the west channel's mouth and the burst analyzer's south rows, where global routing
# overflowed.
set PLACE_GUIDES {
    burst_guide   {u_burst}                    {15.18 950 440 1893.12}
    fifo_guide    {u_rx_fifo}                  {15.18 480 400 950}
}

# CLOCK TREE
# Placement left the receive mux below the north clock pins, 1.2 mm east of the clk_rx pin and 0.9 mm past the
# receive FIFO, so clk_rx ran 1.7 mm east into the mux and 1.5 mm back west before its hub (3.228 ns at ss). The tree
# step moves the mux to the spine's west end, north of the previous-H SRAM, between the two pins. Nearer the FIFO
# clk_rx gains a little more, but what comes off the clk_rx feed goes onto scan_clk's, and scan_clk's receive tree
# already sets its insertion.
set RECEIVE_MUX_LOCATION {600 1250}
# With the mux there the receive tree is no longer the widest, and padding towards the widest tree's middle left
# scan_clk 0.682 ns of skew at ss. The grade aims at the latest tree's middle.
set SCAN_BALANCE_AIM latest
