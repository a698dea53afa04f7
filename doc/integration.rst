PRU Integration Notes
=====================

These notes give the PRU's floorplan, clocking and port timing as the chip integration sees them, and derive the main
sizes and margins. The function and the ports are in the PRU Specification and the PRU Interface Specification.

Measured figures are marked with the run they come from. Tables whose caption names no run give the release 1.2.1
record run of commit 75937e6 (a whole sign-off run with ``--record``) and the project's scripts on that layout; the
IR drop, clock arrival, port budget, scan chain and hold-buffer tables give release 1.5 (the 75 MHz record layout of
90e1833, as rebuilt by the release run on eb54470). The 90 MHz grade's figures come from its own record runs (section
The 90 MHz grade). The spare cells have a section of their own. CTRL[1] CORR_BYPASS, which
release 1.3 wired into its bases in metal as ECO 1, is part of the RTL from revision B on (section Correction bypass).
Revision B also gates the clock of every SRAM port and sizes the clock leaves for their load. The sections Macro
clock gating, Power and Hand-off view changes against release 1.3 describe revision B and take their figures from the
release 1.4 record runs (runs/release_1.4.rst).

Floorplan
---------

The block is a rectangle of 1.5 to 1, long side east-west. Seven SRAM macros (683.1 x 416.54 um each, 1.99 mm2 in all)
and about 0.45 mm2 of standard cells with their scan flops fill 46% of the core at the floorplan:

* core area = (0.45 + 1.99) / 0.46 = 5.3 mm2, so the core is about 2.82 x 1.88 mm;
* the six accumulator SRAMs stand in two rows of three in the east, with a 100 um channel west of, between and east
  of the columns: 3 x 683.1 + 4 x 100 = 2,449 um, which leaves about 370 um for the west region;
* the north row sits 70 um below the core's north edge and the south row 70 um above its south edge, so the spine
  between them is about 1,855 - 2 x (70 + 416.5) = 882 um high. The rows keep their top edges 0.8 um above a
  multiple of 6.9 um, which routes cleanly, so the floorplan check measures the north row 69.7 um and the south row
  64.7 um from the core's edges, and the spine 888 um high.

The outline was fixed when the RTL was frozen. The die is 2,829.46 x 1,887.68 um (5.341 mm2, ratio 1.4989) around a
core of 2,799.10 x 1,855.04 um, and the flow fails its floorplan check if it moves.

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

Every signal pin is a 0.14 um (met2) or 0.3 um (met3) wide rectangle that touches its edge of the die. The supply pins
are the ends of the met5 straps on the east and west edges.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
   * - West
     - met3
     - ``rx_*`` (59) and ``clk_rx`` beside them
   * - East
     - met3
     - ``mo_*`` (203)
   * - South
     - met2
     - ``ahb_*`` (86)
   * - North
     - met2
     - ``clk_core``, ``clk_fab``, ``scan_clk``, ``rst_*``, ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
   * - East and west
     - met5
     - ``VPWR``, ``VGND``

Power grid
----------

Standard cells have met1 rails and met4 straps. Met5 straps run east-west across the whole die and over the macros,
joined to each macro's met4 supply pins. The block is fed at both ends of every met5 strap, which are its supply pins
(136 for ``VPWR`` and 136 for ``VGND``) on the east and west edges, and the chip's ring must reach every one of them.

The requirement allows a static drop of 3% of the supply on each rail, with each SRAM at 8 mW. The drops of the levels
add, so what the block uses is no longer available to the chip's grid between its pads and the block's pins. Sign-off
measured the block with ideal supplies on all its pins.

.. list-table:: Static IR drop at 1.8 V (release 1.5, release run of eb54470)
   :header-rows: 1

   * - Rail
     - Block's drop
     - Left for the chip grid
     - Worst point
   * - ``VPWR``
     - 0.325% (5.86 mV)
     - 2.67% (48.1 mV)
     - ``u_lane_hv_im.u_sram.u_macro``
   * - ``VGND``
     - 0.324% (5.83 mV)
     - 2.68% (48.2 mV)
     - ``u_lane_hv_re.u_sram.u_macro``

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
scales with them from the fast to the slow corner (the SRAM clock offset about four times), so every offset stays
within about 0.4 ns to meet one target within 0.15 ns at every corner. The loops (NCO accumulator, tracker state,
burst integrators) and every port register take no offset. The schedule is one file in the flow, which names each
group by query, its target and its reason.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Target (ns)
     - Why
   * - SRAM clock pins (clk0, clk1 of all seven macros)
     - ``clk_core``
     - -0.12
     - The reads gain what the address and write paths can spare. The pins follow the target at every corner, and
       of the targets tried on the routed layouts (-0.15, -0.12 and -0.09 ns) this one leaves the latest pin at ff
       the most room inside its band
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
registers are grouped the same way. Balance pads even out the leaves: 315 of them in the 75 MHz layout of release
1.5. The SRAM clock pins hang on the tree net that comes nearest to each pin, padded to the target;
the pads aim 0.06 ns (ss) and 0.02 ns (ff) later than the target, because routing makes their wires faster than the
placement estimate. On the routed layout the ECO stage swaps the pad of any SRAM clock pin left less than 0.05 ns
inside its band at ss or ff, and, for a gated pin that no pad brings there, tries its early tap in smaller sizes. In
the 75 MHz record run of release 1.5 it swapped three pads (``u_lane_r1_im`` clk0 and ``u_lane_r1_re`` clk0 to
clkdlybuf4s25_2, ``u_prev_h`` clk1 to clkdlybuf4s18_2) and two early taps (``u_lane_hv_re`` clk1 to clkinv_4,
``u_lane_vv`` clk1 to clkinv_8), after it had given three hubs clkbuf_8 for the burst analyzer's mean (section Clock
arrival). The functional
domains are asynchronous and are not balanced against each other.

From revision B on, each leaf buffer behind a clock gate and each free cluster buffer takes the smallest of clkbuf_4,
clkbuf_8 and clkbuf_16 that keeps its registers' clock slew under 0.15 ns at ss. Each SRAM clock pin hangs behind its
own port clock gate on an early tap (section Macro clock gating).

In shift mode ``scan_clk`` reaches every flip-flop through the three domains' muxes, and it is one domain, held to the
same 0.6 ns skew over all its flip-flops. The three trees differ in latency, so ``scan_clk`` takes delay cells on the
scan input of each early mux, sized at ss to bring the middle of that tree's arrivals to the middle of a reference
tree. The functional clocks pass the muxes' other input and see none of it. The 75 MHz grade takes the widest tree,
here the core tree, whose middle lies within 0.1 ns of the latest tree's; with the receive tree as reference, which
the 90 MHz grade needs, this grade's layout overflowed global routing by one track. The fabric mux has one delay cell (clkdlybuf4s18_2), and the core and receive muxes have none. The skew of ``scan_clk``
over all 5,937 scan flops is 0.474 ns at ss, 0.326 ns at tt and 0.252 ns at ff, against 0.644, 0.365 and 0.240 ns in
release 1.0, and all of it is the core tree's own skew. Scan chains still cross trees only through lockup latches.
The shift-mode hold repair of the tree step inserted 37 buffers, where it inserted 54 before the balance. The worst
shift-mode hold path at ff, a crossing from the core to the fabric domain that shift mode times on one clock, has
+0.017 ns (release 1.0: +0.076).

Clock arrival
~~~~~~~~~~~~~

The integrator balances ``clk_core`` at the block's pin against the moment estimator and the fabric bridge, which share
the clock. The mean arrival at the block's registers is what the port budgets count from, so it is the figure to match
at the other end of each interface. The latest arrival is the insertion, SRAM clock pins included, and the skew is the
spread within each domain without the scheduled offsets.

.. list-table:: Clock arrival after the pin in ns (75 MHz record run of commit 90e1833, sign-off's parasitics)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Latest
     - Skew
   * - ``clk_core``
     - ss / tt / ff
     - 2.727 / 1.537 / 1.058
     - 2.934 / 1.703 / 1.198
     - 0.448 / 0.319 / 0.254
   * - ``clk_rx``
     - ss / tt / ff
     - 2.751 / 1.556 / 1.055
     - 2.858 / 1.617 / 1.097
     - 0.229 / 0.132 / 0.090
   * - ``clk_fab``
     - ss / tt / ff
     - 2.134 / 1.206 / 0.822
     - 2.234 / 1.262 / 0.862
     - 0.271 / 0.176 / 0.131
   * - ``scan_clk`` (shift mode)
     - ss / tt / ff
     - 2.753 / 1.550 / 1.062
     - 2.975 / 1.728 / 1.214
     - 0.448 / 0.319 / 0.267

The mean is over every register of the clock, and the three figures come from the clock report
(scripts/clock_report.tcl) on sign-off's parasitics of the record run. The skew of ``scan_clk`` is over all its
flip-flops, across the three trees. The achieved skew schedule of the same layout, each group against its target at
ss, tt and ff, is runs/skew_schedule_achieved.rst, and each scheduled pin with its path is
runs/skew_schedule_pins.rst. There the SRAM clock pins reach means of -0.136 ns (ss), -0.088 ns (tt) and -0.069 ns
(ff) against their target of -0.12 ns, every pin inside its band of 0.15 ns at every corner (least 0.026 ns, at ss),
and the burst analyzer's registers reach a mean of +0.113 ns at ss. To bring that mean inside its tolerance the ECO
stage gave the hubs of the three earliest subtrees (``clk_core_hub_6``, ``_5`` and ``_2``) clkbuf_8 in place of
clkbuf_16, and the early taps of ``u_lane_hv_re`` clk1 and ``u_lane_vv`` clk1 clkinv_4 and clkinv_8.

Macro clock gating
------------------

From revision B on, the clock of each SRAM port passes a clock gate of its own in the SRAM wrapper, enabled in exactly
the cycles that select the port (PRU Specification, section SRAM port clocks). The seven macros have 14 such gates.
Each gated pin keeps the schedule of the SRAM clock pins, -0.12 ns from the ``clk_core`` register mean and within
0.15 ns of it at ss, tt and ff after routing.

.. list-table:: Clock path of each SRAM clock pin
   :header-rows: 1

   * - Stage
     - Cells
     - Placement
   * - Trunk
     - Core clock mux, root, hub and branch nodes (clkbuf_16), inverting taps (clkinv_16)
     - As for the registers of ``clk_core``
   * - Early tap
     - clkinv_8 (``clock_early_tap_N``)
     - On the inverted tree net nearest the pin that arrives 0.55 to 1.2 ns ahead of the pin's aim at ss, one for
       each gated pin
   * - Port clock gate
     - sdlclkp_4, ``u_write_gate`` for ``clk0`` and ``u_read_gate`` for ``clk1`` of the pin's wrapper
     - Where its tree net comes nearest the pin
   * - Offset pad
     - clkbuf_1, 2, 4 or 8, or clkdlybuf4s18_2, 25_2 or 50_2 (``clock_offset_pad_N``), and clkbuf_16 where the ECO
       stage finds no other cell that keeps the pin inside its band
     - Beside the gate, driving the macro pin alone
   * - Macro pin
     - ``clk0`` (write port) or ``clk1`` (read port)
     -

The gate is slower than the pad that it would replace and spreads more from ff to ss (about 2.9 times, against 2.3
for a clock buffer), so it cannot take a pad's place. The tree step hangs each gate at least a gate delay higher
than a pad alone would hang, on the pin's own early tap or on another tree net that carries the clock upright and
leaves the gate at least 0.3 ns at ss. It tries the six nearest such nets with every pad cell and keeps the pair that comes
nearest the pin's aim at every corner, so the schedule budgets the gate's spread. No pin hangs on another pin's early
tap. On the routed layout the ECO stage swaps the offset pad behind the gate of any pin left less than 0.05 ns
inside its band at ss or ff. The pins are early, so the 3.0 ns insertion cap is not touched.

The gate latches its enable while its clock is low. Its clock edge comes earlier than the registers' by the pin's
offset and the delays of the gate and its pad, so an enable path has that much less of the period than a register
path. Every enable is a registered flag, or for a lane's read port one AND and OR of registered flags.

FIGURE: worst setup slack at ss into the port clock gate enables, both grades

FIGURE: SRAM clock pins behind their gates at ss, tt and ff, both grades (mean offset and least room inside the band)

FIGURE: worst hold slack at ff into each port of the macros, both grades, beside release 1.3's

In shift mode ``scan_en`` opens both gates of every wrapper, so the macros take every edge of ``scan_clk`` through
the core tree, as they did in release 1.3, and their pins are timed in shift mode as before. A scan load can write the
memories.

For the chip integration:

* Do not treat the macro clock pins as ungated. The block's power on a workload follows the share of core cycles that
  select each port, and between pulses the macros take no clock edge. A chip power estimate that clocks every macro
  pin in every cycle overstates the block. The workload's figure holds for the workload's share of selected cycles,
  and a workload with more gates per pulse draws more.
* Hold ``scan_en`` low in functional mode. Sign-off judges functional mode with it at 0, and with it at 1 every macro
  gate and every datapath clock gate passes every edge.
* Do not reuse release 1.3's power figures for revision B, nor revision B's for release 1.3 silicon. The two differ
  below the first metal.

Port timing
-----------

Every input is driven by a sky130_fd_sc_hd__buf_4 and every output loads 10 fF in the constraints. The budgets below
are the external delays that the constraints allow, and the slack is what the routed block leaves on top of them at
its worst path of the interface, in either direction. The moment-output and AHB budgets count from the mean arrival
of their clock at the block's registers (the table above), so the integrator times the other end from that arrival.
The receive inputs are timed against the ``clk_rx`` pin, since the downconverter launches its data with that clock.

.. list-table:: Port budgets and slack in ns (release 1.5, own worst-path check of the release build of eb54470)
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Counted from
     - Setup slack at ss
     - Hold slack at ss / ff
   * - Receive (``rx_*``)
     - ``clk_rx``
     - input 9.0 max, 0.0 min
     - ``clk_rx`` pin
     - 6.104
     - 1.882 / 0.522
   * - Moment output (``mo_*``)
     - ``clk_core``
     - output 5.3, ``mo_ready`` input 6.0
     - mean arrival
     - 1.917
     - 1.002 / 0.312
   * - AHB-Lite (``ahb_*``)
     - ``clk_fab``
     - input 7.5, output 8.3
     - mean arrival
     - 2.999
     - 0.613 / 0.129
   * - Scan (``scan_in``, ``scan_out``, shift mode)
     - ``scan_clk``
     - input 20.0, output 20.0
     - mean arrival
     - 22.362
     - 1.387 / 0.412

The worst moment-output path runs from ``mo_ready`` to the enable of an output-buffer clock gate. The slack comes from
scripts/worst_paths.tcl, whose whole-design figures equal sign-off's.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain, and each must stay low for
at least 100 ns (five ``clk_rx`` cycles) so that it reaches every synchronizer that takes it. The PRU Interface
Specification, section Resets, gives the full behaviour. At the ports a reset of one domain alone does this:

.. list-table::
   :header-rows: 1

   * - Reset
     - At the ports
   * - ``rst_core_n``
     - ``mo_valid`` is low from the first ``clk_core`` edge of the reset, and words in the output FIFO are lost. No
       receive sample is taken. The first dwell after the reset sends nothing. AHB accesses go on.
   * - ``rst_rx_n``
     - No receive sample is taken or counted. The pulse in progress is dropped and pulses are ignored until one carries
       ``rx_dwell``. The moment output and AHB go on.
   * - ``rst_fab_n``
     - ``ahb_hreadyout`` is low from the first ``clk_fab`` edge of the reset, so a transfer to the PRU waits. Transfers
       sampled at the first two ``clk_fab`` edges after the release get the ERROR response. The configuration returns
       to its reset values at the next dwell start. The receive input and moment output go on.

Every synchronizer's stages stand side by side in the layout, and each net between two stages joins the two flops
alone, with one scan input as its only other load. No repair or sizing cell sits between stages (section Layout
flow).

In test mode the synchronizers are bypassed and each reset port drives its domain directly. Its paths are bounded by a
maximum delay of 13.333 ns in both modes, and its hold check is cut.

Test
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every flip-flop runs on ``scan_clk`` through its domain's clock mux,
and the reset synchronizers pass the reset ports straight through. Eight scan chains are stitched by location after
the first global placement, with a lockup latch wherever a chain passes from one clock tree to another.

.. list-table:: Scan chains (release 1.5, layout of 90e1833)
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Lockup latches
   * - ``scan_in[0]`` to ``scan_out[0]``
     - 748
     - 10
   * - ``scan_in[1]`` to ``scan_out[1]``
     - 748
     - 34
   * - ``scan_in[2]`` to ``scan_out[2]``
     - 748
     - 23
   * - ``scan_in[3]`` to ``scan_out[3]``
     - 747
     - 16
   * - ``scan_in[4]`` to ``scan_out[4]``
     - 748
     - 18
   * - ``scan_in[5]`` to ``scan_out[5]``
     - 747
     - 17
   * - ``scan_in[6]`` to ``scan_out[6]``
     - 748
     - 7
   * - ``scan_in[7]`` to ``scan_out[7]``
     - 747
     - 10

A load therefore takes 748 ``scan_clk`` cycles. The layout flow writes the chains' order in its scan report, and the
scan flush check shifts a pattern through every chain of the final netlist.

The shift-mode constraints (constraints/pru_shift.sdc) hold ``test_mode`` and ``scan_en`` at 1 and create ``scan_clk``
alone, at 50 ns with 1.0 ns setup and 0.05 ns hold uncertainty. ``scan_in`` and ``scan_out`` have 20 ns each, counted
from the mean arrival of ``scan_clk``. The tester holds the functional inputs still while shifting, and they are timed
as changing no earlier than 20 ns after a ``scan_clk`` edge. The functional outputs are only bounded. In functional
mode the scan ports are bounded by a maximum delay of 13.333 ns on ``clk_core``.

Hold buffers
------------

.. list-table:: Hold-buffer area (release 1.5, layout of 90e1833)
   :header-rows: 1

   * - Cells
     - Area (um2)
     - Share of standard-cell area
   * - 379 hold buffers and 26 other delay cells
     - 3,420.8 of 475,916.4
     - 0.72% (limit 8%)

Power
-----

Sign-off's power check gives the block's power in functional mode at the typical corner, with the activity of the
testbench's workload run (``power_mw``). Each SRAM is charged the fixed figure that the limits set, 8.0 mW (9.6 mW in
the 90 MHz grade), plus the clock-edge energy of its timing view. That view is typical-only, so every power figure
that includes the macros is an estimate.

The power breakdown (``make power-breakdown``) splits sign-off's figure by group and by unit, from the final DEF and
the grade's sign-off run.

.. list-table::
   :header-rows: 1

   * - Group
     - Contents
   * - Macros
     - Each macro's ``clk0`` and ``clk1`` edges and its output switching and leakage from the view, and the limits'
       fixed charge
   * - Clock network
     - The cells traced from the clock ports (clock buffers and delay cells, inverters, balance pads, offset pads,
       clock gates, clock muxes) and every register's clock pin
   * - Registers
     - Registers without their clock pins
   * - Combinational logic
     - Every other logic cell
   * - Physical cells
     - Fill, taps, decap and diodes

A register's clock pin takes its share from a second power run on sign-off's libraries, parasitics, port loads and
activity, with every other register pin at zero toggle rate. By unit, a unit holds its cells, its macros and the
clock cells that drive its registers alone, and the shared clock trunk and the cells of no unit stand apart. The
breakdown fails when its groups differ from ``power_mw`` by more than 0.05 mW.

Revision B has a goal on ``power_mw`` in each grade, 10% below release 1.3's ECO 1 layouts on the same workload.
Its power changes are the macro clock gates (section Macro clock gating) and the clock leaves sized for their load
(section Clocks). On the workload the gated pins take 45.1% of the ``clk_core`` edges at 75 MHz and 36.9% at 90 MHz
(runs/macro_clock_gates.rst).

.. list-table:: Power on the workload in mW (estimates)
   :header-rows: 1

   * - Figure
     - 75 MHz
     - 90 MHz
   * - Goal
     - at most 110.0
     - at most 134.3
   * - Release 1.3, ECO 1 layout
     - 122.3
     - 149.3
   * - Release 1.4
     - 103.48
     - 124.31
   * - Release 1.4, macros
     - 69.06
     - 80.52
   * - Release 1.4, clock network
     - 22.30
     - 30.12

The breakdown of both grades by group and by unit, before and after the power changes, is in runs/release_1.4.rst.

Figures that rest on the SRAM's typical view
--------------------------------------------

The sky130 SRAM macro comes with a timing view at the typical corner only. Sign-off times it at every corner with that
view and a derate of 10% in place of the cells' 5%, so these figures are estimates:

* the slack of the SRAM read paths (from ``dout1`` to the capture registers) and of the address, mask, data and select
  paths into the macros, at every corner;
* the achieved SRAM clock offsets (the group ``sram_clocks``), because the view sets the load of the macro clock pins;
* the macro power (85.2 mW of the block's 121.4 mW on the workload in the 75 MHz grade's release 1.2.1 record run,
  102.2 mW of 149.5 mW in the 90 MHz grade's);
* hold at the macro pins at ff, where the real macro may be faster than its typical view.

The static IR drop takes each SRAM at 8 mW, as the requirements state, and does not rest on the view. Every port path
starts and ends at a register or a clock gate, not at a macro, so the block's port timing and its Liberty views do not
depend on it.

Layout flow
-----------

The flow in flow/ runs one stage per file and saves a database after each. Choices that an integrator may meet:

* Each SRAM address and mask pin has a clkinv_16 fixed beside it at the floorplan (at most 24.2 um away), which takes
  its input through a buf_4, a clkinv_8 and a clkinv_16 of its own in the next row. The macro's 0.04 ns transition
  limit is measured from 10 to 90% and the cells' from 20 to 80%, so the timer scales a driver's transition by 4/3 at
  these pins, and they meet the macro's own limit at every corner.
* The flow's copy of the SRAM LEF gives every input pin an antenna gate area of 0.06 um2, since the kit's LEF states
  none, and antenna repair then protects the nets into the macros.
* Global placement holds the burst analyzer in the north of the west region, pads the correction NCO's and the
  rotators' cells by a site, and keeps cells off the mouths of the channels beside the previous-H SRAM. Global
  routing must then leave no overflow.
* Every port that switches has a buffer, inserted at placement.
* After global placement the buffers that timing-driven placement left between synchronizer stages are taken out, and
  each synchronizer is stacked beside its last stage, one stage a row, so that the scan chains are stitched along it.
  The stages are held in place through legalization. From detailed placement on, their cells and the nets between
  them are kept from repair and resizing, and they are freed only while the clock tree connects their clock pins. The
  synchronizer stage check (``make sync-stages``) holds this on the final layout: in both grades' record runs all 37
  synchronizers have their stages, and each of the 63 nets between stages joins its two flops and one scan input
  alone, with the stages abutting.
* Timing is repaired after the tree and again at global routing, with a hold margin of 0.1 ns.
* The routed layout is extracted as sign-off extracts it, with the kit's rules and the same cut resistances, and the
  ECO stage and the views use that extraction.
* The ECO stage takes its fixes from sign-off's own timing and electrical tables of the routed layout, repairs slew
  and capacitance 5% inside their limits, and leaves hold misses over 0.5 ns to the report. Where a group at a zero
  target lies less than 0.03 ns inside its 0.15 ns tolerance, the hubs of the earliest subtrees take clkbuf_8 in
  place of clkbuf_16, earliest first, each kept only where the group gains and the clock's latest register comes no
  later. It swaps the pad cell of a scheduled clock pin that is left less than 0.05 ns inside its band, and where no
  pad keeps that margin for a gated pin, its early tap is tried at clkinv_16, clkinv_8 and clkinv_4 with every pad.
* The hand-off LEF's obstructions cover every routing layer over the whole die, the pins included.

Views
-----

``make views`` writes the hand-off views into ``build/pnr/views/``: the GDS, the LEF abstract, the netlist, and at
each of ss, tt and ff a Liberty timing view, a SPEF and the SDC of each mode as the timer holds it
(``pru_<corner>.sdc`` for the functional mode and ``pru_shift_<corner>.sdc``, each port budget with its reference
pin written out). Each corner's SDC is read with the same corner's Liberty view and SPEF. The SPEF of each corner is
extracted from the final DEF as sign-off extracts it, with the kit's rules and the same cut resistances
(flow/extract.tcl), and in both grades' release 1.2.1 record runs each equals sign-off's own extraction line for
line, the header's date line aside. The other views come from fifteen short sessions (flow/views.tcl), each with one
corner alone:

* A reference session for each corner and mode picks the registers that the port budgets count from at that corner.
* A constraints session for each corner and mode writes that corner's SDC of the mode from the final database. The
  functional one also writes the tables of the corner's timing model, and the typical one the LEF and the netlist.
* A model session for each corner times every point of those tables again and writes the corner's Liberty view.

The reference and model sessions run in OpenROAD on the final DEF and the corner's SPEF, because OpenROAD times the
block as sign-off does.

The views' SDCs leave out the ports' driving cells, so that a driver is not counted twice at the top.

Port budgets in the SDC
~~~~~~~~~~~~~~~~~~~~~~~

The block's constraints count the moment-output, AHB and scan budgets from the register whose clock arrival lies
nearest the mean (section Clock arrival). Sign-off times one corner at a time, so it counts from a different
register at each corner. Each corner's SDC therefore names the register that the constraints' own helper picks at
that corner. The reference sessions run in OpenROAD on the final DEF and the corner's SPEF, as sign-off times the
block, because in the layout tool the helper leaves the scan lockup latches out of the mean.

.. list-table:: Registers that the views' budgets count from (75 MHz base, record build of 394feb8)
   :header-rows: 1

   * - Clock
     - Corner
     - Register clock pin
   * - ``clk_core``
     - ss
     - ``u_corr_nco.index_data_q[39]$_DFF_P_/CLK``
   * - ``clk_core``
     - tt
     - ``u_lane_r1_im.sum_q[31]$_DFF_P_/CLK``
   * - ``clk_core``
     - ff
     - ``u_rot_h.i_re_q[12]$_DFF_P_/CLK``
   * - ``clk_fab``
     - ss
     - ``u_ahb_regs.cfg_send_q[5]$_DFF_P_/CLK``
   * - ``clk_fab``
     - tt
     - ``u_ahb_regs.status_q[1]$_DFF_P_/CLK``
   * - ``clk_fab``
     - ff
     - ``u_ahb_regs.u_rx_reset_sync.sync_q$_DFF_PP1_/CLK``
   * - ``scan_clk`` (shift)
     - ss
     - ``u_tracker.innovation_q[29]$_DFF_P_/CLK``
   * - ``scan_clk`` (shift)
     - tt
     - ``u_rx_fifo.storage[3].word_q[43]$_DFF_P_/CLK``
   * - ``scan_clk`` (shift)
     - ff
     - ``u_rx_fifo.storage[6].word_q[12]$_DFF_P_/CLK``

A budget moves with its reference pin's clock arrival, the late one for an input's maximum and an output's minimum
delay and the early one otherwise. Up to the release 1.3 base record runs, one SDC of each mode served all three
corners, with one register for each clock that a session with the three corners loaded had picked. Their budgets lay
up to 12.7 ps (75 MHz base, ``scan_clk`` at ss) and 21.6 ps (90 MHz base, ``clk_fab`` at tt) from those that count
from sign-off's register. With an SDC for each corner, every budget of both bases counts from sign-off's own register
at its corner, and the reading check below allows 10 ps.

Port arcs in the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer of the layout tool leaves the constraints' derates out of the clock-to-output arcs, and is early even
without them. Its timer also gives the ``clk_core`` mux a 6 ps slower output transition at ss than sign-off's, which
carries into every ``clk_core`` arc. The model session therefore times every point of each port's table again in
OpenROAD, with the derates, and writes those figures into the Liberty view (flow/views.tcl).

* A clock-to-output point is timed at its clock transition and output load. A table's load axis is the output's whole
  net, its own capacitance inside the block (the pin's ``capacitance`` in the view, up to 17 fF) and the load outside,
  as a timer reads it, so each point is timed with the output's own capacitance taken off its load. Each table holds
  every load point of its output's transition table, so that a load between the writer's few points is not
  interpolated across up to 94 fF.
* A setup or hold point is timed at its clock and input transitions: the input's latest or earliest arrival at a
  register or clock gate, against that pin's clock arrival, with the cell's own setup or hold time. These arcs do not
  depend on the reference pins.
* The arcs that no clocked path of the functional mode times keep the writer's figures: the setup of the resets and of
  ``scan_in``. So do the clock pins' own arcs (insertion delay, pulse width and period).

Release 1.1's views, and those of the first build of release 1.2, timed each point at its whole axis value as the
load outside, which counts the output's own net twice, and the reading check read the tables at the outside load
alone, so the two agreed and the check passed. Read as a timer reads them, those views' clock-to-output arcs were up
to 27 ps late at ss for the 75 MHz grade and 41 ps for the 90 MHz grade. Views from release 1.1 must be written
again with this flow.

Drivers without parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer reports 773 drivers without parasitics in each corner's SPEF of the 75 MHz base. Each one is an output or
an input port that drives nothing: its pin has no net, or its net holds the driver alone. Such a net has no wire in
the layout, so the extraction writes nothing for it and an integrator needs no parasitics for it. No timing path ends
on these pins. Most of them are the open outputs of the spare cells (section Spare cells).

.. list-table:: Outputs and inputs that drive nothing (views of the 75 MHz base's record build of 394feb8)
   :header-rows: 1

   * - Outputs
     - Count
     - Why
   * - SRAM ``dout0``, all seven macros
     - 224
     - Every macro is read on its second port only
   * - SRAM ``dout1[31:24]`` of the previous-H macro
     - 8
     - That macro holds 24-bit words
   * - Spare gates, buffers and delay cells (``inv_1``, ``nand2_1``, ``nor2_1`` 56 each, ``and2_1`` 90, ``or2_1`` 44,
       ``xor2_1`` 32, ``mux2_1`` 36, ``buf_2`` 48, ``dlygate4sd3_1`` 24)
     - 442
     - A spare's output stays open until a change takes it
   * - Tie cells (``conb_1``), ``HI`` 62 and ``LO`` 1
     - 63
     - Each tie cell uses one of its two outputs, and the spares' tie cells use ``LO``
   * - Buffers (``buf_1``) that the router's antenna repair placed in place of diodes
     - 11
     - Only their input serves, as a diode's would
   * - Full adders (``fa_1`` 7, ``fa_2`` 1), ``COUT``
     - 8
     - Synthesis used a full adder where only the sum is needed
   * - Input ports ``ahb_hwdata[31:16]``
     - 16
     - No register field lies above bit 15
   * - Input port ``ahb_htrans[0]``
     - 1
     - The slave tells an active transfer by ``ahb_htrans[1]`` alone

Reading the views
~~~~~~~~~~~~~~~~~

We read the views as an integrator would with scripts/read_views.py, which prints a PASS or FAIL line for each item
and fails on any FAIL. It checks that all fifteen files are present, and compares the LEF's outline with the routed die
and its pins with the table in section Pins, the GDS's top cell, outline and pins with the LEF, and the netlist's ports
with the LEF and each Liberty view. At each corner it reads that corner's SDC of each mode and its SPEF on the
netlist, one session a mode, and then checks:

* that neither file gives a warning;
* that every port budget lies within 10 ps of the block's constraints, counted as above;
* that the drivers without parasitics are exactly the outputs and input ports that drive nothing;
* that every clocked port's arcs in the Liberty view lie within 5 ps of the block's own timing from those three views.

.. list-table:: Views as read, 75 MHz grade (views of the 75 MHz base's record build of 394feb8, written one corner a
   session)
   :header-rows: 1

   * - View
     - Result
   * - All
     - 15 files present
   * - LEF
     - Outline equals the die (2,829.46 x 1,887.68 um). All 375 pins lie on the edges and layers of section Pins.
   * - GDS
     - Top cell ``pru`` with the LEF's outline. Every LEF pin has its label, pin shape and drawn metal.
   * - Netlist
     - 373 ports, the LEF's signal pins and the pins of each Liberty view
   * - SDC (functional), one a corner
     - Each reads on the netlist with no warning at its corner. 578 budgets, each counted from the register that
       sign-off's helper picks at that corner (0.0 ps).
   * - SDC (shift), one a corner
     - Each reads on the netlist with no warning at its corner. 256 budgets, each counted from the register that
       sign-off's helper picks at that corner (0.0 ps).
   * - SPEF at ss, tt, ff
     - Reads on the netlist with no warning. 773 drivers without parasitics, exactly the outputs and inputs that
       drive nothing.
   * - Liberty at ss, tt, ff, inputs
     - 396 setup and hold arcs of 103 inputs within 4.0 ps (ss), 2.1 ps (tt) and 3.1 ps (ff) of the
       block's timing with the constraints' derates
   * - Liberty at ss, tt, ff, outputs
     - 950 clock-to-output arcs of 239 outputs within 4.7 ps (ss), 1.7 ps (tt) and 1.2 ps (ff) of
       the block's timing with the constraints' derates, each table read at the output's own capacitance plus
       10 fF, as a timer reads it

Timed without the derates, the block would differ from these views by up to 405 ps on the inputs and
339 ps on the outputs at ss, so the views carry the derates. The remaining 4.7 ps at ss on the outputs was the
difference between the layout tool's timer, which then timed the Liberty tables, and OpenROAD, which reads them.
With the tables timed in OpenROAD, the views of both release 1.4 builds read within 1.0 ps (section Views reading of
the release builds).

What the views still leave to the integrator:

* The Liberty arcs of the resets are not compared, because the functional constraints bound them only by a maximum
  delay and give them no clocked path. The same holds for the setup arcs of ``scan_in``, the late arcs of
  ``scan_out``, and every arc of ``scan_out[0]`` to ``scan_out[4]``, which have no clocked path in the functional
  mode. The hold arcs of ``scan_in`` and the early arcs of ``scan_out[5]`` to ``scan_out[7]`` are compared with the
  rest. In the 90 MHz base the chains end differently, and the outputs not compared are ``scan_out[0]``,
  ``scan_out[1]``, ``scan_out[2]``, ``scan_out[4]`` and ``scan_out[5]``. The clock pins' tree path, pulse width and
  period arcs are not compared either.
* The port budgets are compared with the register that sign-off's helper picks on the views' own netlist and SPEF,
  not with sign-off's tables, whose extraction differs.
* The LEF's obstructions cover every layer over the whole die, the pins included. The top's router must accept pins
  that lie under their own block's obstruction.
* The SPEF is compared with sign-off's extraction only in this run, by hand (above); the reading check does not
  compare them.

Hand-off view changes against release 1.3
-----------------------------------------

Revision B changes the layout below the first metal in both grades, so its hand-off views are written again. Its
function is that of release 1.3's ECO 1 layouts, so its views are compared with the ECO 1 views of release 1.3 (Release
1.3 record, section ECO 1 views), port arc by port arc at ss, tt and ff.

``make view-arcs VIEW_ARCS_BEFORE=... VIEW_ARCS_AFTER=...`` compares two sets of views. It reads every Liberty arc: the
setup and hold of each input against its clock, the early and late clock-to-output of each output, and the insertion,
period and pulse width of each clock pin, for a rising and a falling edge. Each arc is read at the constraints' port
load and transition, as a timer reads it (10 fF plus the port's own capacitance, and no transition, since the views'
constraints set none), and the worst value of its table is listed beside it. The LEF's outline and pins are compared
too. The check fails on a view that it cannot read, on a missing corner, and on a port or an arc that stands in one set
only unless VIEW_ARCS_LISTED gives it with its reason. ``make view-arc-paths`` then finds the path behind every arc
that moved by more than 0.1 ns in both final layouts, each timed on its own views' SPEF and SDC, and takes a path only
if it gives its view's figure within 20 ps.

The figures below compare the views of revision B's record builds with those of release 1.3's ECO 1 builds of the same
grade (commit 5b8f010, final DEF sha256 df17f546... at 75 MHz and 5489e642... at 90 MHz, the layouts of the release
record). At 75 MHz revision B's build is the record build of commit 544a9e8 (final DEF 597e320f...), compared by the
scripts of commit 6a874d7. At 90 MHz it is the record build of commit 336a7a7 (final DEF 7d792ef4...), whose layout
holds the synchronizer stages together and keeps cells out of the corner east of the first channel's north mouth,
compared by the same scripts, with the list of ports in one set only as commit c0309a1 gives it.

The Liberty tables of those record builds were timed by the layout tool. The hand-off views of the release commit
986793e time them in OpenROAD (section Views reading of the release builds), which moves an arc by at most 5.8 ps
(75 MHz) and 5.0 ps (90 MHz) at the load and transition at which the arcs below are read. Every figure below holds
within that. ``make view-arcs`` was run again with the views of both release builds of 986793e against the same
ECO 1 views. Every move that the record builds' paths explain stays within 4.8 ps (75 MHz) and 5.0 ps (90 MHz) of its
figure here. Six moves at 75 MHz and ten at 90 MHz, each within 1 ps of 0.1 ns, now fall under it, and four cross it,
each traced by ``make view-arc-paths`` on the release builds:

.. list-table:: Moves over 0.1 ns on the release commit's views only
   :header-rows: 1

   * - Grade
     - Arc
     - Move
     - Main cause on its path
   * - 75 MHz
     - ``mo_gate[5]`` clock to output min, rise, ss
     - -101.9 ps
     - buffers, two inv_1 in place of a clkbuf_1
   * - 75 MHz
     - ``ahb_hrdata[31]`` clock to output min, fall, ss
     - -101.0 ps
     - the register's clock, 1.929 to 1.785 ns
   * - 90 MHz
     - ``mo_data[188]`` clock to output min, rise, ss
     - -101.4 ps
     - buffers, an inv_1 and an inv_6 in place of a clkinv_4 and an inv_4
   * - 90 MHz
     - ``rx_v_i[4]`` hold, fall, ff
     - +100.1 ps
     - delay cells, a clkbuf_1 and a clkdlybuf4s50_1 in place of a buf_2 and a dlygate4sd3_1

With them, 2,541 arcs moved by more than 0.1 ns at 75 MHz and 1,808 at 90 MHz on the release commit's views. The
counts and tables below are those of the record builds.

Outline and pins
~~~~~~~~~~~~~~~~

Both LEFs keep release 1.3's outlines, 2,829.46 x 1,887.68 um at 75 MHz and 2,864.88 x 1,909.44 um at 90 MHz, and
their 375 pins. No pin changed its name, use, layer or shape, both supply pins keep their shapes (136 a rail at
75 MHz, 138 at 90 MHz), and the Liberty views give every port the same direction.

Input arcs
~~~~~~~~~~

An input's setup or hold arc that grows takes from the chip's margin on that input, and one that shrinks gives to it.
Moves are in ps, at ss / tt / ff.

.. list-table:: Setup and hold arcs of the inputs, 75 MHz grade, revision B against release 1.3 ECO 1
   :header-rows: 1

   * - Inputs
     - Ports (arcs a corner)
     - Moved over 0.1 ns
     - Largest increase
     - Largest decrease
   * - AHB (``ahb_*``)
     - 35 (140)
     - 98 / 52 / 12
     - +377 / +192 / +119 (``ahb_hsize[0]`` setup)
     - -447 / -219 / -132 (``ahb_hwrite`` setup, ``ahb_hsize[0]`` hold at ff)
   * - Moment output ready (``mo_ready``)
     - 1 (4)
     - 4 / 2 / 2
     - +173 / +46 / +14 (hold)
     - -351 / -240 / -174 (setup)
   * - Receive (``rx_*``)
     - 59 (236)
     - 224 / 209 / 193
     - +1,317 / +619 / +401 (``rx_valid`` setup)
     - -1,174 / -551 / -350 (``rx_valid`` hold)
   * - Scan (``scan_in``)
     - 8 (32)
     - 29 / 21 / 16
     - +728 / +392 / +255 (``scan_in[4]`` setup)
     - -611 / -330 / -214 (``scan_in[4]`` hold)
   * - Resets (recovery)
     - 3 (3)
     - 3 / 3 / 3
     - none
     - -1,083 / -589 / -390 (``rst_core_n``, ``rst_rx_n`` at ff)

.. list-table:: Setup and hold arcs of the inputs, 90 MHz grade, revision B against release 1.3 ECO 1
   :header-rows: 1

   * - Inputs
     - Ports (arcs a corner)
     - Moved over 0.1 ns
     - Largest increase
     - Largest decrease
   * - AHB (``ahb_*``)
     - 35 (140)
     - 67 / 23 / 4
     - +396 / +225 / +117 (``ahb_hwrite`` hold)
     - -266 / -121 / -62 (``ahb_hwdata[8]`` setup)
   * - Moment output ready (``mo_ready``)
     - 1 (4)
     - 2 / 3 / 1
     - +181 / +142 / +56 (setup)
     - -249 / -169 / -136 (hold)
   * - Receive (``rx_*``)
     - 59 (236)
     - 151 / 82 / 39
     - +692 / +331 / +230 (``rx_v_q[9]`` hold)
     - -771 / -370 / -257 (``rx_v_q[9]`` setup)
   * - Scan (``scan_in``)
     - 8 (32)
     - 24 / 14 / 7
     - +752 / +256 / +186 (``scan_in[2]`` setup)
     - -639 / -208 / -152 (``scan_in[2]`` hold)
   * - Resets (recovery)
     - 3 (3)
     - 3 / 1 / 1
     - +912 / +538 / +365 (``rst_fab_n``)
     - none

Output arcs
~~~~~~~~~~~

A late clock-to-output arc that grows, or an early one that shrinks, takes from the chip's margin. A few scan outputs
are compared on neither side, because their arcs count from another clock in each set: revision B stitches its scan
chains again by location, so these chains end on a flip-flop of another domain. They are ``scan_out[0]``,
``scan_out[3]`` and ``scan_out[5]`` at 75 MHz and ``scan_out[4]`` at 90 MHz, each listed with its reason with the
check's input (scripts/view_arcs/release_1.3_pru.txt and release_1.3_pru_90.txt) and checked against the scan chain
reports of both layouts. The scan ports matter in shift mode only, where every chain runs on ``scan_clk``.

.. list-table:: Clock-to-output arcs, 75 MHz grade, revision B against release 1.3 ECO 1
   :header-rows: 1

   * - Outputs
     - Ports (arcs a corner)
     - Moved over 0.1 ns
     - Largest increase
     - Largest decrease
   * - AHB (``ahb_*``)
     - 34 (136)
     - 95 / 64 / 32
     - +510 / +277 / +182 (``ahb_hrdata[7]`` late, ``ahb_hrdata[12]`` early at tt and ff)
     - -1,667 / -841 / -493 (``ahb_hrdata[1]`` late)
   * - Moment output (``mo_*``)
     - 202 (808)
     - 612 / 470 / 341
     - +984 / +542 / +352 (``mo_gate[8]`` late)
     - -1,004 / -502 / -289 (``mo_data[177]`` late)
   * - Scan (``scan_out``)
     - 5 (20)
     - 17 / 10 / 4
     - +459 / +222 / +124 (``scan_out[4]`` late)
     - -347 / -151 / -104 (``scan_out[1]`` late)

.. list-table:: Clock-to-output arcs, 90 MHz grade, revision B against release 1.3 ECO 1
   :header-rows: 1

   * - Outputs
     - Ports (arcs a corner)
     - Moved over 0.1 ns
     - Largest increase
     - Largest decrease
   * - AHB (``ahb_*``)
     - 34 (136)
     - 82 / 45 / 20
     - +532 / +293 / +173 (``ahb_hrdata[4]`` late)
     - -1,256 / -575 / -358 (``ahb_hrdata[1]`` early)
   * - Moment output (``mo_*``)
     - 202 (808)
     - 549 / 402 / 230
     - +843 / +481 / +337 (``mo_data[147]`` late)
     - -911 / -520 / -326 (``mo_data[68]`` late)
   * - Scan (``scan_out``)
     - 7 (28)
     - 18 / 16 / 14
     - +845 / +401 / +234 (``scan_out[7]`` late)
     - -854 / -410 / -235 (``scan_out[3]`` late)

The clock pins' arcs moved too. At 75 MHz the ``clk_rx`` insertion grew by 0.19 to 0.25 ns at ss (latest sink
2.932 ns on a rise, against 2.684 ns) and by 0.10 ns at ff, and the latest ``clk_core`` sink, now a register of the
output stage, came 0.15 to 0.17 ns later at ss (2.784 ns on a rise, against 2.638 ns). The earliest ``clk_fab`` sink
came 0.15 to 0.20 ns sooner at ss. At 90 MHz no insertion arc moved by 0.1 ns, the largest being the earliest
``clk_core`` sink, 0.083 ns later at ss. No pulse width arc moved by 0.1 ns or more at 75 MHz, the largest by 70 ps.
At 90 MHz the ``clk_core`` high pulse width arc shrank by 125 ps at ss and 103 ps at tt (0.868 against 0.993 ns at
ss), which eases the chip's check on that clock. Like the period arcs below, it comes from the whole domain and was
not traced.

The period arcs are the model's own minimum period of each domain, against periods of 13.333 ns (11.111 ns at
90 MHz), 20 ns and 16.666 ns. No single path of a port gives them, so they were not traced.

.. list-table:: Minimum period arcs, revision B against release 1.3 ECO 1 (moves in ps at ss / tt / ff)
   :header-rows: 1

   * - Clock
     - 75 MHz at ss (ns)
     - 75 MHz move
     - 90 MHz at ss (ns)
     - 90 MHz move
   * - ``clk_core``
     - 12.797
     - +110 / +24 / -28
     - 10.773
     - +362 / +104 / +147
   * - ``clk_rx``
     - 8.569
     - +208 / +139 / +40
     - 7.969
     - -626 / -420 / -43
   * - ``clk_fab``
     - 6.010
     - -155 / -118 / -51
     - 6.619
     - +635 / +264 / +127

Every move over 0.1 ns and its path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make view-arc-paths`` traced 2,535 of the 2,545 moves over 0.1 ns at 75 MHz and 1,798 of the 1,816 at 90 MHz, each
path within 20 ps of its view in both layouts. The moves left are the period arcs above that moved by more than 0.1
ns, a rise and a fall each (10 at 75 MHz, 16 at 90 MHz), and at 90 MHz the two ``clk_core`` pulse width arcs above.
Each traced move is split into its parts: the clock latency at the port's register, the register's own delay or
library time, and the delay cells, buffers, logic and wire on the path. The part with the largest effect on the arc is
its main cause. The table of every move, with its parts and registers, is runs/view_arc_moves_pru.tsv for the 75 MHz
grade and runs/view_arc_moves_pru_90.tsv for the 90 MHz grade, written by that target.

.. list-table:: Main cause of the moves over 0.1 ns, all corners, 75 MHz grade
   :header-rows: 1

   * - Ports
     - Moves
     - Register changed
     - Main cause (moves)
   * - Receive inputs
     - 626
     - 0
     - Delay cells (613), buffers (9), clock latency (4)
   * - Moment outputs
     - 1,423
     - 0
     - Buffers (668), clock latency (611), the register's own delay (141), wire (3)
   * - ``mo_ready``
     - 8
     - 6
     - Logic (3), buffers (3), clock latency (2)
   * - AHB outputs
     - 191
     - 150
     - Logic (111), buffers (36), clock latency (24), the register's own delay (20)
   * - AHB inputs
     - 162
     - 101
     - Buffers (111), logic (28), clock latency (13), delay cells (10)
   * - Scan inputs and outputs
     - 97
     - 97
     - Buffers (44), delay cells (42), clock latency (7), wire (4)
   * - Resets
     - 9
     - 3
     - Buffers (9)
   * - Clock insertion
     - 19
     -
     - The clock tree (latest or earliest sink)

.. list-table:: Main cause of the moves over 0.1 ns, all corners, 90 MHz grade
   :header-rows: 1

   * - Ports
     - Moves
     - Register changed
     - Main cause (moves)
   * - Receive inputs
     - 272
     - 0
     - Buffers (149), delay cells (113), clock latency (10)
   * - Moment outputs
     - 1,181
     - 0
     - Buffers (717), clock latency (385), the register's own delay (75), wire (4)
   * - ``mo_ready``
     - 6
     - 3
     - Buffers (5), clock latency (1)
   * - AHB outputs
     - 147
     - 123
     - Logic (76), buffers (60), clock latency (8), the register's own delay (3)
   * - AHB inputs
     - 94
     - 42
     - Buffers (36), logic (33), clock latency (24), library time (1)
   * - Scan inputs and outputs
     - 93
     - 75
     - Buffers (51), delay cells (30), clock latency (4), the register's own delay (4), wire (4)
   * - Resets
     - 5
     - 0
     - Buffers (4), clock latency (1)

We read the causes as follows.

* Receive inputs. These are timed against the ``clk_rx`` pin with a minimum input delay of zero, so the flow's hold
  repair at ff delays each input by at least the ``clk_rx`` tree's insertion. At 75 MHz placement left the receive
  mux at (1,168, 941) um, about 0.9 mm east of the receive registers, where release 1.3 had it at (678, 1,281) um.
  The ``clk_rx`` tree therefore starts with a longer wire from the pin's driver (0.260 against 0.193 pF) and reaches
  the capture registers later, 2.832 ns against 2.553 ns at ss and 1.114 ns against 0.996 ns at ff on average. The
  repair added about one delay cell to each input (5.4 against 4.1 on average over the 58 inputs traced at ss), and
  in 55 of them the input buffer is now a delay cell itself (``dlygate4sd3_1`` or ``clkdlybuf4s50_1``, against 15
  before). A delay cell takes about 1.2 ns at ss, so the setup arcs grow and the hold arcs shrink by up to about
  1.3 ns there. The 90 MHz grade's settings place the receive mux at (600, 1,250) um in both releases, and the
  75 MHz grade's give no such place. At 90 MHz the capture registers are clocked 0.06 ns sooner at ss (2.523 against
  2.585 ns), and the repair gave the inputs about as much delay as before on average (4.0 delay cells and 4.63 against
  4.70 ns at ss over the 45 inputs traced there) but shared it out differently among the inputs, with other sizes of
  delay cell and buffer. The input cell of ``rx_v_q[9]``, for instance, is now a ``dlygate4sd1_1`` of 0.85 ns at ss
  where it was a ``dlygate4sd3_1`` of 1.62 ns. Those moves go both ways, and their mean is under 10 ps at every
  corner.
* Moment outputs. Each output leaves the same register of the output stage in both layouts (``u_out.out_word_q``).
  Revision B hangs the early taps of the SRAM clock gates (section Macro clock gating) on the ``clk_core`` tree, 10 of
  the 14 at 75 MHz and 12 at 90 MHz on its hub nets. At 75 MHz the hub that feeds the output stage on the paths of the
  largest moves carries two of them (0.307 against 0.227 pF), and the output stage's tap is reached 0.17 ns later at
  ss. At 90 MHz the hub behind the largest increase (``mo_data[147]``) carries three of them (0.388 pF, against 0.246
  pF on the hub that fed the register in release 1.3), and the register's tap is reached 0.31 ns later at ss. The
  output registers are clocked later on average, by 0.15 ns at ss and 0.07 ns at ff at 75 MHz (2.694 against 2.548 ns
  at ss), and by 0.09 and 0.04 ns at 90 MHz (2.637 against 2.544 ns). Clock latency is the main cause of 611 of the
  1,423 moves at 75 MHz and 385 of the 1,181 at 90 MHz, and the mean move of the clock-to-output arcs at ss is +119 ps
  and +60 ps. The registers lie 0.2 to 1.7 mm from their pins, and timing repair buffers these long wires with chains
  of inverters, which differ from layout to layout in length and sizes, and with them the register's load and own
  delay. Those moves go both ways, and at 90 MHz buffers are the main cause of 717 of the 1,181. The largest decrease
  there, ``mo_data[68]``, leaves a register that placement put 360 um from its pin, against 1,353 um in release 1.3,
  behind two buffers in place of three.
* AHB read data. Release 1.3 wired ECO 1 in metal, and its ``ahb_hrdata[1:0]`` passed the ECO's spare gates of the
  register slave's cluster (``spare_eco_registers_or2_5``, an ``or2_1`` of 1.05 ns at ss on ``ahb_hrdata[1]``, and
  ``spare_eco_registers_and2_1`` at 75 MHz, ``spare_eco_registers_or2_1`` of 0.96 ns and
  ``spare_eco_registers_and2_7`` at 90 MHz). Revision B synthesizes the same function with the rest of the
  multiplexer, so the late arcs of these two bits shrank at ss by 1.14 to 1.67 ns at 75 MHz and by 0.50 to 0.92 ns at
  90 MHz, and their early arcs by 0.23 to 0.98 ns and by 0.31 to 1.26 ns. The other bits' decode and multiplexer
  gates were mapped again with the folded RTL, and the latest register into each output differs in 150 of the 191
  moves at 75 MHz and 123 of the 147 at 90 MHz. Logic is the main cause of 111 of the 191 moves at 75 MHz and 76 of
  the 147 at 90 MHz. At 75 MHz the late arcs came 0.32 ns and the early ones 0.12 ns sooner on average at ss. At
  90 MHz the moves go both ways, and the late arcs came 0.02 ns and the early ones 0.06 ns later on average at ss.
* AHB inputs. Each input feeds many configuration registers, and the capture register with the worst check differs
  in 101 of the 162 moves at 75 MHz and 42 of the 94 at 90 MHz, with its own leaf of the ``clk_fab`` tree and its
  own buffering. The rebuilt ``clk_fab`` tree moved the registers' clock by up to about 0.18 ns either way, while its
  mean over the register slave stayed within 0.04 ns (2.136 against 2.174 ns at 75 MHz and 2.128 against 2.117 ns at
  90 MHz, at ss). In both grades some of release 1.3's worst registers were the spare flip-flop that ECO 1 took for
  CORR_BYPASS (``spare_eco_registers_fab_flop_2``), on the paths of ``ahb_hwdata[1]`` and the early arcs of
  ``ahb_hrdata[1]``.
* Scan ports. Revision B stitches its chains again by location, so the first and last flip-flops of the chains differ,
  and with them the delay cells, buffers and clock leaf of each scan port's path. At 90 MHz ``scan_out[7]``'s chain
  now ends on ``u_out.read_pointer_q[1]``, where release 1.3 ended it on a spare flip-flop of the output stage, and
  its path to the pin starts with two ``clkbuf_4`` that take 1.58 ns at ss, so its late arcs grew by up to 0.84 ns.
  ``scan_out[3]``'s chain ends on ``u_burst.ang_valid_q``, whose clock to Q is 0.19 to 0.28 ns longer at ss than that
  of release 1.3's last flip-flop, but its path to the pin now starts with a ``buf_12`` and has three buffers in place
  of four, so its late arcs shrank by up to 0.85 ns.
* Resets. At 75 MHz each reset's buffer chain to its synchronizer was built again with fewer buffers (``rst_core_n`` 9
  to 4, ``rst_rx_n`` 9 to 5, ``rst_fab_n`` 14 to 11), so every recovery arc shrank. At 90 MHz every recovery arc grew.
  The ``rst_fab_n`` synchronizer lies 2.2 mm from its pin (2.5 mm in release 1.3), but its chain was built with 16
  buffers against 11, six of them ``buf_1`` and ``clkbuf_1``, and takes 4.11 against 3.26 ns at ss, so its arc grew by
  0.91 ns. The ``rst_core_n`` chain has 3 buffers against 2 (+0.21 ns, less 0.10 ns by which its synchronizer is
  clocked later), and the ``rst_rx_n`` synchronizer is clocked 0.18 ns sooner, so those arcs grew by 0.12 and 0.17 ns.

The largest move of each group, at ss, with the figures in ns and the effect of each part on the arc in ps, at 75 MHz:

.. list-table:: ``rx_valid`` setup, falling, +1,316.6 ps (3.138 to 4.455 ns), 75 MHz
   :header-rows: 1

   * - Part
     - Release 1.3 ECO 1
     - Revision B
     - Effect
   * - Register
     - ``u_rx_fifo.port_valid_q``
     - the same
     -
   * - Clock latency
     - 2.340
     - 2.498
     - -159
   * - Library setup time
     - 0.661
     - 0.963
     - +303
   * - Delay cells
     - 4.292 (4)
     - 5.976 (5)
     - +1,684
   * - Buffers
     - 0.508 (1)
     - 0 (0)
     - -508
   * - Cells
     - ``buf_2``, 3 ``dlygate4sd3_1``, ``clkdlybuf4s25_2``
     - 4 ``dlygate4sd3_1``, ``clkdlybuf4s25_2``
     -
   * - Path length
     - 512 um
     - 723 um
     -

.. list-table:: ``mo_data[177]`` clock to output, late, rising, -1,003.8 ps (5.690 to 4.687 ns), 75 MHz
   :header-rows: 1

   * - Part
     - Release 1.3 ECO 1
     - Revision B
     - Effect
   * - Register
     - ``u_out.out_word_q[177]``
     - the same
     -
   * - Clock latency
     - 2.480
     - 2.613
     - +134
   * - Register clock to Q
     - 1.123
     - 0.822
     - -301
   * - Buffers
     - 1.971 (5)
     - 1.186 (3)
     - -785
   * - Wire
     - 0.116
     - 0.064
     - -52
   * - Cells
     - ``inv_1``, ``inv_2``, ``inv_4``, ``inv_1``, ``buf_1``
     - ``inv_6``, ``inv_1``, ``buf_1``
     -

.. list-table:: ``ahb_hrdata[1]`` clock to output, late, falling, -1,667.0 ps (8.189 to 6.522 ns), 75 MHz
   :header-rows: 1

   * - Part
     - Release 1.3 ECO 1
     - Revision B
     - Effect
   * - Register
     - ``u_ahb_regs.overflow_sync[15].u_sync.sync_q[1]``
     - the same
     -
   * - Clock latency
     - 2.297
     - 2.120
     - -177
   * - Register clock to Q
     - 0.847
     - 0.812
     - -35
   * - Logic
     - 4.380 (10)
     - 2.670 (8)
     - -1,710
   * - Buffers
     - 0.647 (2)
     - 0.911 (3)
     - +264
   * - Path length
     - 1,037 um, through ``spare_eco_registers_or2_5``
     - 591 um
     -

.. list-table:: ``scan_in[4]`` setup, falling, +728.4 ps (2.991 to 3.719 ns), 75 MHz
   :header-rows: 1

   * - Part
     - Release 1.3 ECO 1
     - Revision B
     - Effect
   * - Register
     - ``u_lane_r1_re.cd_high_q[5]``
     - ``u_corr_nco.g_stage[6].stage_tag_q[10]``
     -
   * - Clock latency
     - 2.142
     - 2.385
     - -243
   * - Delay cells
     - 3.866 (3)
     - 3.670 (3)
     - -196
   * - Buffers
     - 0.621 (1)
     - 1.843 (3)
     - +1,222
   * - Wire
     - 0.091
     - 0.043
     - -48
   * - Path length
     - 1,028 um
     - 1,226 um
     -

.. list-table:: ``rst_core_n`` recovery, rising, -1,083.0 ps (-0.377 to -1.460 ns), 75 MHz
   :header-rows: 1

   * - Part
     - Release 1.3 ECO 1
     - Revision B
     - Effect
   * - Register
     - ``u_rst_core_sync.sync_q``
     - ``u_rst_core_sync.meta_q``
     -
   * - Clock latency
     - 2.250
     - 2.203
     - +47
   * - Library recovery time
     - -0.368
     - -0.400
     - -32
   * - Buffers
     - 2.186 (9)
     - 1.114 (4)
     - -1,072
   * - Path length
     - 1,229 um
     - 1,030 um
     -

At 90 MHz:

.. list-table:: ``rx_v_q[9]`` setup, falling, -771.4 ps (3.784 to 3.013 ns), 90 MHz
   :header-rows: 1

   * - Part
     - Release 1.3 ECO 1
     - Revision B
     - Effect
   * - Register
     - ``u_rx_fifo.port_data_q[51]``
     - the same
     -
   * - Clock latency
     - 2.289
     - 2.257
     - +32
   * - Library setup time
     - 0.432
     - 0.433
     - +1
   * - Delay cells
     - 5.451 (4)
     - 4.653 (4)
     - -798
   * - Buffers
     - 0.185 (1)
     - 0.179 (1)
     - -6
   * - Cells
     - 4 ``dlygate4sd3_1``, ``clkbuf_1``
     - ``dlygate4sd1_1``, 3 ``dlygate4sd3_1``, ``clkbuf_1``
     -
   * - Path length
     - 362 um
     - 363 um
     -

.. list-table:: ``mo_data[68]`` clock to output, late, falling, -911.3 ps (4.957 to 4.045 ns), 90 MHz
   :header-rows: 1

   * - Part
     - Release 1.3 ECO 1
     - Revision B
     - Effect
   * - Register
     - ``u_out.out_word_q[68]``
     - the same
     -
   * - Clock latency
     - 2.551
     - 2.597
     - +45
   * - Register clock to Q
     - 0.757
     - 0.719
     - -38
   * - Buffers
     - 1.579 (3)
     - 0.720 (2)
     - -860
   * - Wire
     - 0.069
     - 0.008
     - -61
   * - Cells
     - ``inv_1``, ``clkinv_4``, ``buf_1``
     - ``buf_2``, ``buf_1``
     -
   * - Path length
     - 3,886 um (1,353 um from register to pin)
     - 948 um (360 um)
     -

.. list-table:: ``ahb_hrdata[1]`` clock to output, early, falling, -1,256.3 ps (4.719 to 3.462 ns), 90 MHz
   :header-rows: 1

   * - Part
     - Release 1.3 ECO 1
     - Revision B
     - Effect
   * - Register
     - ``u_ahb_regs.u_rx_reset_sync.sync_q``
     - ``u_ahb_regs.status_q[33]``
     -
   * - Clock latency
     - 1.878
     - 1.898
     - +19
   * - Register clock to Q
     - 0.697
     - 0.612
     - -85
   * - Buffers
     - 0.861 (5)
     - 0.342 (2)
     - -518
   * - Logic
     - 1.249 (4)
     - 0.600 (5)
     - -649
   * - Wire
     - 0.032
     - 0.007
     - -24
   * - Path length
     - 1,918 um, through ``spare_eco_registers_or2_1``
     - 549 um
     -

.. list-table:: ``scan_out[3]`` clock to output, late, falling, -853.6 ps (5.586 to 4.732 ns), 90 MHz
   :header-rows: 1

   * - Part
     - Release 1.3 ECO 1
     - Revision B
     - Effect
   * - Register
     - ``u_burst.close_q``
     - ``u_burst.ang_valid_q``
     -
   * - Clock latency
     - 2.511
     - 2.520
     - +9
   * - Register clock to Q
     - 0.908
     - 1.101
     - +193
   * - Buffers
     - 2.019 (4)
     - 0.973 (3)
     - -1,046
   * - Wire
     - 0.147
     - 0.136
     - -10
   * - Cells
     - ``inv_6``, ``buf_2``, ``inv_1``, ``buf_1``
     - ``buf_12``, 2 ``buf_1``
     -
   * - Path length
     - 5,030 um
     - 4,657 um
     -

.. list-table:: ``rst_fab_n`` recovery, rising, +912.2 ps (1.047 to 1.959 ns), 90 MHz
   :header-rows: 1

   * - Part
     - Release 1.3 ECO 1
     - Revision B
     - Effect
   * - Register
     - ``u_rst_fab_sync.sync_q``
     - the same
     -
   * - Clock latency
     - 1.922
     - 1.870
     - +52
   * - Library recovery time
     - -0.390
     - -0.378
     - +12
   * - Buffers
     - 3.260 (11)
     - 4.114 (16)
     - +854
   * - Cells
     - 2 ``buf_2``, 2 ``buf_8``, 7 ``buf_6``
     - 4 ``clkbuf_1``, 2 ``buf_1``, 2 ``buf_2``, 3 ``buf_6``, 3 ``buf_8``, 2 ``buf_12``
     -
   * - Path length
     - 2,664 um
     - 2,273 um
     -

The port budgets themselves are judged by sign-off on each layout. These tables say how far the views that the chip
is timed against have moved, and why.

Views reading of the release builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release builds of 5ba3c41 wrote their Liberty tables with the layout tool's timer. At 90 MHz one arc failed the
reading: the early fall of ``mo_data[173]`` at ss read 4.4818 ns in the view against the block's 4.4768 ns, 5.02 ps
apart where the reading allows 5 ps. The layout tool's timer gives the ``clk_core`` mux a slower output transition at
ss than OpenROAD (0.15058 against 0.14467 ns into 42.3 fF), and the difference carries down the tree into every
``clk_core`` arc. Both grades' views were written again from the same layouts with every port table timed in OpenROAD
(section Port arcs in the Liberty views). Their SDCs, LEF, netlist, SPEF and GDS are the same byte for byte, and
both sets read as below, every other item passing. The release builds of 986793e, whose views are written this way
from the start, read the same figures in their own checks.

.. list-table:: Liberty arcs against the block's timing, largest difference in ps at ss / tt / ff (release builds
   of 5ba3c41)
   :header-rows: 1

   * - Grade
     - Arcs
     - Tables timed by the layout tool
     - Tables timed in OpenROAD
   * - 75 MHz
     - 396 of 103 inputs
     - 3.8 / 1.5 / 2.9
     - 0.0 / 0.0 / 0.0
   * - 75 MHz
     - 950 of 239 outputs
     - 4.2 / 1.6 / 1.0
     - 0.0 / 0.0 / 0.0
   * - 90 MHz
     - 396 of 103 inputs
     - 4.2 / 2.7 / 2.0
     - 0.0 / 0.0 / 0.0
   * - 90 MHz
     - 952 of 240 outputs
     - 5.0 (fails) / 1.9 / 0.7
     - 1.0 / 1.0 / 0.6

The 1.0 ps left on the 90 MHz outputs comes from reading a table between its load points. At the reading's load and
transition the arcs moved by at most 5.8 ps (75 MHz, early rise of ``scan_out[0]`` at ss) and 5.0 ps (90 MHz, early
fall of ``mo_data[173]`` at ss), and the clock pins' own arcs did not move. Away from that point, table values moved
by more than 10 ps only at the largest clock transition of the tables, about 1.5 ns (up to 14.0 ps on an output and
13.5 ps on an input), and at an output's maximum capacitance and beyond (up to 53.4 ps, on ``ahb_hrdata[8]`` at
1.68 pF at ss in the 90 MHz grade), where the two timers extrapolate the output buffer's delay apart. Below 0.65 ns of
clock transition and 99% of each output's maximum capacitance no value moved by more than 6.5 ps.

The 90 MHz grade
----------------

The 90 MHz grade (``pru_90``, built with ``make GRADE=90``) has the same ports, pins, clocks, resets, eight scan
chains and register map as the 75 MHz grade, and the same views. Only the figures below differ. They come from the
release 1.2.1 record run of the grade on commit 8b97bb5, except where a caption names the release 1.5 record run of
f32b7f6.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The grade's cells take 456,120 um2 as their scan twins, 3.3% more than the 75 MHz grade's, so the outline sized at 46%
is 2,864.88 x 1,909.44 um (5.470 mm2, ratio 1.5004) around a core of 2,834.52 x 1,876.80 um. The topology is the
released one. Every pin stays on its edge and layer in the same order, with positions that follow the longer edges.
The burst analyzer's placement region is larger (15 to 440 um from the west edge, from 950 um up to the core's
north edge), the soft blockage at the mouths of the first channel is 60 um wide, and another keeps placement out of
the first channel's first 40 um north of the spine. The floorplan check measures
the north SRAM row 63.8 um below the core's north edge and the south row 64.7 um above its south edge, so the spine
is 915 um high. Each rail has 138 supply pins.

Clock arrival
~~~~~~~~~~~~~

.. list-table:: Clock arrival after the pin in ns, 90 MHz grade (record run of commit f32b7f6)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Latest
     - Skew
   * - ``clk_core``
     - ss / tt / ff
     - 2.608 / 1.475 / 1.015
     - 2.863 / 1.649 / 1.149
     - 0.518 / 0.348 / 0.265
   * - ``clk_rx``
     - ss / tt / ff
     - 2.481 / 1.381 / 0.939
     - 2.564 / 1.434 / 0.979
     - 0.199 / 0.125 / 0.091
   * - ``clk_fab``
     - ss / tt / ff
     - 2.160 / 1.225 / 0.834
     - 2.288 / 1.316 / 0.893
     - 0.288 / 0.209 / 0.144
   * - ``scan_clk`` (shift mode)
     - ss / tt / ff
     - 2.700 / 1.525 / 1.043
     - 2.928 / 1.683 / 1.171
     - 0.523 / 0.348 / 0.265

The skew schedule is the released one at 11.111 ns (flow/skew_schedule_90.tcl): the SRAM clock pins 0.12 ns early, and
no late group. They reach means of -0.144, -0.094 and -0.072 ns at ss, tt and ff, every pin at least 0.063, 0.071 and
0.055 ns inside its band (runs/skew_schedule_achieved_90.rst and runs/skew_schedule_pins_90.rst, from the same run).

The grade's tree step places the receive clock mux at the spine's west end, north of the previous-H SRAM (600, 1,250
um, ``RECEIVE_MUX_LOCATION`` in flow/settings_90.tcl), where placement had left it 1.2 mm east of the ``clk_rx`` pin.
The latest ``clk_rx`` arrival falls from 3.228 / 1.862 / 1.283 ns in the release 1.2 run to 2.626 / 1.482 / 1.012 ns
at ss / tt / ff. The receive inputs are timed against the pin, so the mux position moves no budget.

``scan_clk``'s trees aim at the middle of the receive tree, the latest at ss (``SCAN_BALANCE_AIM`` in
flow/settings_90.tcl). The core mux has a clkbuf_2 on its scan
input and the fabric mux a clkdlybuf4s25_2. The skew over all 7,151 scan flops is the core tree's own, 0.465 / 0.305 /
0.230 ns at ss / tt / ff.

Port timing
~~~~~~~~~~~

The budgets are the requirements' absolute figures in both grades, so the moment-output paths have 2.222 ns less of
the period.

.. list-table:: Port budgets and slack in ns, 90 MHz grade (release 1.5, own worst-path check of the record build of f32b7f6)
   :header-rows: 1

   * - Interface
     - Clock
     - Budget
     - Counted from
     - Setup slack at ss
     - Hold slack at ss / ff
   * - Receive (``rx_*``)
     - ``clk_rx``
     - input 9.0 max, 0.0 min
     - ``clk_rx`` pin
     - 6.420
     - 1.671 / 0.441
   * - Moment output (``mo_*``)
     - ``clk_core``
     - output 5.3, ``mo_ready`` input 6.0
     - mean arrival
     - 1.005
     - 1.099 / 0.232
   * - AHB-Lite (``ahb_*``)
     - ``clk_fab``
     - input 7.5, output 8.3
     - mean arrival
     - 4.143
     - 0.564 / 0.094
   * - Scan (``scan_in``, ``scan_out``, shift mode)
     - ``scan_clk``
     - input 20.0, output 20.0
     - mean arrival
     - 22.671
     - 1.617 / 0.481

The worst moment-output path at ss runs from ``mo_ready`` into the output buffer's drop flag. No clock-gate enable of the
buffer depends on ``mo_ready`` in this grade.

Other figures
~~~~~~~~~~~~~

.. list-table:: Figures of the 90 MHz grade that differ from the 75 MHz grade's (release 1.5, record run of f32b7f6)
   :header-rows: 1

   * - Item
     - 90 MHz grade
   * - Static IR drop at 1.8 V
     - ``VPWR`` 0.392% (7.05 mV), ``VGND`` 0.407% (7.33 mV), both worst at ``u_lane_hv_im.u_sram.u_macro``
   * - Scan chains
     - 901 flip-flops in chains 0, 2 and 4 and 900 in the others, with 29, 20, 26, 13, 17, 15, 8 and 7 lockup
       latches, so a load takes 901 ``scan_clk`` cycles
   * - Hold buffers
     - 364 hold buffers and 17 other delay cells, 3,062.9 of 557,890.1 um2 (0.55%, limit 8%)
   * - Balance pads
     - 399
   * - SRAM clock pad swaps of the ECO stage
     - Three, each to clkdlybuf4s18_2: ``u_lane_r1_im`` clk0, ``u_lane_r1_re`` clk0 and ``u_lane_vv`` clk1; no hub
       or early-tap swap, since every group kept its margin
   * - Hold at ff
     - +0.002 ns in both modes, on ``u_seq.dwell_count_q[11]`` to ``u_cfg_cdc.status_snapshot_q[123]``
   * - Drivers without parasitics
     - 706 in the views reading of the release build of eb54470 (75 MHz: 650), each an output or input that drives
       nothing

Views
~~~~~

``make GRADE=90 views`` writes the same set of views into ``build/pru_90/pnr/views/``, by the same sessions, with
``clk_core`` at 11.111 ns in the SDC and the Liberty views. The cell is still named ``pru``. Read as in section
Reading the views, the views of the 90 MHz base's record build of a7c3eec pass: the Liberty arcs lie within 4.2 / 2.7 /
1.6 ps (inputs) and 4.7 / 1.9 / 0.9 ps (outputs) of the block's timing at ss / tt / ff, and every port budget counts
from the register that sign-off's helper picks at its corner (0.0 ps):

.. list-table:: Registers that the views' budgets count from (90 MHz base, record build of a7c3eec)
   :header-rows: 1

   * - Clock
     - Corner
     - Register clock pin
   * - ``clk_core``
     - ss
     - ``u_seq.finished_q[4]$_DFFE_PP0P_/CLK``
   * - ``clk_core``
     - tt
     - ``u_seq.gate_count_q[7]$_DFFE_PP0P_/CLK``
   * - ``clk_core``
     - ff
     - ``u_out.g_buffer[3].word_q[129]$_DFF_P_/CLK``
   * - ``clk_fab``
     - ss
     - ``u_ahb_regs.overflow_sync[10].u_sync.meta_q$_DFF_PP0_/CLK``
   * - ``clk_fab``
     - tt
     - ``u_ahb_regs.cfg_q[32]$_DFFE_PP1P_/CLK``
   * - ``clk_fab``
     - ff
     - ``u_ahb_regs.status_q[26]$_DFF_P_/CLK``
   * - ``scan_clk`` (shift)
     - ss
     - ``u_lane_hh.operand_d_q[2]$_DFF_P_/CLK``
   * - ``scan_clk`` (shift)
     - tt
     - ``u_out.g_buffer[2].word_q[197]$_DFF_P_/CLK``
   * - ``scan_clk`` (shift)
     - ff
     - ``u_out.out_word_q[195]$_DFF_P_/CLK``

Spare cells
-----------

Release 1.3's base holds spare cells, so that a later change of function can be wired in metal and vias alone and the
masks below the first metal are reused. The spares take no part in the base's function. Each stands in a cluster of
its region and is named ``spare_REGION_KIND_N``. The spare report in the layout's reports folder (``spares.rpt``)
lists every spare with its kind, region and place, the clusters and the counts below.

The figures of this section come from two layouts of the base at commit a7c3eec, the 75 MHz grade's from a build of
that commit and the 90 MHz grade's from its release 1.3 record run.

Kinds
~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Use
   * - inverter, nand2, nor2, and2, or2, xor2, mux2
     - inv_1, nand2_1, nor2_1, and2_1, or2_1, xor2_1, mux2_1
     - Logic of a change
   * - buffer
     - buf_2
     - A long or heavily loaded new net
   * - delay
     - dlygate4sd3_1
     - Hold on a new path
   * - diode
     - diode_2
     - Antenna protection of a new or rerouted net
   * - core_flop, fab_flop, rx_flop
     - sdfrtp_1
     - A new register on ``clk_core``, ``clk_fab`` or ``clk_rx``
   * - tie
     - conb_1
     - Holds the inputs of the other spares

The gates take the drive strength that both grades' synthesized netlists use most, and the buffer the one that the
globally placed netlists use most. The delay cell is the flow's own hold cell. The flip-flop is a scan flip-flop with
an asynchronous reset, and each clock domain has a kind of its own.

Reserve by unit
~~~~~~~~~~~~~~~

The units keep a reserve for changes that are not known yet. It is set per 10,000 cells of the design after global
placement:

.. list-table::
   :header-rows: 1

   * - inverter
     - nand2
     - nor2
     - and2
     - or2
     - xor2
     - mux2
     - buffer
     - delay
     - diode
     - flip-flops
     - All
   * - 12
     - 12
     - 12
     - 8
     - 8
     - 6
     - 6
     - 8
     - 4
     - 6
     - 10
     - 92

The gates of each kind are shared out over the units in proportion to their cells. The flip-flops are shared out over
the three domains in proportion to their registers, with at least two in each domain, and then over each domain's
units by their registers. The 75 MHz base has 39,969 cells after global placement and so takes 4.00 times these
counts, and the 90 MHz base 4.76 times (47,563 cells). A unit's reserve stands in one cluster at the unit's centre,
moved onto the nearest of its cells that lies outside the macros and their halos.

Change clusters
~~~~~~~~~~~~~~~

Four clusters stand at the registers that ECO 1 tapped, whose gates release 1.3 drafted on the synthesized netlist
before its base was placed. Each holds twice what ECO 1 took of a kind, and two or four of every other kind. The
settings still hold ECO 1's takes by cluster (PLACE section), and the placement step stops if a region would keep less
than half of a kind after them. ECO 1 is now part of the RTL, so these spares are free for a later change near the
same registers.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Anchor registers
     - Part of ECO 1
   * - ``eco_registers``
     - ``u_ahb_regs.*``, every register of the register slave
     - CTRL[1], its copy in the send set, the read-back and the ID
   * - ``eco_crossing``
     - ``u_cfg_cdc.cfg_pending_q``, the core's pending set
     - The pending bit
   * - ``eco_sequencer``
     - ``u_seq.gate_spacing_q``
     - The active bit and the forced gate spacing
   * - ``eco_tracker``
     - ``u_tracker.distance_q``
     - The forced distance

The counts are the same in both grades.

.. list-table:: Spares of the change clusters
   :header-rows: 1

   * - Kind
     - ``eco_registers``
     - ``eco_crossing``
     - ``eco_sequencer``
     - ``eco_tracker``
   * - inverter
     - 2
     - 2
     - 2
     - 2
   * - nand2
     - 2
     - 2
     - 2
     - 2
   * - nor2
     - 2
     - 2
     - 2
     - 2
   * - and2
     - 10
     - 4
     - 16
     - 28
   * - or2
     - 6
     - 2
     - 2
     - 2
   * - xor2
     - 2
     - 2
     - 2
     - 2
   * - mux2
     - 4
     - 4
     - 2
     - 2
   * - buffer
     - 4
     - 4
     - 4
     - 4
   * - delay
     - 2
     - 2
     - 2
     - 2
   * - diode
     - 4
     - 4
     - 4
     - 4
   * - flip-flops
     - 4 fab_flop
     - 2 core_flop
     - 2 core_flop
     - 2 core_flop
   * - tie
     - 4
     - 2
     - 4
     - 4
   * - All
     - 46
     - 32
     - 44
     - 56

Release 1.3's ECO 1 layouts took 44 of these spares and left the reserve by unit free (release 1.3 record). The
distances from each cluster to the nets that ECO 1 took are in release 1.3's PRU Integration Notes, section Reach.

Tie-off and placement
~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate and the data input of a spare flip-flop are tied low by a tie cell's LO output. A
cluster's tied cells are split by place into groups of at most 24 inputs, and each group has its own tie cell at its
middle, so that no tie net spans a whole cluster. The outputs are left open, except that a flip-flop's Q drives the
next scan input, and a diode is left unconnected. The spare gates, the tie cells and the tie nets are marked
dont_touch, which keeps them from repair, resizing and removal. The flip-flops are not marked, because the clock tree
step connects their clock pins and a marked cell refuses that.

The clusters are placed at the end of global placement, after the synchronizers are stacked. Each cell goes onto the
free site nearest its cluster's anchor, widest cells first, and is placed as FIRM, so that legalization and detailed
placement move the design's cells around it and never the spare. The scan chains are stitched after that, with the
spare flip-flops among the others.

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop's clock pin is on its domain's clock mux output, ahead of every clock gate, so the tree step builds
it into the domain's ungated tree and balances it with the other sinks. Its reset pin is on the branch of the domain's
synchronized reset tree, behind the test mode mux, that lies nearest its cluster. The tree's root cannot drive a wire
across the die (16.6 ns of slew in an earlier build of the 90 MHz grade). Its scan enable is ``scan_en``, and it sits
in a scan chain. A flip-flop that a change takes is therefore already clocked, reset, balanced and scanned, and no
clock tree gains a sink at the ECO.

The spare check runs after detailed placement and on the final layout, and stops the flow on any fault. It holds
every spare where it was placed, as the cell that it was made, with its inputs tied and its outputs open but for the
scan chain, and each flip-flop on its own domain's clock, reset and scan enable.

Counts
~~~~~~

Spare cells are ECO provision, not function, so every size figure gives them apart. The flow's figures give the
design's cells and cell area without the spares, and the spare cells and their area beside them. These cell counts
leave out the macros, taps, fill and diodes. Utilization counts the spares, because they take sites.

.. list-table:: Spare cells in the final layouts (base at commit a7c3eec)
   :header-rows: 1

   * - Figure
     - 75 MHz
     - 90 MHz
   * - Design cells without spares
     - 43,801 (486,110 um2)
     - 52,150 (563,612 um2)
   * - Spare cells
     - 578 (4,472 um2)
     - 658 (5,105 um2)
   * - Spares per design cell
     - 1.32%
     - 1.26%
   * - Spares in the reserve by unit
     - 400
     - 480
   * - Spares in the change clusters
     - 178
     - 178

The counts by kind and by region are those of the spare report. A unit whose share rounds to nothing holds no reserve.

.. list-table:: Spare cells by kind (base at commit a7c3eec)
   :header-rows: 1

   * - Kind
     - 75 MHz reserve
     - 75 MHz change clusters
     - 75 MHz all
     - 90 MHz reserve
     - 90 MHz change clusters
     - 90 MHz all
   * - inverter
     - 48
     - 8
     - 56
     - 57
     - 8
     - 65
   * - nand2
     - 48
     - 8
     - 56
     - 57
     - 8
     - 65
   * - nor2
     - 48
     - 8
     - 56
     - 57
     - 8
     - 65
   * - and2
     - 32
     - 58
     - 90
     - 38
     - 58
     - 96
   * - or2
     - 32
     - 12
     - 44
     - 38
     - 12
     - 50
   * - xor2
     - 24
     - 8
     - 32
     - 29
     - 8
     - 37
   * - mux2
     - 24
     - 12
     - 36
     - 29
     - 12
     - 41
   * - buffer
     - 32
     - 16
     - 48
     - 38
     - 16
     - 54
   * - delay
     - 16
     - 8
     - 24
     - 19
     - 8
     - 27
   * - diode
     - 24
     - 16
     - 40
     - 29
     - 16
     - 45
   * - core_flop (``clk_core``)
     - 28
     - 6
     - 34
     - 35
     - 6
     - 41
   * - fab_flop (``clk_fab``)
     - 4
     - 4
     - 8
     - 4
     - 4
     - 8
   * - rx_flop (``clk_rx``)
     - 8
     - 0
     - 8
     - 9
     - 0
     - 9
   * - tie
     - 32
     - 14
     - 46
     - 41
     - 14
     - 55
   * - All
     - 400
     - 178
     - 578
     - 480
     - 178
     - 658

.. list-table:: Spare cells by region, with their flip-flops (base at commit a7c3eec)
   :header-rows: 1

   * - Region
     - Unit
     - 75 MHz
     - 90 MHz
   * - ``ahb_regs``
     - Register slave
     - 11 (4 fab)
     - 14 (4 fab)
   * - ``burst``
     - Burst analyzer
     - 121 (4 core)
     - 159 (4 core)
   * - ``cfg_cdc``
     - Configuration crossing
     - 16 (2 core)
     - 15 (1 core)
   * - ``corr_nco``
     - Correction NCO
     - 32 (2 core)
     - 33 (2 core)
   * - ``lane_hh``
     - H power lane
     - 15 (1 core)
     - 16 (2 core)
   * - ``lane_hv_im``
     - Cross lane, imaginary
     - 12 (1 core)
     - 16 (2 core)
   * - ``lane_hv_re``
     - Cross lane, real
     - 11 (1 core)
     - 15 (2 core)
   * - ``lane_r1_im``
     - Lag-1 lane, imaginary
     - 15 (1 core)
     - 16 (2 core)
   * - ``lane_r1_re``
     - Lag-1 lane, real
     - 11 (1 core)
     - 15 (2 core)
   * - ``lane_vv``
     - V power lane
     - 11 (1 core)
     - 15 (2 core)
   * - ``out``
     - Output stage
     - 20 (5 core)
     - 27 (6 core)
   * - ``rot_h``
     - H rotator
     - 23 (2 core)
     - 26 (2 core)
   * - ``rot_v``
     - V rotator
     - 23 (2 core)
     - 26 (2 core)
   * - ``rx_fifo``
     - Input FIFO
     - 29 (8 rx)
     - 27 (9 rx)
   * - ``seq``
     - Sequencer
     - 23 (2 core)
     - 20 (2 core)
   * - ``tracker``
     - Tracker
     - 27 (3 core)
     - 40 (4 core)
   * - ``eco_registers``
     - Change cluster, register slave
     - 46 (4 fab)
     - 46 (4 fab)
   * - ``eco_crossing``
     - Change cluster, configuration crossing
     - 32 (2 core)
     - 32 (2 core)
   * - ``eco_sequencer``
     - Change cluster, sequencer
     - 44 (2 core)
     - 44 (2 core)
   * - ``eco_tracker``
     - Change cluster, tracker
     - 56 (2 core)
     - 56 (2 core)

Correction bypass
-----------------

CTRL[1] CORR_BYPASS turns the H-V correction off for whole dwells, and the ID reads 0x5052_5502 (PRU Interface
Specification, section Correction bypass). Release 1.3 wired both into its two bases in metal and vias alone as
ECO 1, judged under configurations of its own, ``pru_eco1`` and ``pru_90_eco1``. From revision B on they are part of
the RTL, and ``pru`` and ``pru_90`` judge them. The bit crosses from ``clk_fab`` into the core's pending set with the
rest of the configuration set, under the bound between the two clocks.

Release 1.3's four layouts are rebuilt from commit 10fca63 (README, section Rebuilding release 1.3), and their records
stay in runs/. ECO 1 has hand-off views of its own there (``make eco1-views``). Its clock-to-output arcs of
``ahb_hrdata[1:0]`` lie up to 1.36 ns later than the base's at ss (75 MHz), so an integrator of ECO 1 silicon takes
the ECO's views, not the base's.

Making the next metal-only change
---------------------------------

A metal-only change leaves the base's RTL, bench and layout scripts as they are, so that make rebuilds the base from
the checkout. The change is kept in a folder of its own, ``eco/NAME``, and has a sign-off configuration of its own in
each grade, ``signoff/pru_NAME.toml`` and ``signoff/pru_90_NAME.toml``. The Makefile's targets below take it as
``ECO=NAME``, with ``GRADE=90`` for the 90 MHz grade. Without ``ECO``, or with a file of the change missing, each
target stops at once and names what is missing. New nets carry the prefix ``NAME_``. Release 1.3's ECO 1 is the
worked example: its folder and configurations stand at commit 10fca63, where its targets are named ``eco1-*``.

.. list-table::
   :header-rows: 1

   * - File in ``eco/NAME``
     - Content
   * - ``rtl.patch``, and ``bench.patch``, ``tests.patch``, ``reset_list.patch`` where needed
     - The RTL change, and the matching changes to the reference model and bench, the mutant proofs and the reset
       check's register lists
   * - ``design.json``, ``design_90.json``
     - Each grade's design file, naming the patched copies in ``build/NAME/src``
   * - ``eco.mk``
     - ``ECO_PARTS``, the spare cluster of each part of the draft (``--part "HEADING=CLUSTER"`` a part), and
       ``ECO_CHANGED_PORTS``, the outputs whose logic the change touches
   * - ``map_draft.txt``
     - The change's cells and moves on the synthesized netlist
   * - ``map_pru.txt``, ``map_pru_90.txt``
     - Each cell of the draft on its spare in the grade's base, written by ``make eco-assign``
   * - ``base_pru.sha256``, ``base_pru_90.sha256``
     - The checksum of the base record's final DEF

#. Write the RTL change as a patch on the base's RTL, with the matching patches to the reference model, the bench,
   the mutant proofs and the register lists, and a design file for each grade that names the patched copies.
   ``make ECO=NAME eco-sources`` applies the patches to a copy in ``build/NAME/src``, and stops on a patch that does
   not apply or that the sources already hold. A bench patch only adds: no assertion, case, draw, bound or run is
   removed or loosened.
#. Prove the patched RTL's own synthesis (``make ECO=NAME eco-synth``, ``make ECO=NAME eco-eq``) and run sign-off's
   function checks on the change's configurations (lock, design, bench, coverage and mutants, each run with its own
   ``--out``). A surviving mutant gets a better bench case or a proof (``make ECO=NAME eco-prove``).
#. Choose the change's gates on the base's synthesized netlist by gate count and by the setup slack of the paths that
   they lengthen on the base's layouts, and draft them in ``eco/NAME/map_draft.txt``. Each part starts with a
   heading in capitals, which ``ECO_PARTS`` ties to a spare cluster. A ``cell`` line names a new cell by function,
   its kind and the net on each pin, and a ``move`` line takes a base pin or a port off its net onto another. A net
   is a base pin's (``INSTANCE/PIN``), a port's (``port:NAME``), a tie (``tie:0``, ``tie:1``) or a new one named with
   the change's prefix. Tap only register outputs, ports and clock-gate enables, which keep their names in the final
   layout, and use only the spare kinds.
#. Prove the draft. ``make ECO=NAME eco-map`` applies it to the base's synthesized netlist with
   ``scripts/eco_apply.py``, which refuses an unknown cell or pin and an undriven or unused new net, and
   ``make ECO=NAME eco-map-eq`` proves the result equal to the patched RTL. Run both grades, and see the proof fail
   once on a draft with a planted fault.
#. Build the base and take the spares. ``make ECO=NAME eco-assign`` gives each cell of the draft the nearest free
   spare of its kind in its part's cluster and writes the grade's map, which is committed. The assignment reads the
   base's spare report, so a change made on top of an earlier one must keep off the spares that the earlier map
   takes. The layout stage refuses such a spare anyway, because its inputs are no longer tied.
#. Wire a trial first. One register bit carried across its clock crossing, with its read-back, goes through
   ``signoff run`` with ``--only frozen,equiv,rtl,structure,crossings,antenna`` and a ``--out`` folder of its own. It
   settles how the spares are named, matched and listed before the whole change is wired.
#. Build the change's layout with ``make ECO=NAME eco-layout``. make first checks that the rebuilt base's final DEF
   has the checksum of the base record (``make ECO=NAME eco-base-check``), and stops if it differs. The stage
   (``flow/metal_eco.tcl``) starts from the base's final database, after its timing ECO, pad swaps and fill. It
   changes connections only, by the committed map, and routes again only the nets that the change touches. It runs
   no repair, legalization, pad swap, fill or resizing, and it stops on any routing or antenna violation, keeping
   the rejected layout. ``make ECO=NAME eco-image`` draws the spares that the map takes.
#. Mend an antenna violation by a layer change, which the stage's router makes with metal bridges alone, or by a
   spare diode on the net, named in the map (``DIODE=NET``). A timing or electrical miss is also mended in the map,
   with a spare buffer or delay cell, or another spare. The router's default cure adds repeaters, which the frozen
   check counts as cells added, so the stage never uses it.
#. Write the sign-off configuration from ECO 1's (``signoff/pru_eco1.toml`` at commit 10fca63). It includes its own
   locked limits, equal to the grade's, names the patched design file, the patched RTL's synthesis and the change's
   layout, and has a ``[frozen]`` table. The table starts from the base's final DEF and keeps ``base_layers``,
   ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``, with no ``except`` unless a failure names
   something that is truly unchanged, and then with its reason. Goals hold ``cells_added``, ``cells_removed``,
   ``cells_resized`` and ``cells_moved`` at 0, and ``nets_rerouted`` is reported.
#. List every crossing into or out of a taken spare flip-flop. The flip-flop keeps its spare name, so an entry that
   names the register of the RTL does not match it. Add a qualified ``[[crossing]]`` entry that names the spare as the
   map does, with its reason. In ECO 1 this was the send copy's spare, which the core's pending bit took on the
   synchronized request.
#. Write the change's hand-off views with ``make ECO=NAME eco-views``, because its netlist differs from the base's
   and the base's Liberty views do not hold for it. ``make ECO=NAME eco-read-views`` reads them and requires the
   arcs of ``ECO_CHANGED_PORTS`` among those that it compares.
#. Judge the change with ``make ECO=NAME signoff-eco``. It builds the base as the base's own sign-off does, with the
   repair pass of the base's configuration on the routed base, checks it against the base record, wires the change,
   and runs the whole sign-off of the change's configuration and the own checks on its layout (scan flush through
   the taken flip-flops, reset check on the patched RTL and the change's netlist, clock report, hold area,
   floorplan, synchronizer stages, worst paths and the reading of its views). The repair pass feeds the base's build
   only: a base repaired for the change's sake would no longer equal its record. ``scripts/eco_paths.tcl`` compares
   the slack into every endpoint that the map touches on the base and the change's layout.
