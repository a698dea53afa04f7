# FLOORPLAN
# Provisional: derived by make GRADE=90 outline from the grade's synthesis of the RTL as it stands (41,772 cells,
# 424,378 um2 as scan twins, with the macros 45.98% of the core). It is frozen from the grade's first synthesis
# of its final RTL, by the same rule as the released outline.
set DIE_AREA {0 0 2846.48 1898.56}
set CORE_AREA {15.18 16.32 2831.30 1882.24}
