Clock insertion trials
======================

The first clock trees on the placed floorplan missed the insertion caps at the slow corner, as design review finding
R11 expected. Four trees were routed and extracted (per-corner RC in the last three rows); no timing repair ran after
routing. Insertion and skew are in ns from the clock report.

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core ss (skew)
     - clk_core tt
     - clk_core ff
     - clk_rx ss
     - clk_fab ss
     - scan_clk ss
   * - Tree builder, all domains balanced to clk_core, one nominal RC set
     - 3.630 (0.384)
     - 2.039
     - 1.408
     - 3.688
     - 2.360
     - 4.088
   * - Same tree, per-corner RC
     - 3.759 (0.377)
     - 2.022
     - 1.349
     - 3.817
     - 2.442
     - 4.240
   * - Own inverter trunk on a double-width rule, gate copies per 48 registers within 400 um
     - 3.126 (0.616)
     - 1.739
     - 1.187
     - 3.021
     - 2.830
     - 3.915
   * - Same, gate copies kept above 16 registers
     - 3.840 (1.299)
     - 2.119
     - 1.414
     - 3.874
     - 2.087
     - 4.195
   * - Trunk, lockup latches beside their launching flop, pads at most 0.45 ns
     - 3.086 (0.594)
     - 1.718
     - 1.168
     - 2.904
     - 2.361
     - 3.193

Cause
-----

The latest clk_core sink in the first tree lay in the burst analyzer's lag-1 registers. Its path at ss was the mux
(0.43 ns), four clkinv_16 on about 3.1 mm of trunk (1.00 ns), six weak buffers within 10 um that the tree builder added
to balance the branches behind the clock gates (1.25 ns), the clock gate, which timing repair had shrunk to
sdlclkp_2 (0.45 ns), and the leaf buffers (0.47 ns). Gate copies that spread over up to 1 mm got deep leaf trees, and
every other branch was padded to match. clk_rx and scan_clk were late only because the tree builder balanced all
domains against each other for shift-mode hold.

Fix
---

Shift-mode hold across trees is now mended by hold buffers, since the chains cross trees only through lockup latches.
The trunk is built by the flow on met3 and met4 at double width and spacing, the tree builder works below the clock
gates only, and the gate copies each serve about 48 registers within 400 um. The clock muxes are mux2_8.

After the third attempt the trunk's hub inverter still drove eight clkinv_16 inputs (0.57 ns) and one leaf under a
CORDIC gate copy took 0.72 ns through a bufbuf_16, leaving clk_core 0.09 ns over its cap. On the placement of that
day the tree read 3.300 ns and 0.848 ns of skew at ss, because the tree builder still put three or four levels (0.8 to
1.03 ns) behind gates of 25 to 48 registers, and the balance pads ended on a faster cell than the step before.

The fourth attempt, on commits b2d9dd2, e91e8f3 and 97f159a, drives each clock gate's registers from one clkbuf_16
at their centre, makes the trunk's branch and hub nodes clkbuf_16 (a fifth of the input load), orders the pads by
delay, copies each gate for every 16 registers within 200 um (48 left 1,685 clock pins over sign-off's 150 ps at tt),
and aims the SRAM pads 0.06 ns (ss) and 0.02 ns (ff) late of the target, because routing speeds their wires.

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core ss (skew)
     - clk_core tt
     - clk_core ff
     - clk_rx ss
     - clk_fab ss
     - scan_clk ss
   * - Before the fourth attempt (same placement)
     - 3.300 (0.848)
     - 1.893
     - 1.310
     - 2.835
     - 2.173
     - 3.385
   * - Fourth attempt, final layout of commit 97f159a on sign-off's parasitics
     - 2.680 (0.363)
     - 1.533
     - 1.063
     - 2.562
     - 2.306
     - 2.889

Every clock and every scheduled group now meets its target at ss, tt and ff (runs/final_signoff.rst). The cost was
3.5% more cell area (648 gate copies, 710 leaf buffers). The latest SRAM pin at ff lies at -0.009 ns, only 0.009 ns
inside the late edge of its band (-0.15 ns plus 0.15 ns), so a new placement can tip it over.
