Release 1.4: revision B, power recovery
=======================================

Revision B is a new base of the PRU in both grades. It keeps release 1.3's function, with ECO 1 (CTRL[1]
CORR_BYPASS, ID 0x5052_5502) folded into the RTL, and cuts the power on the testbench's workload by at least 10%
against release 1.3's ECO 1 layouts. Its power changes are a clock gate on each SRAM port and clock leaves sized for
their load. ``pru`` and ``pru_90`` judge it with their locked limits unchanged, and with goals on ``power_mw`` of at
most 110.0 mW and 134.3 mW. This record gives the fold's own run, the power breakdown before and after, each lever's
gain, the schedule behind the gates, both grades beside release 1.3, the record and release runs, and what is open.

FIGURE: verdict of each grade's release run, in one sentence

Every power figure includes the SRAM macros, whose view is typical-only, and is an estimate. So are the slack of
paths into and out of the macros and the SRAM clock offsets.

Record and release runs
-----------------------

Each grade is recorded by a whole ``--record`` run on a fresh clone with the locked files beside it, and then judged
by a ``--release`` run, one whole sign-off run at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
     - Final DEF (sha256)
   * - Fold alone, ``pru``
     - 2edf83c
     - ``make finish``, then ``signoff run --only power,timing``
     - PARTIAL, 9 passed, 122.47 mW
     - measured, not recorded
   * - Fold alone, ``pru_90``
     - 2edf83c
     - ``make GRADE=90 finish``, then ``signoff run --only power,timing``
     - PARTIAL, 9 passed, 150.83 mW
     - measured, not recorded
   * - Record, ``pru``
     - 544a9e8
     - ``make signoff SIGNOFF_FLAGS=--record``, 84 min with the own checks
     - SIGNOFF PASS pru: 30 passed; not applicable: frozen, rebuilt, levels, record
     - 597e320f…
   * - Record, ``pru_90``
     - 544a9e8
     - the steps of ``make GRADE=90 signoff SIGNOFF_FLAGS=--record``, the layout built beside the 75 MHz run
     - SIGNOFF PASS pru_90: 30 passed; not applicable: frozen, rebuilt, levels, record
     - 2da797a0…
   * - Release, ``pru``
     - not run
     - -
     - -
     - -
   * - Release, ``pru_90``
     - not run
     - -
     - -
     - -

The record runs' figures (sign-off, ss for setup, ff for hold; power is an estimate):

.. list-table::
   :header-rows: 1

   * - Grade
     - Power (goal)
     - Setup / hold slack
     - Goals, faults
     - Own checks
   * - ``pru``
     - 103.48 mW (110.0)
     - +0.538 / +0.039 ns
     - 7 of 7; 2 of 2 (10 more are planted only at a release)
     - all passed but the route room (2%)
   * - ``pru_90``
     - 124.42 mW (134.3)
     - +0.636 / +0.027 ns
     - 7 of 7; 2 of 2
     - all passed but the route room (2%) and the synchronizer stages (4 of 63 pairs over 5.0 um)

No ``--release`` run was made: the release waits for the three own-check misses below.

Release 1.3 is rebuilt from 10fca63 with its own limits and bench and without the lock beside it. A dry run of the
four rebuild commands on a fresh clone of that commit is in runs/rebuild_1.3.rst.

The fold alone
--------------

The first layout of revision B is the fold alone, with release 1.3's clock tree and no power change. Its figures are
the "before" of every table below. They should lie within a few percent of release 1.3's ECO 1 layouts, which carry
the same function, and any larger difference is explained here.

The fold's layouts are commit 2edf83c (the RTL without the macro clock gates, on the flow of 85058da with the scan
chain end rule and the spare reserve of revision B), each judged by ``signoff run --only power,timing``. Global
routing left 2 tracks of overflow in the 75 MHz grade, which this measured layout was let through and detailed
routing cleared with no violation; the 90 MHz grade's fold routed globally with no overflow. Neither is released.

.. list-table:: The fold against release 1.3's ECO 1 layouts (sign-off, ss for setup, ff for hold)
   :header-rows: 1

   * - Figure
     - ``pru_eco1`` 1.3
     - ``pru`` fold
     - ``pru_90_eco1`` 1.3
     - ``pru_90`` fold
   * - Setup / hold slack (ns)
     - +0.646 / +0.037
     - +0.994 / +0.051
     - +0.702 / +0.026
     - +0.506 / +0.048
   * - Power (mW)
     - 122.3
     - 122.47
     - 149.3
     - 150.83
   * - Design cells at the final stage, spares apart
     - 43,801 (base)
     - 43,746
     - 52,150 (base)
     - 52,549
   * - clk_core insertion / skew at ss (ns)
     - 2.700 / 0.421 (base)
     - not run
     - 2.758 / 0.466 (base)
     - not run

The fold's power lies 0.2% (75 MHz) and 1.0% (90 MHz) above release 1.3's ECO 1 layouts, within the 3% that the plan
allows, so no difference needed a cause. Its breakdowns are in runs/power_1.4 (fold_pru.txt, fold_pru_90.txt) beside
release 1.3's (release_1.3_eco1_pru.txt, release_1.3_eco1_pru_90.txt).

Power breakdown
---------------

``make power-breakdown`` splits sign-off's power on the workload by group and by unit, on the final DEF and the
grade's sign-off run (PRU Integration Notes, section Power). "Before" is the fold alone and "after" the release
layout, both on the same workload, corner and mode.

FIGURE: every empty cell of the table below, from the breakdown of the fold's and the release runs' sign-off folders

.. list-table:: Power by group in mW (estimates)
   :header-rows: 1

   * - Group
     - ``pru`` before
     - ``pru`` after
     - ``pru_90`` before
     - ``pru_90`` after
   * - Macros, ``clk0`` edges
     - 14.499
     - 6.812
     - 17.399
     - 6.950
   * - Macros, ``clk1`` edges
     - 14.499
     - 6.082
     - 17.399
     - 6.206
   * - Macros, outputs and leakage
     - 0.169
     - 0.163
     - 0.163
     - 0.166
   * - Macros, fixed charge of the limits
     - 56.000
     - 56.000
     - 67.200
     - 67.200
   * - Clock network, buffers, delay cells, inverters and muxes
     - 13.556
     - 11.555
     - 18.927
     - 14.667
   * - Clock network, balance pads
     - 1.637
     - 1.384
     - 1.832
     - 1.847
   * - Clock network, offset pads
     - 0.164
     - 0.050
     - 0.186
     - 0.054
   * - Clock network, clock gates
     - 2.966
     - 2.639
     - 4.105
     - 3.916
   * - Clock network, register clock pins
     - 6.684
     - 6.670
     - 9.854
     - 9.836
   * - Registers without their clock pins
     - 2.443
     - 2.391
     - 3.285
     - 3.238
   * - Combinational logic
     - 9.854
     - 9.736
     - 10.476
     - 10.343
   * - Physical cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Total, and ``power_mw``
     - 122.472
     - 103.482
     - 150.826
     - 124.42

FIGURE: power by unit before and after, both grades (each unit's macro, clock tree, clock pins, registers,
combinational logic and total, with the shared clock trunk and the cells of no unit apart)

FIGURE: the breakdown's line of the groups against ``power_mw`` for each of the four runs

Levers
------

Every lever is judged against the breakdown above. A lever whose share is too small to matter is named and left.

.. list-table::
   :header-rows: 1

   * - Lever
     - Change
     - Gain, ``pru``
     - Gain, ``pru_90``
     - Decision
   * - 1, macro clocks
     - A clock gate on each SRAM port, enabled by the port's select
     - 16.96 mW alone: fold 122.47, trial of 85058da 105.51
     - 26.46 mW with lever 2: fold 150.83, trial of b9f0fdc 124.37; not measured alone
     - Taken
   * - 2, clock network
     - Leaf and free cluster buffers sized clkbuf_4, 8 or 16 for 0.15 ns of clock slew at ss
     - 2.27 mW with the early taps: 105.51 to 103.24 (trial of 4ec77f2)
     - with lever 1, above
     - Taken
   * - 3, register clock gating
     - None
     - at most 0.378 mW
     - not measured
     - Named and left
   * - 4, sizing after routing
     - Power recovery in the ECO stage, off
     - 0.22 mW for 0.70 ns of setup slack
     - not measured
     - Left off
   * - 5, left alone
     - Function, workload, clocks and periods, outline, kit; fill, spares and taps
     -
     -
     - Not levers

Macro clocks
~~~~~~~~~~~~

Each SRAM port's clock passes a clock gate in the SRAM wrapper, enabled in exactly the cycles that select the port
(PRU Specification, section SRAM port clocks). runs/macro_clock_gates.rst gives the function checks of the gates and
their edges on the workload, where the gated pins take 45.1% of the ``clk_core`` edges at 75 MHz and 36.9% at
90 MHz, and every edge comes with its select.

FIGURE: the macros' ``clk0`` and ``clk1`` power before and after, both grades, and the lever's gain on its own where
it was measured alone

Clock network
~~~~~~~~~~~~~

Each leaf buffer behind a clock gate and each free cluster buffer takes the smallest of clkbuf_4, clkbuf_8 and
clkbuf_16 that keeps its registers' clock slew under 0.15 ns at ss.

FIGURE: leaf buffers of each size and balance pads, before and after, both grades

FIGURE: clock network power before and after, both grades, and the lever's gain on its own where it was measured alone

FIGURE: clk_core skew and insertion at ss, tt and ff after the sizing, both grades

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

The datapath pipeline is gated by its valid bits already. On the 75 MHz trial layout of commit 4ec77f2, whose
sign-off power was 103.24 mW, the register sets that still take the clock in every cycle and load rarely are the two
configuration sets.

.. list-table:: Rarely loaded register sets clocked in every cycle (75 MHz trial layout of 4ec77f2)
   :header-rows: 1

   * - Register set
     - Clock
     - Flops
     - Internal power (mW)
   * - ``u_cfg_cdc.cfg_pending_q``
     - ``clk_core``
     - 62
     - 0.210
   * - ``u_ahb_regs.cfg_q``
     - ``clk_fab``
     - 62
     - 0.168

Together they draw 0.378 mW, under 0.4% of the total. A clock gate on each set would save less than that, since the
gates draw power of their own, so the lever is named and left and both sets keep their clocks.

Sizing after routing
~~~~~~~~~~~~~~~~~~~~

The ECO stage has a power recovery step ahead of its list of fixes. It downsizes cells on paths with setup slack to
spare and holds the clock network, the SRAM pin drivers, the synchronizer stages and the spare cells. A cell takes
its size back where its path falls under 0.1 ns of setup at ss, a hold path under 0.1 ns at ff gets worse, or a
slew, capacitance or fanout limit is crossed. On a copy of a routed 75 MHz layout of revision B with the macro clock
gates it resized 3,465 cells and took sign-off's power from 105.51 to 105.29 mW, while the worst setup slack at ss
fell from +0.801 to +0.100 ns. A saving of 0.22 mW, 0.2% of the total, does not pay for 0.70 ns of slack, so the step
is left off in both grades (``ECO_RECOVER_POWER`` is 0). With the step off the stage writes the same DEF as before
the step existed. It was not measured on the 90 MHz grade.

Schedule behind the gates
-------------------------

The SRAM clock pins keep their target of -0.12 ns from the ``clk_core`` register mean, within 0.15 ns at ss, tt and
ff after routing, each behind its port clock gate on an early tap (PRU Integration Notes, section Macro clock gating).

FIGURE: every empty cell of the table below, from the clock report of each release run

.. list-table:: SRAM clock pins behind their gates (target -0.12 ns, band 0.15 ns)
   :header-rows: 1

   * - Grade
     - Corner
     - Mean offset (ns)
     - Offset range (ns)
     - Least room inside the band (ns)
   * - ``pru``
     - ss
     -
     -
     -
   * - ``pru``
     - tt
     -
     -
     -
   * - ``pru``
     - ff
     -
     -
     -
   * - ``pru_90``
     - ss
     -
     -
     -
   * - ``pru_90``
     - tt
     -
     -
     -
   * - ``pru_90``
     - ff
     -
     -
     -

FIGURE: early taps and the net that each gate hangs on, both grades (count, and any pin on a net other than its own
early tap)

FIGURE: the ECO stage's pad swaps behind the gates, both grades

FIGURE: worst setup slack at ss into the port clock gate enables, both grades

FIGURE: worst hold slack at ff into each port of the macros, both grades, beside release 1.3's

Both grades beside release 1.3
------------------------------

Release 1.3's column is its ECO 1 layout, which carries the same function. Rows marked "base" are release 1.3's base
figures, whose clock tree and cells the metal-only ECO kept.

FIGURE: every empty cell of the table below, from the release runs and their own checks

.. list-table:: Release 1.4 against release 1.3 (sign-off, ss for setup, ff for hold)
   :header-rows: 1

   * - Figure
     - ``pru_eco1`` 1.3
     - ``pru`` 1.4
     - ``pru_90_eco1`` 1.3
     - ``pru_90`` 1.4
   * - Setup / hold slack (ns)
     - +0.646 / +0.037
     -
     - +0.702 / +0.026
     -
   * - Power (mW; goal at most 110.0 and 134.3)
     - 122.3
     -
     - 149.3
     -
   * - Design cells at the final stage, spares apart
     - 43,801 (base)
     -
     - 52,150 (base)
     -
   * - Spare cells
     - 578, 44 taken by ECO 1
     -
     - 658, 44 taken by ECO 1
     -
   * - clk_core insertion / skew at ss (ns)
     - 2.700 / 0.421 (base)
     -
     - 2.758 / 0.466 (base)
     -
   * - SRAM clock pins at ff, offset range (ns)
     - -0.080 to -0.014 (base)
     -
     - -0.077 to +0.015 (base)
     -
   * - Hold buffers
     - 0.61%
     -
     - 0.50% (base)
     -
   * - Route room (bound 4%)
     - 2% (base)
     -
     - 6% (base)
     -
   * - Mutants caught, all and control
     - 100%, 85%
     -
     - 100%, 80%
     -

Function
--------

The locked bench and model of release 1.3's function (the base bench with ECO 1's bench patch applied) judge both
grades. runs/macro_clock_gates.rst gives the gates' function checks on the RTL before the release: every bench run
passed in both grades, coverage 99.843% and 99.860% of lines, and mutants 30 of 30 and 17 of 20 (``pru``), 30 of 30
and 16 of 20 (``pru_90``).

FIGURE: bench, gate-level simulation, coverage and mutants of both grades in the release runs

FIGURE: every surviving mutant of the release runs, with its disposition (proved, set aside, or listed with its
reason)

Own checks
----------

FIGURE: every empty cell of the table below, from the own checks of the release builds

.. list-table::
   :header-rows: 1

   * - Check
     - ``pru``
     - ``pru_90``
   * - Scan flush, eight chains
     -
     -
   * - Reset check, RTL and final netlist, with the 14 gate enables and 14 macro clock pins
     -
     -
   * - Clock report at ss, tt and ff against the grade's schedule
     -
     -
   * - Hold-buffer share (limit 8%)
     -
     -
   * - Floorplan and scan targets
     -
     -
   * - Synchronizer stages
     -
     -
   * - Route room (bound 4%)
     -
     -
   * - Worst paths
     -
     -
   * - Reading of the hand-off views
     -
     -
   * - Power breakdown, groups against ``power_mw``
     -
     -
   * - Macro clock edges on the workload (CI)
     -
     -
   * - Status bound (CI)
     -
     -

Pictures
--------

FIGURE: runs/layout_1.4.png and runs/layout_1.4_90.png, the routed layouts of the release runs, drawn by the flow's
final picture step

FIGURE: the unit and congestion pictures of the release layouts, if they changed against release 1.3's

Review cases
------------

The review of the release 1.4 plan (PRU Design Review) left three cases to the release runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Covered by
     - Result
   * - P2, the clock gate in place of an SRAM pin's pad
     - The schedule of both grades at ss, tt and ff after routing, every SRAM pin inside its band
     - FIGURE: result, from section Schedule behind the gates
   * - P3, the 90 MHz power goal
     - Sign-off's goal on ``power_mw`` in ``pru_90``, at most 134.3 mW
     - FIGURE: result, from the 90 MHz release run
   * - P5, mutant survivors in the gate enables
     - Sign-off's mutants of both grades at the release, every survivor listed
     - FIGURE: result, from section Function

Open
----

* Four changes of the SRAM gate enables change only the macro clock edges, and so the power, and no port of the PRU:
  write or read enable stuck at 1, and ``scan_en`` of the SRAM gates stuck at 1 or at 0. The locked bench cannot see
  them. The edge test catches the first three and counts for no release (runs/macro_clock_gates.rst).
* The survivors of the second mutant draws lie in logic that revision B does not change. They wait for the next
  change of the locked bench.
* Lever 3 is named and left, and lever 4 is left off (section Levers).
* Every power figure rests on the typical-only SRAM view.

* 75 MHz route room: 2% on the record layout (3 tracks at a 3% cut), in the burst analyzer's north part (255 to
  304 um, 1449 to 1787 um). Trial layouts of the same flow before the scan trees' aim changed read 4%.
* 90 MHz route room: 2% on the record layout, at the first channel's north mouth (1283 to 1304 um, 1331 to 1387 um).
* 90 MHz synchronizer stages: u_rst_core_sync 8.16 um, u_ahb_regs.overflow_sync[3] and [8] 9.08 um and [6] 5.44 um
  apart against 5.0 um; the cause is not traced.
* scan_clk's skew at ss reads 0.596 ns against the clock report's 0.60 on the 75 MHz record layout, and clk_core's
  0.573 ns (release 1.3's base 0.421), with the sized leaves.
* The balance pads did not fall with the sized leaves (366 on the 75 MHz fold, 348 after).
* Lever 1 was not measured alone at 90 MHz.

Not run
-------

* The ``--release`` runs of both grades, for the three misses above.
* The fold-alone layouts' own checks and whole sign-off runs: they were measured for power and timing only.
