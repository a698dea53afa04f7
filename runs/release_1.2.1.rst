Release 1.2.1
=============

Release 1.2.1 signs off both speed grades. The 90 MHz grade ``pru_90`` was open in release 1.2 only because the
testbench's reset run failed at 11.111 ns; the bench now derives that wait from the period. The release also moves
the 90 MHz grade's receive clock mux, keeps every synchronizer's stages together and out of repair in both grades,
and derives the status crossing's bound per grade.

Both grades were built from fresh clones of commit 2b6357e, ``pru`` by ``make signoff THREADS=8 PNR_THREADS=8
SIGNOFF_FLAGS=--release`` and ``pru_90`` by the same command with ``GRADE=90``, one after the other, with the locked
files beside the checkout. Their figures were recorded before by a whole ``--record`` run of each grade on a fresh
clone (``pru`` on 75937e6, ``pru_90`` on 8b97bb5), and each release run rebuilt its record run's final DEF byte for
byte. Paths into and out of the SRAM macros rest on their typical-only timing view, derated by 10%, so their slack,
the SRAM clock offsets, the macro power and the IR drop are estimates.

The 75 MHz grade, ``make signoff``, 38 min 11 s wall:

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, equiv, parasitics, electrical, corners, slack, antenna,
         coverage, placement, grid, clocks, constrained, exceptions, sdc, macros, power, gatesim, routing, rtl,
         mutants, ir, lvs
   PASS  drc          3 of 3 items passed, 1146 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 228 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pru: 31 passed; not applicable: frozen, rebuilt, levels

The 90 MHz grade, ``make GRADE=90 signoff``, 41 min 48 s wall:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  gatesim      18 of 18 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 493 s
   PASS  lock, design, size, structure, crossings, equiv, parasitics, electrical, corners, slack, grid, placement,
         macros, antenna, clocks, constrained, exceptions, sdc, power, routing, rtl, ir, lvs
   PASS  drc          3 of 3 items passed, 1356 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 261 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pru_90: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed on both layouts: the scan flush of all eight chains, the four-state reset check on the RTL
and the final netlist, the clock report at ss, tt and ff, the hold-buffer share, the floorplan and scan targets, the
synchronizer stages, the worst-path table and the reading of the views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 75 MHz, 1.2
     - 75 MHz, 1.2.1
     - 90 MHz, 1.2
     - 90 MHz, 1.2.1
   * - Setup at ss, functional / shift
     - +1.000 / +6.933 ns
     - +0.969 / +5.388 ns
     - +0.437 / +4.443 ns
     - +0.622 / +2.849 ns
   * - Hold at ff, functional / shift
     - +0.087 / +0.056 ns
     - +0.022 / +0.017 ns
     - +0.048 / +0.048 ns
     - +0.061 / +0.061 ns
   * - Placed cells; standard-cell area after routing
     - 43,914; 490,962 um2
     - 43,821; 489,260 um2
     - 52,364; 561,260 um2
     - 52,142; 563,388 um2
   * - Hold buffers
     - 375 and 13 delay cells, 0.64%
     - 355 and 12 delay cells, 0.62%
     - 319 and 15 delay cells, 0.57%
     - 286 and 16 delay cells, 0.49%
   * - Power, of which SRAMs (estimate)
     - 121.5, 85.2 mW
     - 121.4, 85.2 mW
     - 149.6, 102.2 mW
     - 149.5, 102.2 mW
   * - Static IR drop
     - 0.40%
     - 0.40%
     - 0.51%
     - 0.51%
   * - Synchronizer stages apart, median / largest
     - 19.8 / 459.8 um
     - 0 / 0 um
     - 10.6 / 262.9 um
     - 0 / 0 um
   * - Bench; gate-level simulation
     - 15 of 15; 18 of 18
     - 15 of 15; 18 of 18
     - open (test=resets)
     - 15 of 15; 18 of 18
   * - Coverage, lines / branches
     - 99.84 / 99.60%
     - 99.84 / 99.60%
     - open
     - 99.86 / 99.61%
   * - Mutants caught, all / control
     - 30 of 30, 17 of 20
     - 30 of 30, 16 of 20
     - open
     - 30 of 30, 16 of 20

The 75 MHz grade's 1.2 figures are release 1.1's layout. Its control draw now counts 16 of 20: mutant 110
(``u_seq.smp_valid_q`` without reset), which sign-off set aside by rule and redrew in release 1.2, is now drawn and
survives. It is the survivor that tests/mutants/prove.py proves equivalent as ``sample_valid``, and the 90 MHz grade's
draw holds it too. Synthesis is unchanged in both grades (36,297 and 43,852
cells), and so are the burst-to-gate latency (26 and 27 cycles) and the gate rate (100%).

Clock report
------------

Insertion is the latest arrival at a clock's sinks and skew the spread over all its sinks without the scheduled
offsets, in ns at ss / tt / ff, on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - 75 MHz insertion
     - 75 MHz skew
     - 90 MHz insertion
     - 90 MHz skew
   * - ``clk_core``
     - 2.709 / 1.567 / 1.095
     - 0.474 / 0.326 / 0.252
     - 2.729 / 1.561 / 1.083
     - 0.465 / 0.305 / 0.230
   * - ``clk_rx``
     - 2.579 / 1.442 / 0.980
     - 0.288 / 0.132 / 0.093
     - 2.626 / 1.482 / 1.012
     - 0.190 / 0.131 / 0.097
   * - ``clk_fab``
     - 2.283 / 1.336 / 0.937
     - 0.147 / 0.086 / 0.063
     - 2.224 / 1.266 / 0.877
     - 0.125 / 0.070 / 0.053
   * - ``scan_clk``
     - 2.801 / 1.620 / 1.129
     - 0.474 / 0.326 / 0.252
     - 2.981 / 1.698 / 1.174
     - 0.465 / 0.305 / 0.230

Every clock and every scheduled group met at ss, tt and ff in both grades. The achieved schedules are
runs/skew_schedule_achieved.rst and runs/skew_schedule_achieved_90.rst. In the 75 MHz grade the ECO stage swapped
three SRAM clock pads, and the latest SRAM clock pin at ff lies 0.031 ns inside its band. The 75 MHz grade's
``clk_core`` skew rose from 0.355 to 0.474 ns at ss with the new placement; it was not analysed further.

The testbench fix
-----------------

The run test=resets waited for gate 69 of a first pulse, then 40 ``clk_core`` cycles, then reset the receive side.
The reference model treats gates taken less than its 500 ns cut window before a receive reset as possibly cut, and a
first pulse may not be cut. At 11.111 ns the 40 cycles were 444 ns, so the run failed on any RTL with ``MODEL ERROR:
uncertain cut at gate 69 of a first pulse`` (and gates 68 and 67). The wait is now derived from the window:

.. code-block:: diff

          wait_gate(69);
   -      repeat (40)
   +      // ends more than a core period after gate 69 has left the cut window, whatever the clk_core period
   +      repeat (int'($ceil(cut_window / core_period)) + 2)
            @(posedge clk_core);

``wait_gate`` returns at the ``clk_rx`` edge that takes gate 69, and N core edges last between N-1 and N periods, so
ceil(W/P) + 1 edges are the least that clear the window and one more gives a period of margin. That is 40 edges at
13.333 ns, as before, and 48 at 11.111 ns (522 to 533 ns after gate 69). No assertion, case, draw, bound or run
changed, and the reference model and the SRAM model are untouched.

Every other count of cycles that the bench sets against a time in ns was read: reset lengths, the cut window, the
configuration settle and drain waits, safe stalls, the status handshake sweep, the receive and core reset phase
sweeps, flush gaps, the overflow rounds at a 5 ns ``clk_rx``, the twelve gates behind a burst, the four-edge stall,
the 90,000-sample overflow, the configuration handshake sweep and the watchdogs. None changes what its case tests at
11.111 ns, so none was changed. One comment ("more than 73000" samples dropped) holds at 13.333 ns only; the count
saturates at 65,535 at both periods.

The bench at both periods
~~~~~~~~~~~~~~~~~~~~~~~~~

All nine runs pass on the released RTL at 13.333 ns and on the grade's RTL at 11.111 ns. Release 1.2's bench and the
fixed bench print identical lines in all nine runs at 13.333 ns (seed 1), checkpoint times, word counts, gate rate
100% and latency 26 cycles included.

As a probe, test=resets ran on the grade's RTL at other periods:

.. list-table::
   :header-rows: 1

   * - Period
     - Result
   * - 12.0 ns
     - pass
   * - 12.5 ns
     - fail
   * - 10.0 ns
     - fail, 61 errors ("moment word for gate 68 where gate 67 was expected"); the released RTL fails the same way

Both failures are a race in the bench, not in the cut window. The receive reset of that case lasts 100 ns and starts
on a core edge, so at 10.0 and 12.5 ns the bench raises ``mo_ready`` in the same time step as a ``clk_core`` edge,
where every other input changes 1 ns after the edge. The output buffer's count and pointer flops take the new value
at that edge and the output register's latch clock gate does not, so word 67 is skipped. Raising ``mo_ready`` 0.5 ns
later makes both periods pass. It was left, because the change would alter the released grade's stimulus and the run
at 11.111 ns does not meet it.

The grade's verification by sign-off
------------------------------------

With the bench fixed, sign-off measures the grade itself: bench 15 of 15, gate-level simulation of all nine runs on
the synthesized and the final netlists (18 of 18), coverage and the mutant draw. The four rows of ``pru_90`` left
signoff/pending, which is now empty. The own stand-in for coverage and mutants on eight runs was removed with its
hand-copied design file. The proofs of the grade's prefix adders stay (tests/grade_90/prefix_adders.py).

The survivors of the grade's draw and their dispositions are in the PRU Design Review, section Mutant survivors of
the 90 MHz grade. The four control survivors are proved equivalent by tests/mutants/prove.py with the grade's
defines. The flop ``u_lane_hh.valid2_q`` without reset, which the seed-3 draw of release 1.2 left, is a listed
weakness: it can add one pipeline clock pulse at the first edge of a reset, and every register that it loads is
loaded again before any write or sent word uses it. The same miter proves it for the 75 MHz lane in 22 s, and the
prover gave no answer on the grade's five-stage lane within 5 minutes.

``make ci`` now runs the grade's bench, coverage and mutants, the mutant proofs with the grade's defines (8 of 8,
21 s), the prefix-adder proofs (8 of 8, 1 s) and the status bound test of each grade. Each proof step was seen to
fail on a bad input (a status acknowledge synchronizer starting low, a tracker adder cut to four prefix levels).

The status crossing's bound
---------------------------

The interface stated that the core's status reaches the register slave within 16 ``clk_core`` cycles, derived at
75 MHz. Derived again from the handshake, a value that changes at a load edge waits one round trip and the next
request: five crossings, three into ``clk_fab`` and two into ``clk_core``, each with the crossing delay D (at most
one ``clk_core`` period, bounded by the constraints' ``set_max_delay``), up to one receiving period and two more
receiving edges, so 5 D + 9 Tf + 6 Tc.

.. list-table::
   :header-rows: 1

   * - Bound
     - 75 MHz
     - 90 MHz
   * - Status, derived
     - 296.7 ns, 22.25 cycles
     - 272.2 ns, 24.5 cycles
   * - Status, worst measured at D = 0 / D/2 / D
     - 210.0 / 233.3 / 263.3 ns
     - 194.4 / 222.2 / 261.1 ns
   * - RX_OVERFLOW, derived (D + 3 Tf); worst measured
     - 63.33; 63.33 ns
     - 61.11; 61.11 ns

The 16 cycles held only for crossings with almost no delay, at 75 MHz too. The PRU Interface Specification now
states the bound of each grade, and the PRU Specification, section Status crossing, gives the derivation. The test
(tests/status_bound, ``make status-bound``) sweeps both clocks' phases over 2,000 points with crossing delays of 0,
D/2 and just under D, after a core reset and in the running handshake, and fails on any delay over the bound. It was
seen to fail with an extra stage planted on the request (313.3 and 288.9 ns) and on the overflow count. On the
routed layouts the request and acknowledge crossings keep 9.4 to 11.9 ns of their bound at ss.

The 90 MHz grade's receive clock
--------------------------------

In release 1.2 the grade's ``clk_rx`` reached its sinks at 3.228 ns at ss, 0.57 ns later than at 75 MHz. The tree
itself was the same in both grades (nine cells from pin to sink). Placement had left the receive clock mux under the
north clock pins at (1205, 1471) um, 1.2 mm east of the ``clk_rx`` pin and 0.9 mm past the receive FIFO, so the
clock ran 1.7 mm east into the mux and 1.5 mm back west to its hub. That cost 0.62 ns between the pin and the hub
output (1.475 ns at 75 MHz, 2.095 ns here). The grade's larger burst-analyzer region also lies about 240 um south of
the FIFO's sinks, worth about 0.1 ns.

The tree step now moves the grade's receive mux to the spine's west end, (600, 1250) um, between the ``clk_rx`` and
``scan_clk`` pins, before its drivers and trunk are placed (``RECEIVE_MUX_LOCATION`` in the grade's settings).
The grade's ``scan_clk`` trees are now padded towards the latest tree's middle rather than the widest tree's
(``SCAN_BALANCE_AIM``), because the delay cells can only delay a tree; with the mux moved, the widest-tree aim left
``scan_clk`` 0.682 ns of skew at ss. The 75 MHz grade keeps the widest tree, the core tree, whose middle lies within
0.1 ns of the latest. A first release attempt on 64663ed, which applied the latest aim to both grades, took the
receive tree as the 75 MHz grade's reference after the synchronizer change, and that layout overflowed global
routing by one track at the tree step's next stage. The attempt was stopped, and the aim became a setting of each
grade in 2b6357e, with which both grades rebuild their record runs' final DEFs byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure at ss / tt / ff
     - 1.2
     - 1.2.1
   * - ``clk_rx`` insertion
     - 3.228 / 1.862 / 1.283 ns
     - 2.626 / 1.482 / 1.012 ns
   * - ``scan_clk`` insertion
     - 2.807 / 1.610 / 1.113 ns
     - 2.981 / 1.698 / 1.174 ns

Synchronizer stages
-------------------

An own check (scripts/sync_stages, ``make sync-stages``) finds every synchronizer by its register names (37, with 100
flops and 63 stage-to-stage nets, the same in both grades) and fails on any other load or driver on a stage net,
apart from the next scan flop's scan input or a lockup latch, on a missing or unlisted stage, and on stages more
than 5 um apart. On release 1.2's final layouts:

.. list-table::
   :header-rows: 1

   * - Release 1.2
     - 75 MHz
     - 90 MHz
   * - Stage nets joining their two flops alone
     - 62 of 63
     - 63 of 63
   * - Other loads
     - ``u_ahb_regs.u_rx_reset_sync.meta_q`` through rebuffer565 and antbuf8492
     - none
   * - Stages apart, median / largest; nets over 5 um
     - 19.8 / 459.8 um; 42
     - 10.6 / 262.9 um; 32

The buffers came from global placement's own timing repair. The flow now takes any buffer off a stage net after
global placement (two in the 75 MHz grade), stacks each synchronizer's stages in a column, one stage a row, at the
last stage's place, and keeps the stages and the stage nets from repair and resizing from detailed placement on.
The flops are freed only while the tree builder connects their clock pins. The scan chains are stitched along the
columns. In both grades every pair now abuts. In the layouts of that change, before the receive clock fix, the worst
hold on a stage net at ff was +0.122 ns (75 MHz) and +0.129 ns (90 MHz), with no hold buffer. A planted buffer between the first two stages of the core reset synchronizer is caught as a fault of
both grades.

This moved the 75 MHz grade's layout (final DEF ca427a49 against release 1.2's 162101d4), so its figures above come
from the new record run. Setup at ss lost 0.031 ns and hold at ff fell to +0.022 ns (functional) and +0.017 ns
(shift), both on scan-input paths between neighbouring flops; the hold-buffer share and the power are unchanged.

Pictures
--------

runs/layout.png and runs/layout_90.png are the routed layouts, runs/units.png and runs/units_90.png the cells by unit,
and runs/congestion.png and runs/congestion_90.png the global-route congestion, all from the record runs.

Not run or open
---------------

* The bench race at 10.0 and 12.5 ns (above) is not fixed.
* ``u_lane_hh.valid2_q`` without reset is not proved on the grade.
* Two survivors of the seed-3 draw of release 1.2 (``!status_hidden`` stuck at 1 in ``ahb_hrdata``, ``u_seq.gate_valid_q``
  without reset) were not analysed; the released draw does not hold them.
* The cause of the 75 MHz grade's higher ``clk_core`` skew after the synchronizer change was not analysed, nor the
  fall of its shift-mode setup at ss (+6.933 to +5.388 ns) and of the 90 MHz grade's (+4.443 to +2.849 ns).
* The 90 MHz grade's views read within 5.0 ps of the block's timing on the output arcs at ss, at the reading check's
  5 ps tolerance (the 75 MHz grade's within 4.6 ps).
* Both grades' global routing passes with about one track to spare: several trial layouts of this release overflowed
  by one track after small changes in the tree.
