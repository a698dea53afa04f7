Release 1.4: revision B, power recovery
=======================================

Revision B is a new base of the PRU in both grades. It keeps release 1.3's function, with ECO 1 (CTRL[1]
CORR_BYPASS, ID 0x5052_5502) folded into the RTL, and cuts the power on the testbench's workload by at least 10%
against release 1.3's ECO 1 layouts. Its power changes are a clock gate on each SRAM port and clock leaves sized for
their load. ``pru`` and ``pru_90`` judge it with their locked limits unchanged, and with goals on ``power_mw`` of at
most 110.0 mW and 134.3 mW. This record gives the fold's own run, the power breakdown before and after, each lever's
gain, the schedule behind the gates, both grades beside release 1.3, the record and release runs, and what is open.

Both grades gave SIGNOFF PASS in their ``--release`` runs on the release commit 986793e, which holds both records,
with every planted fault caught (12 of 12) and each final DEF equal to its record's. Their own checks passed but the
75 MHz route room (2% against 4%), which stays on the pending list with its figure. The first release runs, on
5ba3c41, gave the same verdicts, and there the 90 MHz reading of the hand-off views missed by one arc at ss (5.02 ps
against 5 ps). The views of 986793e take every port table from OpenROAD, and read within 1.0 ps.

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
     - 336a7a7
     - the steps of ``make GRADE=90 signoff SIGNOFF_FLAGS=--record``, the layout built beside the 75 MHz release
       run, 49 min of sign-off
     - SIGNOFF PASS pru_90: 30 passed; not applicable: frozen, rebuilt, levels, record
     - 7d792ef4…
   * - Release, ``pru``
     - 5af360c
     - the steps of ``make signoff SIGNOFF_FLAGS=--release``, 65 min of sign-off
     - SIGNOFF PASS pru: 31 passed; not applicable: frozen, rebuilt, levels (faults 12 of 12, record 18 of 18)
     - 597e320f…, the record's
   * - Release, ``pru_90``
     - 5ba3c41, which holds both records
     - the steps of ``make GRADE=90 signoff SIGNOFF_FLAGS=--release``, 69 min of sign-off
     - SIGNOFF PASS pru_90: 31 passed; not applicable: frozen, rebuilt, levels (faults 12 of 12, record 18 of 18)
     - 7d792ef4…, the record's
   * - Release, ``pru``
     - 5ba3c41
     - the steps of ``make signoff SIGNOFF_FLAGS=--release``, the layout built beside the 90 MHz release run
     - SIGNOFF PASS pru: 31 passed; not applicable: frozen, rebuilt, levels (faults 12 of 12, record 18 of 18)
     - 597e320f…, the record's
   * - Release, ``pru_90``
     - 986793e, which holds both records and the views timed in OpenROAD
     - the steps of ``make GRADE=90 signoff SIGNOFF_FLAGS=--release``, 64 min of sign-off
     - SIGNOFF PASS pru_90: 31 passed; not applicable: frozen, rebuilt, levels (faults 12 of 12, record 18 of 18)
     - 7d792ef4…, the record's
   * - Release, ``pru``
     - 986793e
     - the steps of ``make signoff SIGNOFF_FLAGS=--release``, 56 min of sign-off
     - SIGNOFF PASS pru: 31 passed; not applicable: frozen, rebuilt, levels (faults 12 of 12, record 18 of 18)
     - 597e320f…, the record's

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
     - 124.31 mW (134.3)
     - +0.337 / +0.020 ns
     - 7 of 7; 2 of 2
     - all passed but the reading of the views (one output arc 5.0 ps off at ss); all passed on the release build
       of 986793e

The 90 MHz record of 336a7a7 replaces that of 544a9e8 (SIGNOFF PASS pru_90, 30 passed, 124.42 mW, setup +0.636 ns,
hold +0.027 ns, final DEF 2da797a0…), whose own checks missed the route room (2%) and the synchronizer stages (four
pairs 5.44 to 9.08 um apart). Commit 336a7a7 changed only the 90 MHz layout: the synchronizer stages are locked
through the clock tree step and the repair after global routing, and a soft blockage of 50 by 100 um keeps cells out
of the first column's corner east of the first channel's north mouth. The route room rose from 2% to 4%, with its last
tracks now in the burst analyzer, and the largest stage gap fell from 9.08 to 0.00 um. The setup slack at ss fell from
+0.636 to +0.337 ns, and its worst path moved from the tracker to the burst analyzer's product stage
(``u_seq.sample_q[0]`` to ``u_burst.product_re_q[0][10]``). The hold slack at ff fell from +0.027 to +0.020 ns. Both
stay inside their limits. The grade's ``--release`` run on 5ba3c41, the commit that holds this record, rebuilt the
same final DEF.

The setup change was traced on that path in OpenROAD, on both record layouts' final DEFs with sign-off's ss
parasitics. Its slack fell from +1.256 to +0.337 ns:

* The launching register's clock comes 0.180 ns later. The tree step put a balance pad (clkbuf_2, 0.218 ns) in front
  of its clock gate copy, whose leaf the new placement left early.
* The data path takes 0.706 ns more after the repair behind the tree sized and buffered it anew. The register's
  output passes three inverters where one stood, a nor2_1 drives four loads with a 0.588 ns transition (0.377 ns),
  an fa_1 stands where an fa_2 stood (0.960 against 0.776 ns), and a buf_1 (0.200 ns) was added ahead of the last
  full adder.
* The capture clock comes 0.023 ns earlier.

The burst analyzer's worst path on the layout of 544a9e8 had +0.738 ns.

The 75 MHz release run of 5af360c rebuilt the record's layout, whose final DEF it repeats (597e320f…), and its own
checks passed but the route room, as in the record run.

For the release runs of 986793e both grades' layouts were built side by side on fresh clones of 30552ea, each through
``make finish`` and the ECO stage's ``signoff run --only slack,electrical``. Each clone was then moved to 986793e, whose
changes from 30552ea are the views' sessions and documents, and built its views and ran the sign-off run and the own
checks there. No layout stage ran again after the move, and each final DEF is its record's.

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
layout, both on the same workload, corner and mode. The 75 MHz "after" is the release run of 5af360c, and the 90 MHz
"after" the record run of 336a7a7, whose layout the grade's release run keeps.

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
     - 0.160
   * - Macros, fixed charge of the limits
     - 56.000
     - 56.000
     - 67.200
     - 67.200
   * - Clock network, buffers, delay cells, inverters and muxes
     - 13.556
     - 11.555
     - 18.927
     - 14.868
   * - Clock network, balance pads
     - 1.637
     - 1.384
     - 1.832
     - 1.514
   * - Clock network, offset pads
     - 0.164
     - 0.050
     - 0.186
     - 0.051
   * - Clock network, clock gates
     - 2.966
     - 2.639
     - 4.105
     - 3.846
   * - Clock network, register clock pins
     - 6.684
     - 6.670
     - 9.854
     - 9.838
   * - Registers without their clock pins
     - 2.443
     - 2.391
     - 3.285
     - 3.230
   * - Combinational logic
     - 9.854
     - 9.736
     - 10.476
     - 10.442
   * - Physical cells
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Total, and ``power_mw``
     - 122.472
     - 103.482
     - 150.826
     - 124.306

By unit, each cell gives the fold's figure and then the after layout's. A unit holds its cells, its macros with
their share of the fixed charge, and the clock cells that drive its registers alone. The clock cells that drive
several units form the shared trunk. The clock mux units draw nothing of their own and are left out.

.. list-table:: ``pru`` power by unit in mW, before / after (estimates)
   :header-rows: 1

   * - Unit
     - Macro
     - Clock tree
     - Clock pins
     - Registers
     - Combinational
     - Total
   * - ``u_lane_hh``
     - 12.167 / 9.910
     - 0.695 / 0.621
     - 0.502 / 0.503
     - 0.133 / 0.152
     - 0.769 / 0.891
     - 14.265 / 12.076
   * - ``u_lane_vv``
     - 12.167 / 9.909
     - 0.827 / 0.726
     - 0.510 / 0.498
     - 0.149 / 0.136
     - 0.424 / 0.426
     - 14.076 / 11.695
   * - ``u_lane_hv_re``
     - 12.170 / 9.910
     - 0.645 / 0.504
     - 0.501 / 0.505
     - 0.213 / 0.187
     - 0.474 / 0.463
     - 14.004 / 11.569
   * - ``u_lane_hv_im``
     - 12.170 / 9.911
     - 0.765 / 0.483
     - 0.499 / 0.499
     - 0.190 / 0.174
     - 0.529 / 0.599
     - 14.153 / 11.666
   * - ``u_lane_r1_re``
     - 12.165 / 9.907
     - 1.077 / 0.473
     - 0.495 / 0.490
     - 0.139 / 0.134
     - 0.407 / 0.410
     - 14.283 / 11.415
   * - ``u_lane_r1_im``
     - 12.166 / 9.907
     - 0.752 / 0.678
     - 0.493 / 0.492
     - 0.128 / 0.124
     - 0.428 / 0.448
     - 13.968 / 11.650
   * - ``u_prev_h``
     - 12.163 / 9.603
     - 0.097 / 0.032
     - 0.030 / 0.025
     - 0.027 / 0.020
     - 0.272 / 0.243
     - 12.590 / 9.923
   * - ``u_burst``
     - 0.000 / 0.000
     - 0.704 / 0.641
     - 0.130 / 0.127
     - 0.056 / 0.051
     - 2.280 / 2.236
     - 3.169 / 3.055
   * - ``u_rx_fifo``
     - 0.000 / 0.000
     - 1.672 / 1.376
     - 0.564 / 0.565
     - 0.331 / 0.309
     - 0.495 / 0.607
     - 3.063 / 2.857
   * - ``u_rot_h``
     - 0.000 / 0.000
     - 0.544 / 0.494
     - 0.385 / 0.373
     - 0.292 / 0.297
     - 1.180 / 1.053
     - 2.400 / 2.217
   * - ``u_rot_v``
     - 0.000 / 0.000
     - 0.602 / 0.384
     - 0.379 / 0.382
     - 0.337 / 0.352
     - 1.009 / 0.870
     - 2.326 / 1.989
   * - ``u_corr_nco``
     - 0.000 / 0.000
     - 0.928 / 0.569
     - 0.405 / 0.396
     - 0.204 / 0.200
     - 0.473 / 0.418
     - 2.010 / 1.583
   * - ``u_seq``
     - 0.000 / 0.000
     - 0.602 / 0.464
     - 0.776 / 0.785
     - 0.127 / 0.123
     - 0.360 / 0.362
     - 1.865 / 1.735
   * - ``u_out``
     - 0.000 / 0.000
     - 1.222 / 1.331
     - 0.247 / 0.257
     - 0.109 / 0.114
     - 0.626 / 0.578
     - 2.204 / 2.281
   * - ``u_ahb_regs``
     - 0.000 / 0.000
     - 0.648 / 0.725
     - 0.422 / 0.423
     - 0.002 / 0.002
     - 0.090 / 0.092
     - 1.163 / 1.242
   * - ``u_cfg_cdc``
     - 0.000 / 0.000
     - 0.256 / 0.167
     - 0.282 / 0.289
     - 0.004 / 0.008
     - 0.010 / 0.004
     - 0.552 / 0.469
   * - ``u_tracker``
     - 0.000 / 0.000
     - 0.293 / 0.154
     - 0.047 / 0.041
     - 0.001 / 0.005
     - 0.005 / 0.002
     - 0.346 / 0.202
   * - ``u_rst_core_sync``
     - 0.000 / 0.000
     - 0.073 / 0.000
     - 0.007 / 0.007
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.080 / 0.007
   * - ``u_rst_rx_sync``
     - 0.000 / 0.000
     - 0.048 / 0.051
     - 0.005 / 0.006
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.053 / 0.057
   * - ``u_rst_fab_sync``
     - 0.000 / 0.000
     - 0.016 / 0.043
     - 0.006 / 0.006
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.022 / 0.049
   * - Shared clock trunk
     - 0.000 / 0.000
     - 5.857 / 5.680
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 5.857 / 5.680
   * - No unit
     - 0.000 / 0.000
     - 0.000 / 0.030
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.024 / 0.035
     - 0.024 / 0.065
   * - Total
     -
     -
     -
     -
     -
     - 122.472 / 103.482

.. list-table:: ``pru_90`` power by unit in mW, before / after (estimates)
   :header-rows: 1

   * - Unit
     - Macro
     - Clock tree
     - Clock pins
     - Registers
     - Combinational
     - Total
   * - ``u_lane_hh``
     - 14.595 / 11.547
     - 1.194 / 0.992
     - 0.913 / 0.886
     - 0.255 / 0.245
     - 0.731 / 0.773
     - 17.687 / 14.443
   * - ``u_lane_vv``
     - 14.595 / 11.548
     - 1.306 / 1.183
     - 0.890 / 0.888
     - 0.253 / 0.246
     - 0.571 / 0.574
     - 17.615 / 14.439
   * - ``u_lane_hv_re``
     - 14.596 / 11.549
     - 1.179 / 0.882
     - 0.894 / 0.896
     - 0.334 / 0.309
     - 0.644 / 0.644
     - 17.647 / 14.280
   * - ``u_lane_hv_im``
     - 14.595 / 11.548
     - 1.335 / 1.248
     - 0.895 / 0.885
     - 0.303 / 0.335
     - 0.846 / 0.833
     - 17.975 / 14.849
   * - ``u_lane_r1_re``
     - 14.593 / 11.545
     - 1.453 / 0.825
     - 0.881 / 0.877
     - 0.223 / 0.215
     - 0.519 / 0.512
     - 17.670 / 13.974
   * - ``u_lane_r1_im``
     - 14.593 / 11.545
     - 1.813 / 0.920
     - 0.883 / 0.880
     - 0.225 / 0.225
     - 0.626 / 0.578
     - 18.139 / 14.148
   * - ``u_prev_h``
     - 14.593 / 11.235
     - 0.037 / 0.030
     - 0.027 / 0.027
     - 0.013 / 0.017
     - 0.099 / 0.109
     - 14.769 / 11.417
   * - ``u_burst``
     - 0.000 / 0.000
     - 0.936 / 0.660
     - 0.266 / 0.268
     - 0.055 / 0.053
     - 2.455 / 2.560
     - 3.713 / 3.541
   * - ``u_rx_fifo``
     - 0.000 / 0.000
     - 2.302 / 1.304
     - 0.599 / 0.585
     - 0.307 / 0.295
     - 0.615 / 0.632
     - 3.822 / 2.815
   * - ``u_rot_h``
     - 0.000 / 0.000
     - 0.832 / 0.696
     - 0.479 / 0.481
     - 0.404 / 0.421
     - 0.853 / 0.856
     - 2.568 / 2.454
   * - ``u_rot_v``
     - 0.000 / 0.000
     - 0.533 / 0.583
     - 0.463 / 0.476
     - 0.365 / 0.373
     - 0.785 / 0.831
     - 2.148 / 2.263
   * - ``u_corr_nco``
     - 0.000 / 0.000
     - 1.147 / 0.550
     - 0.506 / 0.507
     - 0.227 / 0.208
     - 0.496 / 0.369
     - 2.377 / 1.633
   * - ``u_seq``
     - 0.000 / 0.000
     - 0.783 / 0.359
     - 0.935 / 0.926
     - 0.140 / 0.123
     - 0.577 / 0.471
     - 2.435 / 1.879
   * - ``u_out``
     - 0.000 / 0.000
     - 1.346 / 1.721
     - 0.392 / 0.422
     - 0.162 / 0.152
     - 0.541 / 0.572
     - 2.441 / 2.867
   * - ``u_ahb_regs``
     - 0.000 / 0.000
     - 0.533 / 0.495
     - 0.427 / 0.423
     - 0.012 / 0.007
     - 0.102 / 0.105
     - 1.073 / 1.029
   * - ``u_cfg_cdc``
     - 0.000 / 0.000
     - 0.293 / 0.202
     - 0.343 / 0.343
     - 0.002 / 0.002
     - 0.007 / 0.007
     - 0.645 / 0.554
   * - ``u_tracker``
     - 0.000 / 0.000
     - 0.236 / 0.370
     - 0.040 / 0.051
     - 0.001 / 0.004
     - 0.003 / 0.007
     - 0.281 / 0.432
   * - ``u_rst_core_sync``
     - 0.000 / 0.000
     - 0.026 / 0.012
     - 0.009 / 0.009
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.034 / 0.021
   * - ``u_rst_rx_sync``
     - 0.000 / 0.000
     - 0.065 / 0.058
     - 0.007 / 0.005
     - 0.004 / 0.000
     - 0.000 / 0.000
     - 0.076 / 0.063
   * - ``u_rst_fab_sync``
     - 0.000 / 0.000
     - 0.000 / 0.008
     - 0.006 / 0.006
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.006 / 0.014
   * - Shared clock trunk
     - 0.000 / 0.000
     - 7.699 / 7.147
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 7.699 / 7.147
   * - No unit
     - 0.000 / 0.000
     - 0.000 / 0.035
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.005 / 0.010
     - 0.005 / 0.045
   * - Total
     -
     -
     -
     -
     -
     - 150.826 / 124.306

Each breakdown holds its groups to sign-off's ``power_mw`` within 0.05 mW. All four runs' breakdowns give the same
line, ``groups against power_mw: +0.0000 mW (bound 0.05 mW)`` (the 90 MHz fold's prints -0.0000), and their
registers' and macros' internal power equals sign-off's table. The four files are in runs/power_1.4 (fold_pru.txt,
fold_pru_90.txt, release_5af360c_pru.txt, record_336a7a7_pru_90.txt).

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

.. list-table:: Macro clock edges in mW (estimates, typical-only view)
   :header-rows: 1

   * - Figure
     - ``pru`` before
     - ``pru`` after
     - ``pru_90`` before
     - ``pru_90`` after
   * - ``clk0`` edges, seven macros
     - 14.499
     - 6.812
     - 17.399
     - 6.950
   * - ``clk1`` edges, seven macros
     - 14.499
     - 6.082
     - 17.399
     - 6.206
   * - Both
     - 28.998
     - 12.894
     - 34.798
     - 13.156

The gates take 16.104 mW off the macros' edges at 75 MHz and 21.642 mW at 90 MHz. Measured alone, on the trial layout
of 85058da against the fold, the lever took sign-off's power from 122.47 to 105.51 mW (16.96 mW), which also holds the
gates' own power and the tree's change around them. At 90 MHz it was not measured alone.

Clock network
~~~~~~~~~~~~~

Each leaf buffer behind a clock gate and each free cluster buffer takes the smallest of clkbuf_4, clkbuf_8 and
clkbuf_16 that keeps its registers' clock slew under 0.15 ns at ss.

The counts come from the tree step's log (``clock_tree:`` lines) of each layout. The fold's leaves were all
clkbuf_16.

.. list-table:: Leaf buffers and balance pads
   :header-rows: 1

   * - Figure
     - ``pru`` before
     - ``pru`` after
     - ``pru_90`` before
     - ``pru_90`` after
   * - Leaf buffers behind the clock gates
     - 775
     - 759
     - 906
     - 873
   * - Free cluster buffers
     - 139
     - 121
     - 160
     - 140
   * - Leaves as clkbuf_4 / clkbuf_8 / clkbuf_16
     - 0 / 0 / 914
     - 337 / 392 / 151
     - 0 / 0 / 1,066
     - 334 / 505 / 174
   * - Balance pads
     - 366
     - 348
     - 355
     - 346

.. list-table:: Clock network power in mW (breakdown groups)
   :header-rows: 1

   * - Figure
     - ``pru`` before
     - ``pru`` after
     - ``pru_90`` before
     - ``pru_90`` after
   * - Buffers, delay cells, inverters and muxes
     - 13.556
     - 11.555
     - 18.927
     - 14.868
   * - Balance and offset pads
     - 1.801
     - 1.434
     - 2.018
     - 1.565
   * - Clock gates
     - 2.966
     - 2.639
     - 4.105
     - 3.846
   * - Register clock pins
     - 6.684
     - 6.670
     - 9.854
     - 9.838
   * - Clock network
     - 25.007
     - 22.298
     - 34.903
     - 30.118

The clock network draws 2.709 mW less at 75 MHz and 4.785 mW less at 90 MHz. The sizing was measured only together
with the early taps, on the trial layout of 4ec77f2 against that of 85058da (105.51 to 103.24 mW, 2.27 mW). At 90 MHz
it was not measured apart from lever 1.

``clk_core`` after the sizing, from the clock report of each run (the requirements' limits are 3.0 ns of insertion
and 0.6 ns of skew):

.. list-table:: ``clk_core`` insertion and skew (ns)
   :header-rows: 1

   * - Corner
     - ``pru`` insertion
     - ``pru`` skew
     - ``pru_90`` insertion
     - ``pru_90`` skew
   * - ss
     - 2.842
     - 0.573
     - 2.789
     - 0.511
   * - tt
     - 1.654
     - 0.392
     - 1.612
     - 0.349
   * - ff
     - 1.165
     - 0.308
     - 1.133
     - 0.275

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
ff after routing, each behind its port clock gate (PRU Integration Notes, section Macro clock gating). The table
comes from the clock report of each run on sign-off's parasitics. The 75 MHz release layout is the record's, so
runs/skew_schedule_pins_1.4.rst, written in the record run, gives its every pin as the release run's report does.
Every SRAM clock pin lies inside its band at every corner. The offsets rest on the SRAM's typical-only view and are
estimates.

.. list-table:: SRAM clock pins behind their gates (target -0.12 ns, band 0.15 ns)
   :header-rows: 1

   * - Grade
     - Corner
     - Mean offset (ns)
     - Offset range (ns)
     - Least room inside the band (ns)
   * - ``pru``
     - ss
     - -0.147
     - -0.229 to -0.066
     - 0.041 (``u_lane_vv`` ``clk1``)
   * - ``pru``
     - tt
     - -0.097
     - -0.138 to -0.041
     - 0.071 (``u_lane_hh`` ``clk1``)
   * - ``pru``
     - ff
     - -0.073
     - -0.108 to -0.023
     - 0.053 (``u_lane_hh`` ``clk1``)
   * - ``pru_90``
     - ss
     - -0.133
     - -0.199 to -0.053
     - 0.071 (``u_prev_h`` ``clk0``)
   * - ``pru_90``
     - tt
     - -0.082
     - -0.134 to -0.036
     - 0.066 (``u_lane_hh`` ``clk1``)
   * - ``pru_90``
     - ff
     - -0.061
     - -0.105 to -0.016
     - 0.046 (``u_lane_hh`` ``clk1``)

The tree step builds an early tap (a clkinv_16) for each of the 14 pins. In each grade 8 gates hang on their own
early tap and 6 on a ``clk_core`` leaf tap net that came nearer the pin's aim. At 75 MHz these are ``clk0`` and
``clk1`` of ``u_lane_hv_im`` and ``u_prev_h``, and ``clk1`` of ``u_lane_hv_re`` and ``u_lane_r1_im``. At 90 MHz they
are ``clk0`` and ``clk1`` of ``u_lane_hv_im`` and ``u_prev_h``, and ``clk1`` of ``u_lane_r1_im`` and
``u_lane_r1_re``. No gate hangs on another pin's early tap. The six early taps that took no gate stay placed with no
load on their output, and draw 0.030 mW at 75 MHz and 0.035 mW at 90 MHz.

The ECO stage swaps the offset pad behind a gate whose pin lies less than 0.05 ns inside its band at ss or ff. It
swapped four pads in the 75 MHz layout (4 cells resized, 8 nets routed again) and two in the 90 MHz layout (2 cells
resized, 4 nets routed again), and added no delay cell in either:

.. list-table:: Pad swaps behind the gates (room inside the band at the worse corner, as the ECO stage estimated it)
   :header-rows: 1

   * - Grade
     - Pin
     - Pad before
     - Pad after
     - Room before (ns)
     - Room after (ns)
   * - ``pru``
     - ``u_lane_vv`` ``clk0``
     - clkdlybuf4s18_2
     - clkbuf_4
     - 0.022
     - 0.074
   * - ``pru``
     - ``u_lane_hv_im`` ``clk1``
     - clkbuf_4
     - clkbuf_1
     - 0.046
     - 0.087
   * - ``pru``
     - ``u_lane_vv`` ``clk1``
     - clkdlybuf4s25_2
     - clkbuf_4
     - -0.010
     - 0.039
   * - ``pru``
     - ``u_prev_h`` ``clk1``
     - clkdlybuf4s18_2
     - clkdlybuf4s25_2
     - 0.046
     - 0.095
   * - ``pru_90``
     - ``u_lane_hh`` ``clk0``
     - clkdlybuf4s25_2
     - clkdlybuf4s18_2
     - 0.018
     - 0.057
   * - ``pru_90``
     - ``u_lane_hh`` ``clk1``
     - clkdlybuf4s25_2
     - clkdlybuf4s18_2
     - 0.007
     - 0.046

At 90 MHz the stage also tried ``u_lane_hv_re`` ``clk1``, 0.050 ns inside its band, and found no cell better than its
clkdlybuf4s25_2.

``make enable-paths`` times every gate's enable on sign-off's parasitics. In the 75 MHz layout all 14 gates meet
setup at ss and hold at ff. The worst setup slack is +6.842 ns, into the read gate of ``u_lane_hh`` from
``u_corr_nco.valid_q[7]`` through seven cells, with the gate's clock 0.830 ns earlier than the launching register's.
The worst hold slack at ff is +0.501 ns, into the read gate of ``u_prev_h`` from ``u_seq.prev_valid_q[4]``. In the
90 MHz layout all 14 gates meet both as well. The worst setup slack is +5.582 ns, into the read gate of ``u_lane_vv``
from ``u_corr_nco.g_stage[7].stage_tag_q[9]`` through five cells, with the gate's clock 0.964 ns earlier than the
launching register's, and the worst hold slack at ff is +0.481 ns, into the write gate of ``u_lane_hv_im`` from
``u_lane_hv_im.write4_q``.

Hold into the macros was read from sign-off's hold tables at ff, which give the same worst paths in functional and
shift mode. Release 1.3's figures are those of its ECO 1 release runs (final DEFs df17f546... and 5489e642...). The
figures rest on the SRAM's typical-only view and are estimates.

.. list-table:: Worst hold slack at ff into the macro ports (ns)
   :header-rows: 1

   * - Port
     - ``pru_eco1`` 1.3
     - ``pru`` 1.4
     - ``pru_90_eco1`` 1.3
     - ``pru_90`` 1.4
   * - Write port (``addr0``, ``din0``, ``wmask0``, ``csb0``, ``web0``)
     - +0.158 (``u_lane_r1_re`` ``din0[27]``)
     - +0.254 (``u_lane_r1_im`` ``din0[28]``)
     - +0.249 (``u_lane_r1_im`` ``din0[26]``)
     - +0.296 (``u_lane_r1_im`` ``csb0``)
   * - Read port (``addr1``, ``csb1``)
     - +0.430 (``u_prev_h`` ``addr1[8]``)
     - +0.266 (``u_prev_h`` ``csb1``)
     - +0.245 (``u_prev_h`` ``csb1``)
     - +0.397 (``u_lane_r1_re`` ``csb1``)

Both grades beside release 1.3
------------------------------

Release 1.3's column is its ECO 1 layout, which carries the same function. Rows marked "base" are release 1.3's base
figures, whose clock tree and cells the metal-only ECO kept.

.. list-table:: Release 1.4 against release 1.3 (sign-off, ss for setup, ff for hold)
   :header-rows: 1

   * - Figure
     - ``pru_eco1`` 1.3
     - ``pru`` 1.4
     - ``pru_90_eco1`` 1.3
     - ``pru_90`` 1.4
   * - Setup / hold slack (ns)
     - +0.646 / +0.037
     - +0.538 / +0.039
     - +0.702 / +0.026
     - +0.337 / +0.020
   * - Power (mW; goal at most 110.0 and 134.3)
     - 122.3
     - 103.48
     - 149.3
     - 124.31
   * - Design cells at the final stage, spares apart
     - 43,801 (base)
     - 44,073
     - 52,150 (base)
     - 52,022
   * - Spare cells
     - 578, 44 taken by ECO 1
     - 401, none taken
     - 658, 44 taken by ECO 1
     - 479, none taken
   * - clk_core insertion / skew at ss (ns)
     - 2.700 / 0.421 (base)
     - 2.842 / 0.573
     - 2.758 / 0.466 (base)
     - 2.789 / 0.511
   * - SRAM clock pins at ff, offset range (ns)
     - -0.080 to -0.014 (base)
     - -0.108 to -0.023
     - -0.077 to +0.015 (base)
     - -0.105 to -0.016
   * - Hold buffers
     - 0.61%
     - 0.74%
     - 0.50% (base)
     - 0.53%
   * - Route room (bound 4%)
     - 2% (base)
     - 2%
     - 6% (base)
     - 4%
   * - Mutants caught, all and control
     - 100%, 85%
     - 100%, 85%
     - 100%, 80%
     - 100%, 80%

Function
--------

The locked bench and model of release 1.3's function (the base bench with ECO 1's bench patch applied) judge both
grades. runs/macro_clock_gates.rst gives the gates' function checks on the RTL before the release: every bench run
passed in both grades, coverage 99.843% and 99.860% of lines, and mutants 30 of 30 and 17 of 20 (``pru``), 30 of 30
and 16 of 20 (``pru_90``).

.. list-table:: Sign-off's function checks (``--release`` run of ``pru``, ``--record`` run of ``pru_90``)
   :header-rows: 1

   * - Check
     - ``pru``
     - ``pru_90``
   * - Bench, nine runs
     - 15 of 15 items passed
     - 15 of 15 items passed
   * - Gate-level simulation, synthesized and final netlists, three random starts and all ones
     - 18 of 18 items passed
     - 18 of 18 items passed
   * - Coverage, lines / branches
     - 99.843% / 99.621%
     - 99.860% / 99.628%
   * - Mutants caught, all
     - 30 of 30 (4 set aside)
     - 30 of 30 (3 set aside)
   * - Mutants caught, control
     - 17 of 20 (1 proved equivalent)
     - 16 of 20 (1 proved equivalent)
   * - Gate rate, burst latency
     - 100%, 26 cycles
     - 100%, 27 cycles

The one line and branch left uncovered in both grades is release 1.3's (``rtl/pru_ahb_regs.sv:158``).

.. list-table:: Mutants that were not caught
   :header-rows: 1

   * - Grade
     - Mutant
     - Change
     - Disposition
   * - ``pru``
     - 96, control
     - ``!status_ack_q`` stuck at 1 in the fabric slave's status capture
     - Survivor, listed. Proved without effect by the project's mutant proof ``status_capture`` (a CI step), within
       that proof's stated limit
   * - ``pru``
     - 100, control
     - ``u_cfg_cdc.status_req_q`` without reset
     - Survivor, listed. Proved by ``status_request`` (CI)
   * - ``pru``
     - 108, control
     - ``u_seq.u_sample_clock_gate.enable`` stuck at 1
     - Survivor, listed. Proved by ``sample_gate`` (CI)
   * - ``pru``
     - 109, control
     - ``u_out.out_valid_q`` stuck at 1 in its next value
     - Proved equivalent by sign-off and redrawn
   * - ``pru``
     - 10, 15, 19, 32
     - ``u_rot_h.sum_valid_q`` and ``u_prev_h.read_pending_q`` without reset, a clock gate's ``scan_en`` stuck at 0,
       ``u_lane_vv.write3_q`` stuck at 1 in ``csb0`` (the write gate's enable)
     - Set aside by sign-off's rule and redrawn: each changes only a RAM's idle pins, unused reads or scan mode
   * - ``pru_90``
     - 95, 99, 107, control
     - As 96, 100 and 108 of ``pru``
     - Survivors, listed. Proved by ``status_capture``, ``status_request`` and ``sample_gate`` (CI)
   * - ``pru_90``
     - 110, control
     - ``u_seq.smp_valid_q`` without reset
     - Survivor, listed. Proved by ``sample_valid`` (CI)
   * - ``pru_90``
     - 108, control
     - ``u_out.out_valid_q`` stuck at 1 in its next value
     - Proved equivalent by sign-off and redrawn
   * - ``pru_90``
     - 11, 15, 20
     - ``u_rot_h.sum_valid_q`` and ``u_prev_h.read_pending_q`` without reset, a clock gate's ``scan_en`` stuck at 0
     - Set aside by sign-off's rule and redrawn

Every survivor lies in logic that the power changes do not touch, and every one is a survivor of the draws on the
RTL before the release (runs/macro_clock_gates.rst). The only mutant drawn on a macro gate's enable (32 of ``pru``,
``u_lane_vv`` ``csb0``) changes the macro's pins only while it is idle, and sign-off set it aside.

Own checks
----------

The own checks ran on each grade's release build of 986793e with ``make -k``, so every check ran whatever the others
gave. At 90 MHz ``make -k own-checks`` ran after the sign-off run. At 75 MHz the checks that read sign-off's
parasitics but not its report ran beside the sign-off run, and the worst paths and the power breakdown, which read
its report, after it. Each cell gives the check's own result line. Their final
DEFs are the records', so every figure but the views reading's equals that of the builds of 5ba3c41 and of the
90 MHz record build of 336a7a7.

.. list-table::
   :header-rows: 1

   * - Check
     - ``pru``
     - ``pru_90``
   * - Scan flush, eight chains
     - PASSED, 5,981 flops in chains of 747 and 748
     - PASSED, 7,203 flops in chains of 900 and 901
   * - Reset check, RTL and final netlist, with the 14 gate enables and 14 macro clock pins
     - PASSED on both, 185 and 225 registers
     - PASSED on both, 194 and 242 registers
   * - Clock report at ss, tt and ff against the grade's schedule
     - every clock and scheduled group met
     - every clock and scheduled group met
   * - Hold-buffer share (limit 8%)
     - 0.74% (381 hold buffers and 28 other delay cells)
     - 0.53% (327 hold buffers and 14 other delay cells)
   * - Floorplan and scan targets
     - 30 passed, 0 failed
     - 30 passed, 0 failed
   * - Synchronizer stages
     - PASSED, 63 of 63 pairs within 5.0 um, largest gap 0.00 um
     - PASSED, 63 of 63 pairs within 5.0 um, largest gap 0.00 um
   * - Route room (bound 4%)
     - FAILED, 2% (3 tracks of overflow at a 3% cut, 1 at 4%, in the burst analyzer's north part)
     - PASSED, 4% (2 tracks of overflow at a 4% cut, in the burst analyzer)
   * - Worst paths
     - every group at ss, tt and ff in both modes, equal to sign-off's worst slacks
     - every group at ss, tt and ff in both modes, equal to sign-off's worst slacks
   * - Enable paths of the 14 SRAM clock gates, setup at ss and hold at ff
     - every gate met, worst +6.842 ns setup and +0.501 ns hold
     - every gate met, worst +5.582 ns setup and +0.481 ns hold
   * - Reading of the hand-off views
     - PASSED, every arc within 0.0 ps of the block at ss, tt and ff (4.2 ps on the build of 5ba3c41)
     - PASSED, every arc within 1.0 ps of the block at ss, tt and ff (on the build of 5ba3c41 one output arc at ss,
       ``mo_data[173]`` fall early, read 5.0 ps off against a tolerance of 5 ps)
   * - Power breakdown, groups against ``power_mw``
     - PASSED, +0.0000 mW
     - PASSED, +0.0000 mW
   * - Macro clock edges on the workload (CI)
     - not run in the release build
     - not run in the record build
   * - Status bound (CI)
     - not run in the release build
     - not run in the record build

The last two are CI's tests and no part of ``make own-checks``, so they did not run on these builds. The RTL has not
changed since be0fa80, on which the edge test passed in both grades (runs/macro_clock_gates.rst).

Pictures
--------

runs/layout_1.4.png and runs/layout_1.4_90.png are the routed layouts of the two grades, drawn by the flow's final
picture step: the die with the SRAM columns east, the spine between the macro rows, the west region and the routing
over them. The 75 MHz picture was drawn in the record run of 544a9e8 and is byte for byte the one that the release
run of 5af360c drew, since the two final DEFs are the same. The 90 MHz picture was drawn in the record run of
336a7a7.

The unit and congestion pictures of the release layouts were not compared with release 1.3's, and none is
committed.

Review cases
------------

The review of the release 1.4 plan (PRU Design Review) left three cases to the release runs. The 90 MHz results
come from the record run of 336a7a7, whose layout the grade's release run keeps.

.. list-table::
   :header-rows: 1

   * - Case
     - Covered by
     - Result
   * - P2, the clock gate in place of an SRAM pin's pad
     - The schedule of both grades at ss, tt and ff after routing, every SRAM pin inside its band
     - Met in both grades. Every SRAM clock pin lies inside its band at ss, tt and ff behind its gate, the nearest
       0.041 ns from the band's edge at 75 MHz and 0.046 ns at 90 MHz, after the ECO stage swapped four and two pads
   * - P3, the 90 MHz power goal
     - Sign-off's goal on ``power_mw`` in ``pru_90``, at most 134.3 mW
     - Met. ``power_mw`` is 124.31 mW against at most 134.3 mW, and sign-off's goals passed 7 of 7
   * - P5, mutant survivors in the gate enables
     - Sign-off's mutants of both grades at the release, every survivor listed
     - Met. ``pru`` caught 30 of 30 and 17 of 20, ``pru_90`` 30 of 30 and 16 of 20. Every survivor is listed with its
       disposition (section Function), none lies in a gate enable, and the one mutant drawn on a gate enable was set
       aside by sign-off

Open
----

* Four changes of the SRAM gate enables change only the macro clock edges, and so the power, and no port of the PRU:
  write or read enable stuck at 1, and ``scan_en`` of the SRAM gates stuck at 1 or at 0. The locked bench cannot see
  them. The edge test catches the first three and counts for no release (runs/macro_clock_gates.rst).
* The survivors of the second mutant draws lie in logic that revision B does not change. They wait for the next
  change of the locked bench.
* Lever 3 is named and left, and lever 4 is left off (section Levers).
* Every power figure rests on the typical-only SRAM view.

* 75 MHz route room: 2% on the release layout, as on the record (3 tracks at a 3% cut, 1 at 4%), in the burst
  analyzer's north part (255 to 304 um, 1449 to 1787 um). Trial layouts of the same flow before the scan trees' aim
  changed read 4%.
* 75 MHz route room, trials of this release: with the unused early taps removed, the burst analyzer's guide down to
  1130 um reached a room of 6%, but the clock report put the analyzer's registers 0.152 ns late at ss against its
  0.15 ns, since 561 of them fell under one late hub. The taps alone left 3%, the guide at 1170 um and the analyzer's
  cells padded in global placement overflowed global routing, and a soft keep-out over its north-east rows stopped
  placement (run table). The layout change was taken back, and the row stays on the pending list with its figure.
* scan_clk's skew at ss reads 0.596 ns against the clock report's 0.60 on the 75 MHz layout, and clk_core's 0.573 ns
  (release 1.3's base 0.421), with the sized leaves. The 90 MHz layout reads 0.522 and 0.511 ns (0.466).
* The balance pads fell little with the sized leaves (366 to 348 at 75 MHz, 355 to 346 at 90 MHz).
* Eight of the 14 gated SRAM pins in each grade hang on their early taps. For the other six the schedule step found a
  pad on a tree net of the tree's own, which the clock reaches at least 0.3 ns before the pin's aim at ss, that keeps
  the pin inside its band, and left that pin's early tap placed with no load: six clkinv_16 in each grade that serve
  nothing, drawing 0.030 mW (75 MHz) and 0.035 mW (90 MHz). A tree step that removes them was tried in the 75 MHz
  grade (6ab5cc3) and taken back with that trial's layout; it waits for the next base.
* The pending list of the release commit 986793e holds the 75 MHz route room's row and still the 90 MHz views reading's,
  which the commit after the release runs takes off.

Answered by 986793e:

* 90 MHz views reading: the views of 5ba3c41 left one output arc at ss, ``mo_data[173]`` fall early, 5.0 ps from the
  block's timing (view 4.4818 ns, block 4.4768 ns) against the check's 5 ps, the gap between the layout tool's timer
  and sign-off's on the ``clk_core`` mux's output transition. The views now take every port table from OpenROAD, and
  on the release build of 986793e every arc of both grades reads within 1.0 ps of the block (PRU Integration Notes,
  section Views reading of the release builds).

Answered by 336a7a7 in the 90 MHz grade:

* Route room: 4% (2 tracks at a 4% cut, in the burst analyzer), against 2% on the record layout of 544a9e8 at the
  first channel's north mouth.
* Synchronizer stages: all 63 pairs within 5.0 um and the largest gap 0.00 um, against four pairs 5.44 to 9.08 um
  apart on the record layout of 544a9e8 (``u_rst_core_sync`` and ``u_ahb_regs.overflow_sync[3]``, ``[6]``, ``[8]``).

Not run
-------

* The CI tests of the macro clock edges and of the status bound on the release and record builds. CI ran at the
  release commits 5ba3c41 (a fresh clone with an empty HOME, ``.ci/run``): 21 passed, 0 failed, 1,722 s, and 986793e:
  21 passed, 0 failed, 1,703 s.
* Lever 4 on the 90 MHz grade, and levers 1 and 2 apart from each other at 90 MHz.
* The fold-alone layouts' own checks and whole sign-off runs: they were measured for power and timing only.
