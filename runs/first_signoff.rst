First whole sign-off run
========================

The first whole run of ``make signoff`` started from commit de79e8c (PHASOR_WIDTH 12, the clock trunk of commit
23ee43c) and took 18 minutes for the sign-off command, 17 of them in DRC. It judged the routed layout before any ECO.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
   PASS  bench        15 of 15 items passed
   FAIL  crossings    1 of 2 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 3 pins over; worst input5620/X 1.522 ns (at most 1.488)
   PASS  slack        45 of 45 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  equiv        4 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rtl          3 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   figures: bench_gate_rate_pct=100 bench_burst_latency_cycles=26 synth_cells=36297 power_mw=117.82
            setup_slack_ns=1.016 hold_slack_ns=0.004254 die_aspect=1.4989

Diagnosis and fixes
-------------------

* structure, equiv, rtl: the configuration did not yet list the scan that the layout adds (scan_en held low), the
  137 lockup latches, or the 17 bus inputs that no register reads (ahb_hwdata[31:16], and ahb_htrans[0], which an
  AHB-Lite slave does not need). Once listed, a run of these checks alone on the same layout passed all four
  (structure 7 of 7, equiv 6 of 6, crossings 10 of 10, rtl 7 of 7, of which 877 of 18,460 compare points rest on
  random cycles).
* crossings: every crossing is now listed with its scheme: the Gray pointers and count and the handshake flags as
  synchronizers, the FIFO words and the two held configuration and status sets as qualified data, the reset ports
  and the reset states taken into other domains as resets.
* electrical: a hold delay cell on ``rx_burst`` drove 104 fF at 1.52 ns. The ECO stage reads sign-off's own tables,
  so ``make signoff`` now runs the timing and electrical checks first, lets the ECO repair what they report, and
  then judges the layout after it.

The global route of this run had 53 tracks over the adjusted capacity, at most 2 on an edge, all with free real
tracks, in the spine west of the cross lanes, where the placer puts part of the burst analyzer. Detailed routing
finished with no violation. The route stage's gate now allows that much (see flow/settings.tcl).
