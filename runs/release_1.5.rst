Release 1.5: long bursts, CFG_BUSY in a core reset, the SRAM read hold
=======================================================================

Release 1.5 mends two faults of release 1.4's RTL in both grades, times a hold that release 1.4 left untimed, and
regenerates the hand-off's achieved skew schedule and clock arrival. The records are the 75 MHz layout of 90e1833 and
the 90 MHz layout of f32b7f6; the release commit, which holds both, is eb54470 (section Release runs).

RTL faults and their tests
--------------------------

A burst of more than 128 samples ended at its 128th sample as well as at its tagged last one, so the dwell start,
the configuration load and the tracker's wait came while the rest of the burst still arrived. During that wait the
sequencer read nothing, and at 75 MHz the receive FIFO overflowed once (L - 128) + d >= 17 for L burst samples and d
direct gates. A receive reset after the 128th sample left a dwell started for a dropped pulse, and a write that
reached the core after the 128th sample missed its dwell. The sequencer now discards the samples after the 128th in
TAIL as they arrive and ends the burst at its tagged sample, where PULSE_ERROR counts it (commit 84ba356).

STATUS showed CORE_RESET 1 beside CFG_BUSY 0 on the first read after a core reset's fall, because the dirty flag is
set one ``clk_fab`` edge after the core's reset state. CFG_BUSY now includes that state.

The testbench runs ``long_bursts`` and ``core_reset_status`` were added at 791e1ed, on release 1.4's RTL, and the RTL
was mended in the next commit. Each row is sign-off's bench group (``--only design,bench``).

.. list-table::
   :header-rows: 1

   * - RTL
     - 75 MHz
     - 90 MHz
     - Failing lines on release 1.4's RTL
   * - 791e1ed (release 1.4's RTL)
     - FAIL, 15 of 17
     - FAIL, 15 of 17
     - ``RX_OVERFLOW 1 after a burst of 140 samples and 8 direct gates, expected 0`` (75 MHz only);
       ``16 moment words never came``; ``register DWELL: expected 0x00010003, got 0x00010004``;
       ``register TRACK_X1: expected 0x0013b239, got 0x00176d62``;
       ``STATUS read 6 of a core reset at phase 0/8 gave 0x00000002, CORE_RESET without CFG_BUSY``
   * - 84ba356
     - PASS, 17 of 17 (latency 26)
     - PASS, 17 of 17 (latency 27)
     -

The bench expects no PULSE_ERROR count for a long burst that a receive reset cuts, as the PULSE_ERROR row says. An
earlier form of the mend counted such a burst at its 129th sample, and the bench failed it (``register PULSE_ERROR:
expected 0x00000000 (0), got 0x00000001 (1)``).

SRAM read hold
--------------

Every read capture takes ``dout1`` at the rising edge that is also the macro's next selected read, and the kit's
view gives ``dout1`` falling-edge arcs alone. The kit's transistor netlist, cut to the two rows read, holds the word
for 3.010 ns after that edge at ff (run record SRAM read-data hold after the rising clk1 edge). Every timing step and
sign-off now read a copy of the kit's view with a rising-edge arc of 3.0 ns (commit 1e1bdb3). On the 75 MHz
record layout of 90e1833 and the 90 MHz record layout of f32b7f6 the least hold slack of a read capture at ff is
2.488 ns (``u_lane_vv.read_q[6]``) and 2.490 ns (``u_lane_vv.read_q[24]``), in OpenROAD on the final DEF and the
views' extraction (2.453 ns on the 75 MHz layout of 726d5c6, 2.476 ns on the 90 MHz layout of c7bef89), so a macro
hold of about 0.24 ns would still meet it, and the -0.12 ns offset of the SRAM clock pins is kept. With a view of
0.1 ns the same timing fails (-0.122 ns at ``u_lane_vv.read_q[6]`` on the 75 MHz record layout, -0.157 ns on the
layout of 726d5c6), so the arc is timed. A trial view of 0.3 ns made the 75 MHz flow add hold buffers to 111 of the 224 read-data nets.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Result
   * - 75 MHz, view at 0.3 ns (trial)
     - 84ba356 and the view's first form
     - routed, setup +0.842 ns, hold +0.063 ns (flow's extraction)
   * - 90 MHz, view at 0.3 and 1.0 ns (trials)
     - the same
     - global routing overflowed by 8 and 12 tracks in the first channel north of the spine
   * - 90 MHz, with a soft blockage 40 um into that channel
     - c7bef89 and trials before it
     - 1 track of overflow at a view of 1.0 ns, none at 0.3 ns and at 3.0 ns; setup +0.648 ns, hold +0.055 ns
   * - 90 MHz record
     - c7bef89
     - ``SIGNOFF PASS pru_90: 30 passed; not applicable: frozen, rebuilt, levels, record``, 124.76 mW, setup
       +0.649 ns, hold +0.055 ns, final DEF 19eb2aa6…; every own check passed but the route room, a cut of 2%
       against 4%, with its last tracks in the burst analyzer's north part
   * - 90 MHz, the burst analyzer's guide from 950 um up (trial)
     - c7bef89 and that guide
     - no overflow, route room 6%, every clock group met at ss, tt and ff
   * - 90 MHz record
     - f32b7f6
     - ``SIGNOFF PASS pru_90: 30 passed; not applicable: frozen, rebuilt, levels, record``, 124.93 mW (goal at most
       134.3), setup +0.567 ns, hold +0.002 ns at ff, final DEF 4b0d0185…; every own check passed: clock report met
       at ss, tt and ff, route room 6%, synchronizer stages 0.00 um apart, hold buffers 0.55%, views read, power
       breakdown within 0.05 mW; ``make GRADE=90 signoff SIGNOFF_FLAGS=--record THREADS=8``, 25 min of sign-off
   * - 75 MHz
     - c7bef89
     - routed, setup +0.868 ns; sign-off's electrical check failed 15 of 19 on a synchronizer stage's scan branch
       (153.9 fF, limit 106.2), which its whole run also showed before it was stopped
   * - 75 MHz
     - 726d5c6 (ECO buffer on that scan branch)
     - sign-off's slack and electrical checks pass (45 of 45, 19 of 19; setup +0.869 ns, hold +0.012 ns); the clock
       report misses at ss (section Clock schedule at 75 MHz)
   * - 75 MHz record
     - 90e1833 (ECO hub and early-tap swaps)
     - ``SIGNOFF PASS pru: 30 passed; not applicable: frozen, rebuilt, levels, record``, 103.06 mW (goal at most
       110.0), setup +0.743 ns, hold +0.015 ns at ff, final DEF 2a3e0229…; clock report met at ss, tt and ff; every
       own check passed but the route room (a cut of 2% against 4%, pending) and the views reading, which failed on
       a name form and passes with the fix of 5d6d858; ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a fresh clone,
       about 22 min of sign-off (drc 1,292 s)

Lines of the 75 MHz record run of 90e1833::

    PASS  bench        17 of 17 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  electrical   19 of 19 items passed, 175 s
    PASS  slack        45 of 45 items passed, 177 s
    PASS  clocks       16 of 16 items passed, 271 s
    PASS  routing      6 of 6 items passed, 367 s
    PASS  gatesim      22 of 22 items passed, 375 s
    PASS  power        6 of 6 items passed, 273 s
    PASS  mutants      2 of 2 items passed, 494 s
    PASS  lvs          10 of 10 items passed, 788 s
    PASS  drc          3 of 3 items passed, 1292 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 8 s
    SIGNOFF PASS pru: 30 passed; not applicable: frozen, rebuilt, levels, record

Lines of the 90 MHz record run of f32b7f6::

    PASS  bench        17 of 17 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  electrical   19 of 19 items passed, 219 s
    PASS  slack        45 of 45 items passed, 227 s
    PASS  clocks       16 of 16 items passed, 324 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  gatesim      22 of 22 items passed, 384 s
    PASS  power        6 of 6 items passed, 395 s
    PASS  mutants      2 of 2 items passed, 513 s
    PASS  lvs          10 of 10 items passed, 789 s
    PASS  drc          3 of 3 items passed, 1389 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 8 s
    SIGNOFF PASS pru_90: 30 passed; not applicable: frozen, rebuilt, levels, record

Release runs
------------

Both on the release commit eb54470, one whole sign-off at a time, with ``make [GRADE=90] signoff
SIGNOFF_FLAGS=--release THREADS=8``:

.. list-table::
   :header-rows: 1

   * - Grade
     - Clone
     - Verdict
     - Own checks
   * - 75 MHz
     - the fresh clone of 90e1833 that made the record, moved to eb54470; no layout stage ran again
     - ``SIGNOFF PASS pru: 31 passed; not applicable: frozen, rebuilt, levels`` (faults 12 of 12, record 18 of 18),
       final DEF 2a3e0229… as recorded; drc 1,117 s, the longest group
     - all pass but the route room (a cut of 2% against 4%, pending)
   * - 90 MHz
     - a fresh clone of 90e1833, whole flow, sign-off's slack and electrical tables, the ECO again and the views,
       then moved to eb54470
     - ``SIGNOFF PASS pru_90: 31 passed; not applicable: frozen, rebuilt, levels`` (faults 12 of 12, record 18 of
       18), final DEF 4b0d0185… as recorded; drc 1,335 s
     - all pass (clock report met at ss, tt and ff, route room at least 4%, hold buffers 0.55%, views read, power
       breakdown +0.0000 mW)

Clock schedule at 75 MHz
------------------------

On the 75 MHz layout of 726d5c6 the clock report on the layout's own extraction missed at ss:
``u_lane_hv_im.u_sram.u_macro/clk0`` at -0.294 ns against its band down to -0.27 ns, and ``burst_loop`` with a mean of
+0.164 ns against 0.15 ns; tt and ff were met. Traced on the routed layout at ss, in OpenROAD with the same
extraction:

- The burst analyzer's 623 registers hang on ``clk_core_hub_3``, which stands at the hub place on the spine (1186,
  998 um) and drives its eight branch nodes, all at the analyzer's centroid near (240, 1495 um), over about 1.4 mm of
  wire: 0.22 ns of wire delay and a slow hub output at ss. The hub subtrees' means at ss ranged from -0.129 ns
  (``hub_6``) to +0.177 ns (``hub_3``) and +0.232 ns (``hub_7``). Smaller leaves, gates or branch nodes under the
  hub moved the mean by 0.01 ns or less, and moving the hub towards its branches sped the analyzer but slowed the
  root and pushed the latest register past 3.0 ns (placement estimates).
- The early tap of hv_im clk0 hangs on ``clk_core_hub_5_net`` 748 um from the pin and drives the gate over that
  wire. No pad lay inside the band at ss: clkdlybuf4s25_2 -0.308 ns, clkdlybuf4s25_1 -0.278 ns, clkdlybuf4s50_1
  +0.067 ns (without on-chip variation). A smaller tap is slower into that wire: clkinv_8 -0.242 ns and clkinv_4
  -0.074 ns at ss with clkdlybuf4s25_2 (-0.148 and -0.097 ns at ff).
- A hub of an early subtree at clkbuf_8 delays that subtree and lifts the clock's mean: ``hub_6``, ``hub_5`` and
  ``hub_2`` together took the analyzer's offset from +0.173 to +0.115 ns at ss (arrival-based trial) while the
  latest register came 0.014 ns earlier, because the root drives less input load.

The ECO stage does both since 90e1833 (section Layouts): the hubs of the earliest subtrees take clkbuf_8 one at a
time, each kept only where the late group gains at every corner and the latest register comes no later, until the
group keeps 0.03 ns inside its tolerance; and a gated SRAM pin that no pad keeps 0.05 ns inside its band tries its
early tap at clkinv_16, clkinv_8 and clkinv_4 with every pad. On the 75 MHz record layout it took ``hub_6``,
``hub_5`` and ``hub_2`` (burst_loop from 0.014 ns outside to 0.038 ns inside its tolerance in the stage's own
measure), and the early taps of ``u_lane_hv_re`` clk1 (clkinv_4) and ``u_lane_vv`` clk1 (clkinv_8). The clock report
of the record run then meets every clock and group at ss, tt and ff: ``burst_loop`` +0.113 ns at ss, hv_im clk0
-0.176 ns, the least SRAM pin 0.026 ns inside its band (``u_prev_h`` clk0 at ss), ``clk_core`` insertion 2.934 ns
(was 2.956) and skew 0.448 ns (was 0.503) at ss. On the 90 MHz layout every group keeps the margin (least
``tracker_loop``, 0.031 ns), so the stage makes the record's edits and its final DEF stays the record's (4b0d0185…,
checked on the record build and on a fresh clone).

Open
----

- The 75 MHz route room is a cut of 2% against the check's 4% (pending list), its last tracks spread over the
  configuration crossing and sequencer, the correction NCO and the burst analyzer.
- The new word comes 2.1 ns after the falling edge in the SRAM netlist at ff, where the kit's view gives 0.383 ns, so
  the read paths' setup rests on the view.
- The hold estimate of the SRAM read word uses an array cut to two rows; a run of the whole netlist had not ended
  after 50 minutes.
- The 75 MHz hold at ff is +0.015 ns and the 90 MHz one +0.002 ns (sign-off, both records): thin.
