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

* test=inputs fails at 10.0 ns on the 75 MHz RTL, with and without the fix and on both simulators (``RX_OVERFLOW after
  overflow round 7: expected 36, got 35``, then wrong sums). It passes on the 90 MHz RTL at 10.0 ns and on both grades
  at their own periods. The overflow rounds expect a fixed set of samples to meet a full input FIFO, and that set
  depends on the core's timing. No input changes on its own clock's edge in that run. 10.0 ns is not a period of
  either grade, so the cause was not traced further and the rounds were not changed.
* Gate-level simulation, coverage and mutants were not run on the fixed bench. They belong to the whole sign-off
  runs.
