The testbench's mo_ready race
=============================

Run test=resets failed at ``clk_core`` periods of 10.0 and 12.5 ns on both grades' RTL and passed at 11.111, 12.0 and
13.333 ns. The fault lay in the bench. Release 1.2.1 found it and left it open, as its record says (section The
testbench fix). Release 1.3's base fixes it, and the RTL, the reference model and the SRAM model are unchanged.

Cause
-----

The case "receive reset in a first pulse" holds ``mo_ready`` low while words wait in the output FIFO. It then waits
for a number of ``clk_core`` edges, so the receive reset starts in the time step of a core edge. The bench raised
``mo_ready`` directly when the 100 ns reset ended. At 10.0 ns (10 periods) and 12.5 ns (8 periods) that is again the
time step of a core edge. Every other input of the bench changes 1 ns after its clock's rising edge, and the
monitors sample 20 ps before it. Here the design could see ``mo_ready`` high at the edge while the monitor had seen it
low, so the design sent word 67 and the bench still waited for it:

.. code-block:: text

   ERROR 54674.770 ns: moment word changed or withdrew before mo_ready took it
   ERROR 54684.770 ns: moment word for gate 68 where gate 67 was expected
   ...
   549424.790 ns: 3408 moment words checked, 169 errors
   BENCH FAIL

Which of the two processes runs first in that time step is up to the simulator. The sign-off bench build and the
team simulator both took the new value at the edge and failed (169 and 171 errors, 61 printed lines each).

Fix
---

The case now leaves ``mo_ready`` to the output driver, which every other case uses. That driver raises it 1 ns after
the next ``clk_core`` edge, once the stall count is cleared and the mode is back to ready-high:

.. code-block:: diff

          reset_pulse(1'b0, 1'b1, 1'b0, 100.0);
   +      // The output driver raises mo_ready 1 ns after the next clk_core edge. The reset can end on an edge, where a
   +      // change made here would race the edge that samples it.
          stall_left = 0;
   -      mo_ready = 1'b1;
          ready_mode = READY_HIGH;

The one removed line is a stimulus assignment. No assertion, case, draw, bound or run was removed or loosened. At
the periods that passed before, ``mo_ready`` now rises one core cycle later. Nothing is lost by that, because the
receive reset has already cut the pulse and the words stay in the output FIFO until they are taken.

Other inputs that change on an edge
-----------------------------------

We added a probe to a scratch copy of the bench. It reported every change of a PRU input in the time step of a rising
edge of a clock pin. The nine runs ran at 10.0, 11.111, 12.0, 12.5 and 13.333 ns on both grades' RTL, before and after
the fix. The receive, AHB and ``mo_ready`` drivers never change an input in the time step of their own clock's edge,
apart from the case above. The remaining changes on an edge are reset edges:

.. list-table::
   :header-rows: 1

   * - Input
     - Edge
     - Where
     - Periods
   * - ``rst_rx_n``, asserted and released
     - ``clk_rx``
     - test=resets, receive reset in a later pulse (starts at the ``clk_rx`` edge that takes gate 50, lasts 5 periods)
     - all five
   * - ``rst_rx_n``, asserted
     - ``clk_core``
     - test=resets, receive reset in a first pulse, and flush through a receive reset
     - all five
   * - ``rst_rx_n``, released
     - ``clk_core``
     - the same two cases
     - 10.0, 12.5
   * - ``rst_rx_n``, asserted and released
     - ``clk_core``
     - test=resets, receive reset before a core edge, at the offset of 12.5 ns (one period)
     - 12.5
   * - ``rst_rx_n``, asserted and released
     - ``clk_core``
     - test=config, the receive reset of the case write during the core reset (starts 10 ns after a core edge)
     - 10.0
   * - ``rst_fab_n``, asserted
     - ``clk_fab``
     - test=resets, core reset while the fabric reset is held, and all resets together
     - all five
   * - ``rst_core_n``, ``rst_rx_n``, ``rst_fab_n``, asserted and released
     - ``scan_clk``
     - test=scan, each reset in test mode (starts at a checkpoint's edge, lasts 4 periods)
     - all five

The resets were left as they are. Each is asynchronous, and the PRU Interface Specification (section Resets) defines
what may happen at the edges around an assertion and a release. The bench's checks are written for the outcomes that it
allows: the receive model's cut window, the receive blackout up to the first sample that may be taken, and the fabric
response that is not judged at the reset's first edge. The cases that sweep a reset across a clock period test these
edges on purpose. To show that neither order decides a result, we ran all nine runs at the five periods on the 75 MHz
RTL with every ``reset_pulse`` and the held fabric reset started 1 ps later, so after any edge that they met, and again
with every release 1 ps earlier, so before its edge. All 90 runs gave the same verdicts as the unshifted bench (one
failure, test=inputs at 10.0 ns, see below). In test mode the reset synchronizers are bypassed, so a release on a
``scan_clk`` edge reaches the flip-flops directly, and the scan run passes both ways.

Inputs of one domain that change on another domain's edge (receive data on a ``clk_core`` or ``clk_fab`` edge, AHB
signals on a ``clk_core`` or ``clk_rx`` edge) are not sampled by that edge. ``test_mode`` changes at time 0, before any
clock runs, and the free ``scan_clk`` clocks nothing in functional mode.

Results
-------

test=resets, seed 1, on the bench that the sign-off bench check builds for each grade, run at each period:

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - Grade
     - Before the fix
     - After the fix
   * - 10.0
     - 75 MHz RTL
     - fail, 169 errors
     - pass, 0 errors, 3409 words
   * - 11.111
     - 75 MHz RTL
     - pass, 0 errors
     - pass, 0 errors, 3406 words
   * - 12.0
     - 75 MHz RTL
     - pass, 0 errors
     - pass, 0 errors, 3403 words
   * - 12.5
     - 75 MHz RTL
     - fail, 169 errors
     - pass, 0 errors, 3403 words
   * - 13.333
     - 75 MHz RTL
     - pass, 0 errors
     - pass, 0 errors, 3400 words
   * - 10.0
     - 90 MHz RTL
     - fail, 169 errors
     - pass, 0 errors, 3409 words
   * - 11.111
     - 90 MHz RTL
     - pass, 0 errors
     - pass, 0 errors, 3406 words
   * - 12.0
     - 90 MHz RTL
     - pass, 0 errors
     - pass, 0 errors, 3403 words
   * - 12.5
     - 90 MHz RTL
     - fail, 169 errors
     - pass, 0 errors, 3403 words
   * - 13.333
     - 90 MHz RTL
     - pass, 0 errors
     - pass, 0 errors, 3400 words

The team simulator, run directly on the same sources with the kit's cell models, gave the same verdicts at all ten
points, with 171 errors at each failing point before the fix. At 10.0 and 12.5 ns the fixed bench takes one word
more than before (3409 against 3408, 3403 against 3402), which is word 67 that the race had lost.

All nine runs at each grade's own period, before and after the fix, by ``signoff run signoff/pru.toml --only
lock,design,bench`` and the same for ``pru_90``, each into its own folder:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before the fix
     - After the fix
     - Lines that differ
   * - ``pru``, 13.333 ns
     - PASS (lock 3, design 14, bench 15 items)
     - PASS (lock 3, design 14, bench 15 items)
     - none, in all nine runs
   * - ``pru_90``, 11.111 ns
     - PASS (lock 3, design 14, bench 15 items)
     - PASS (lock 3, design 14, bench 15 items)
     - none, in all nine runs

Every printed line of all 18 logs is the same before and after the fix, including checkpoint times, word counts,
``FIGURE gate_rate_pct 100`` and the burst latency (26 cycles on the 75 MHz grade, 27 on the 90 MHz grade). Only the
simulator's own wall-time lines differ. At these periods the receive reset of the fixed case does not end on a core
edge, and the one cycle by which ``mo_ready`` now rises later changes no word and no time that the bench prints.

Not run or open
---------------

* test=inputs fails at 10.0 ns on the 75 MHz RTL because the bench's overflow rounds assume the core's timing at
  the grades' periods. The design is not at fault. We ran the committed RTL and bench on the team simulator with
  ``+test=inputs +seed=1 +period_ns=10.0``:

  .. code-block:: text

     ERROR 24168.477 ns: register RX_OVERFLOW after overflow round 7: expected 0x00000024 (36), got 0x00000023 (35)
     ERROR 26418.387 ns: register RX_OVERFLOW after overflow round 8: expected 0x00000025 (37), got 0x00000024 (36)
     ERROR 27473.819 ns: gate 16 lane hh: expected 150346, got 197094
     ...
     441203.839 ns: 1668 moment words checked, 596 errors
     BENCH FAIL

  The same run passes on the 75 MHz RTL at 13.333 ns, and with the 90 MHz grade's macro at 11.111 and 10.0 ns (1668
  words, 0 errors).

  Each round sends a 4-sample burst and then its gates at 200 MHz, starting 135 ns after the last burst sample, and
  expects gates 16 to 16 + k (k is the round number modulo 8) to meet a full input FIFO. A probe in a scratch copy of
  the bench compared each sample's write or overflow in the FIFO with that expectation. In round 7 gate 0 left the
  FIFO 241.3 ns after the last burst sample stood on the pins. The read pointer passed its three ``clk_rx``
  synchronizer stages, and gate 23, the last sample of the round, was written 260 ns after the burst into the entry
  that gate 0 had freed. The bench expected it to overflow, so the model dropped it while the RTL kept it, and the
  RTL's gates from 16 on in that pulse are one sample behind the model's, which gives the wrong sums. Every difference
  in every run was of this kind, one of the last two samples of a drop range written into an entry freed by gate 0.
  The RTL never dropped a sample that the bench expected to be written. After every round of every run the overflow
  count in ``clk_rx`` and its copy in ``clk_fab`` matched the number of samples that met a full FIFO, so no overflow
  was lost or counted twice in the count or its crossing.

  The rounds hold only while gate 0 is read later than 210 + 5k ns after the last burst sample (245 ns in rounds 7 and
  15), since the writer can use a freed entry from the fourth ``clk_rx`` edge after the read. The core reads it at
  edge 19 of the latency table in the PRU Specification (section Burst-to-gate latency), edge 20 in the 90 MHz grade,
  and the probe saw exactly that edge in every round. In time that is about 24 core periods after the burst (25 in the
  90 MHz grade), less about 5 ns. We stepped the ``clk_core`` phase over one period in 24 steps at two ``clk_rx``
  phases (12 steps at one phase for 10.25 and 10.5 ns), 16 rounds a run:

  .. list-table::
     :header-rows: 1

     * - Period (ns)
       - RTL
       - Runs
       - Gate 0 read after the burst (ns)
       - Result
     * - 13.333
       - 75 MHz
       - 48
       - 315.0 to 328.3
       - all pass
     * - 11.111
       - 90 MHz
       - 48
       - 272.8 to 283.9
       - all pass
     * - 10.0
       - 90 MHz
       - 48
       - 245.2 to 254.8
       - all pass
     * - 10.0
       - 75 MHz
       - 48
       - 235.2 to 244.8
       - all fail
     * - 10.25
       - 75 MHz
       - 12
       - 241.0 to 251.3
       - 10 fail
     * - 10.5
       - 75 MHz
       - 12
       - 247.1 to 257.5
       - all pass

  At the grades' own periods gate 0 was read at least 70.1 ns (75 MHz) and 27.9 ns (90 MHz) later than the rounds
  need, at every phase, so the failure cannot occur there. The PRU Interface Specification (section Receive input)
  states only that samples beyond the receive window's rule are dropped and counted, and which ones are dropped
  depends on the core period. The bench is frozen for this release, so the rounds were not changed, and test=inputs
  below about 10.5 ns on the 75 MHz RTL stays a failure of the bench. The trace used the team simulator alone. The
  sign-off bench build was not run again.
* Gate-level simulation, coverage and mutants were not run on the fixed bench. They belong to the whole sign-off
  runs.
