PRU Integration Notes
=====================

These notes give the PRU's floorplan, clocking and port timing as the chip integration sees them, and derive the main
sizes and margins. The function and the ports are in the PRU Specification and the PRU Interface Specification.

Floorplan
---------

The block is a rectangle of 1.5 to 1, long side east-west. Seven SRAM macros (683.1 x 416.54 um each, 1.99 mm2 in all)
and about 0.45 mm2 of standard cells with their scan flops fill 46% of the core at the floorplan:

* core area = (0.45 + 1.99) / 0.46 = 5.3 mm2, so the core is about 2.82 x 1.88 mm;
* the six accumulator SRAMs stand in two rows of three in the east, with a 100 um channel west of, between and east
  of the columns: 3 x 683.1 + 4 x 100 = 2,449 um, which leaves about 370 um for the west region;
* the north row sits 70 um below the core's north edge and the south row 70 um above its south edge, so the spine
  between them is 1,880 - 2 x (70 + 416.5) = 907 um high.

The flow computes the outline from the synthesized netlist at every run. It prints the figures that it used, and the
run records in runs/ hold them.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West, at the receive pins
     - Input FIFO, burst analyzer, tracker, NCO, rotators
   * - South-west corner, under the AHB pins
     - Register slave and the configuration crossing
   * - Spine, between the SRAM rows
     - Each lane's product, read capture, add and write-back along its SRAM's read face; the previous-H SRAM at the
       spine's west end
   * - East end of the spine
     - Output stage, at the moment-output pins

Columns from west to east hold the lag-1 lanes (r1_re north, r1_im south), the cross lanes (hv_re north, hv_im south)
and the power lanes (hh north, vv south). Each macro faces its read port (dout1) towards the spine, with orientations
N, FN, S or FS only, so that its met4 supply straps run north-south under the met5 straps. Halos are 20 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
   * - West
     - ``rx_*`` (59) and ``clk_rx`` beside them
   * - East
     - ``mo_*`` (203)
   * - South
     - ``ahb_*`` (86)
   * - North
     - ``clk_core``, ``clk_fab``, ``scan_clk``, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Power
-----

Standard cells have met1 rails and met4 straps. Met5 straps run east-west across the whole die and over the macros,
joined to each macro's met4 supply pins. The block is fed at both ends of every met5 strap on the east and west edges,
as the chip's ring will feed it. The static drop budget is 3% of the supply on each rail with each SRAM at 8 mW; the
chip's own drop to the block's edge comes on top of this and is the integrator's.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Insertion cap (ns)
   * - ``clk_core``
     - 13.333
     - 0.4 / 0.05
     - 3.0, offsets included
   * - ``clk_rx``
     - 20.0
     - 0.6 / 0.05
     - 3.5
   * - ``clk_fab``
     - 16.666
     - 0.6 / 0.05
     - 3.5
   * - ``scan_clk``
     - 50.0
     - 1.0 / 0.05
     - 3.5

The three functional clocks are asynchronous to each other. Every crossing between them goes through a synchronizer,
a Gray-coded pointer or count, or data held under a synchronized request, and is bounded by a maximum delay of one
``clk_core`` period (13.333 ns) with its hold check cut.

``clk_core`` enters on the north edge above the centre of its sinks. The wire from the pin to the far lanes costs about
1.3 ns at the slow corner, and the mux, clock gate and leaf buffer about 1.0 ns more, which leaves little room under
the 3.0 ns cap that the moment estimator and fabric bridge share. No register group is scheduled late for that reason.
The SRAM clock pins are scheduled slightly early: their read data comes after the falling edge, and the early clock
gives the reads the time that the address and write paths into the same macros can spare. An offset built from cells
scales about 2.7 times from the fast to the slow corner, so every offset stays within about 0.45 ns to meet one target
within 0.15 ns at every corner. The loops (NCO accumulator, tracker state, burst integrators) and every port register
take no offset. The schedule is one file in the flow, which names each group by query, its target and its reason.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Target (ns)
     - Why
   * - SRAM clock pins (clk0, clk1 of all seven macros)
     - ``clk_core``
     - -0.15
     - The reads gain what the address and write paths can spare; the placed floorplan gave 0.34 ns at ss against
       0.11 ns at ff for the same pads, so only a small target meets 0.15 ns at every corner
   * - Correction accumulator, tracker, burst analyzer
     - ``clk_core``
     - 0
     - Single-cycle loops
   * - Moment-output and AHB port registers
     - ``clk_core``, ``clk_fab``
     - 0
     - Port budgets count from the mean clock arrival
   * - Receive port registers
     - ``clk_rx``
     - 0
     - Inputs are timed against the ``clk_rx`` pin

Each clock tree is built by the flow as its own trunk, from the domain's clock mux through clkbuf_16 branch and hub
nodes on a double-width, double-spacing rule on met3 and met4, to the clock gates. Each clock gate is copied for
every 16 of its registers within 200 um, and each copy drives one clkbuf_16 at the centre of its registers; free
registers are grouped the same way. Balance pads of up to about 0.45 ns even out the leaves. The SRAM clock pins hang
on the tree net that comes nearest to each pin, padded to the target; the pads aim 0.06 ns (ss) and 0.02 ns (ff)
later than the target, because routing makes their wires faster than the placement estimate. The domains are not
balanced against each other: scan chains cross trees only through lockup latches, and the remaining shift-mode hold
paths between trees get hold buffers.

In shift mode every domain runs on ``scan_clk`` through its own mux, so skew is held within each mux's tree, and the
spread between the trees is reported but not limited; the lockup latches make the chains tolerant of it.

Test
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every flip-flop runs on ``scan_clk`` through its domain's clock mux,
and the reset synchronizers pass the reset ports straight through. Eight scan chains are stitched by location after
the first global placement, with a lockup latch wherever a chain passes from one clock tree to another.

Layout flow
-----------

The flow in flow/ runs one stage per file and saves a database after each. Choices that an integrator may meet:

* Each SRAM address and mask pin has a clkinv_16, driven by a buf_12, fixed beside it at the floorplan (at most
  24.2 um away). The macro's 0.04 ns transition limit is measured from 10 to 90% and the cells' from 20 to 80%, so
  the pins read 0.044 to 0.052 ns at ss; they are listed in the sign-off configuration as pins that no cell meets.
* The flow's copy of the SRAM LEF gives every input pin an antenna gate area of 0.06 um2, since the kit's LEF states
  none, and antenna repair then protects the nets into the macros.
* Every port that switches has a buffer, inserted at placement.
* Timing is repaired after the tree and again at global routing, with a hold margin of 0.1 ns.
* Global routing may end up to 2 tracks over the adjusted capacity on an edge and 60 in all, where every such edge
  still has free tracks; detailed routing must then finish with no violation.
* The ECO stage takes its fixes from sign-off's own timing and electrical tables of the routed layout, and leaves
  hold misses over 0.5 ns to the report.
* The hand-off LEF closes every used layer over the die except at the pins.
