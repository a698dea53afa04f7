# FLOORPLAN
# The outline was frozen with the grade's RTL at 46% utilization of the core by its cells, counted as their scan
# twins (43,852 cells, 456,120 um2), and the macros, by the released rule.
set DIE_AREA {0 0 2864.88 1909.44}
set CORE_AREA {15.18 16.32 2849.70 1893.12}
# The grade's three-stage lanes crowd the mouths of the first channel, where global routing overflowed by 3 tracks
# (2 at the west face of the hv_re SRAM) behind the released 40 um of soft blockage. 60 um routes clean.
set MOUTH_BLOCKAGE 60

# PLACE
# The grade's burst analyzer holds 119,343 um2 of cells, 18% more than the released one, which overflowed global
# routing inside the released guide (12 tracks), and by 1 track at the released density of 36%. The guide is grown
# south to 32% and reaches the grade's core edge.
set PLACE_GUIDES {
    burst_guide   {u_burst}                    {15.18 1000 440 1893.12}
}
