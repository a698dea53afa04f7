Release 1.2
===========

Release 1.2 holds two speed grades of the same block: ``pru`` at 75 MHz, the released design, and ``pru_90`` with
``clk_core`` at 90 MHz (11.111 ns). Both were built from a fresh clone of commit c51cfa1, ``pru`` by ``make signoff
THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release`` and ``pru_90`` by the same command with ``GRADE=90``, one after
the other. The figures were recorded before by a whole ``--record`` run of each grade on a fresh clone (``pru`` on
2076807, ``pru_90`` on b317871). c51cfa1 differs from those commits in documents, the grade's pending rows,
runs/signoff.csv and the views: the script that writes the views' clock-to-output tables and the reading check both
took a table's load as the load outside the block, where the table's load axis holds the output's own net too
(section Views below). The sign-off figures do not depend on the views. Paths into and out of the SRAM macros rest on their typical-only timing view, derated by 10%,
so their slack, the SRAM clock offsets, the macro power and the IR drop are estimates.

The 75 MHz grade, ``make signoff``, 36 min 28 s wall:

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, equiv, placement, coverage, antenna, grid, parasitics,
         electrical, corners, slack, power, constrained, clocks, exceptions, sdc, gatesim, macros, routing, rtl,
         ir, mutants, lvs
   PASS  drc          3 of 3 items passed, 1138 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 195 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pru: 31 passed; not applicable: frozen, rebuilt, levels

The 90 MHz grade, ``make GRADE=90 signoff``:

38 min 33 s wall. At the release bars nothing may stand open, so the four pending items count as failures:

.. code-block:: text

   FAIL  bench        14 of 15 items passed (run test=resets)
   ERROR coverage     1 of 2 items passed (run test=resets does not pass)
   ERROR mutants      0 of 1 items passed (run test=resets does not pass)
   FAIL  gatesim      16 of 18 items passed (synth and final, test=resets)
   PASS  lock, design, size, structure, crossings, equiv, parasitics, electrical, slack, corners, grid, placement,
         macros, antenna, clocks, constrained, exceptions, sdc, power, routing, ir, rtl, lvs
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 220 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL pru_90 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim

The record run of b317871 gave SIGNOFF OPEN with the same four items open and the same final DEF.

``pru`` is signed off. ``pru_90`` is not: the locked testbench's reset run fails at 11.111 ns for any RTL (below),
which leaves bench, gate-level simulation, coverage and the mutant draw open (SIGNOFF OPEN in the record run, SIGNOFF
FAIL at the release bars). Every other sign-off check of ``pru_90`` passed, and every own check passed on its layout.

The 75 MHz grade
----------------

Without the grade macro the RTL synthesizes to release 1.1's netlist, byte for byte, and the flow builds release
1.1's final DEF, byte for byte, in both the record and the release run. Its constraints take the clk_core period and
the crossing bound from a mode variable (``CORE_PERIOD_NS``, 13.333 ns here), and sign-off read them to the same 70
timing items and the same effective SDC at every mode and corner as in release 1.1. Its figures are release 1.1's
(runs/release_1.1.rst): setup +1.000 ns at ss, hold +0.056 ns at ff.

The 90 MHz grade
----------------

The grade's RTL changes sit behind the macro ``PRU_GRADE_90``, which only the grade's design file defines. They
follow the endpoint budget of release 1.1 at 11.111 ns (runs/grade_90_budget.rst, 706 failing endpoints, worst
-1.222 ns):

* lanes: the product in three stages, the write-back at edge 5, where it meets the read of gate g + 4;
* rotators: the multiply split into partial products over two stages;
* NCO: the 24-bit accumulator one add in one cycle, as a parallel-prefix adder, started from c0 + theta_V so that
  the three-operand phase sum leaves the gate path;
* burst analyzer: the lag-1 product registered ahead of its accumulation, prefix adders on the sum loops, the
  CORDIC's angle sums formed ahead of the sign;
* tracker: the gain multiplies in three stages, prefix adders on the state update;
* output stage: a fourth buffer entry behind the output register, so that no clock-gate enable depends on
  ``mo_ready`` (finding G1), with the four-word behaviour at the ports kept.

The burst-to-gate latency is 27 cycles (26 at 75 MHz, limit 36), and the gate path keeps the released depth, so the
testbench's window for gate 0 keeps 14 of its 20 cycles. The grade's outline was sized from its synthesis at 46%,
2,864.88 x 1,909.44 um. Its placement guide for the burst analyzer is larger and the soft blockage at the first
channel's mouths is 60 um (40 at 75 MHz), since the larger units overflowed global routing in the released settings.
Its skew schedule (flow/skew_schedule_90.tcl) keeps the SRAM clock target at -0.12 ns, early only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 75 MHz (1.1 and 1.2)
     - 90 MHz
   * - Period of clk_core; crossing bound
     - 13.333; 13.333 ns
     - 11.111; 11.111 ns
   * - Setup at ss, functional / shift
     - +1.000 / +6.933 ns
     - +0.437 / +4.443 ns
   * - Hold at ff, functional / shift
     - +0.087 / +0.056 ns
     - +0.048 / +0.048 ns
   * - Hold at ss, functional / shift
     - +0.436 / +0.417 ns
     - +0.454 / +0.429 ns
   * - Synthesized cells; placed cells
     - 36,297; 43,914
     - 43,852; 52,364
   * - Standard-cell area after routing
     - 490,707 um2
     - 561,260 um2
   * - Die; utilization after routing
     - 2,829.46 x 1,887.68 um; 48.74%
     - 2,864.88 x 1,909.44 um; 48.94%
   * - Global-route overflow
     - 0
     - 0
   * - Worst SRAM address or mask pin at ss, tt, ff
     - 0.0387, 0.0252, 0.0192 ns
     - 0.0386, 0.0251, 0.0192 ns
   * - Hold buffers
     - 0.64%
     - 0.57% (319 hold buffers and 15 delay cells)
   * - Power, of which SRAMs (estimate)
     - 121.5, 85.2 mW (8 mW each at full activity)
     - 149.6, 102.2 mW (9.6 mW each at full activity)
   * - Static IR drop
     - 0.40%
     - 0.51% (9.1 mV)
   * - Burst-to-gate latency; gate rate
     - 26 cycles; 100%
     - 27 cycles; 100%
   * - Mutants caught (all, control)
     - 30 of 30, 17 of 20
     - not drawn by sign-off (open); 29 of 30, 15 of 20 on the eight other runs (own stand-in)

Clock report
------------

Insertion is the latest arrival at a clock's sinks, SRAM clock pins included, and skew the spread over all its sinks
without the scheduled offsets, in ns, on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion 75 MHz
     - Insertion 90 MHz
     - Skew 75 MHz
     - Skew 90 MHz
   * - ``clk_core``
     - ss / tt / ff
     - 2.614 / 1.489 / 1.034
     - 2.728 / 1.561 / 1.083
     - 0.355 / 0.239 / 0.184
     - 0.462 / 0.305 / 0.229
   * - ``clk_rx``
     - ss / tt / ff
     - 2.663 / 1.490 / 1.015
     - 3.228 / 1.862 / 1.283
     - 0.399 / 0.196 / 0.128
     - 0.191 / 0.131 / 0.097
   * - ``clk_fab``
     - ss / tt / ff
     - 2.248 / 1.279 / 0.880
     - 2.195 / 1.245 / 0.853
     - 0.172 / 0.109 / 0.081
     - 0.188 / 0.111 / 0.081
   * - ``scan_clk``
     - ss / tt / ff
     - 2.804 / 1.578 / 1.068
     - 2.807 / 1.610 / 1.113
     - 0.453 / 0.276 / 0.184
     - 0.462 / 0.309 / 0.229

Every clock and every scheduled group of the grade met at ss, tt and ff. The SRAM clock pins reach means of -0.154,
-0.071 and -0.045 ns against their target of -0.12 ns, and the latest pin at ff lies 0.028 ns inside its band. The
grade's achieved schedule is runs/skew_schedule_achieved_90.rst. ``clk_rx`` reaches its registers 0.57 ns later
than at 75 MHz, at 3.228 ns of its 3.5 ns limit at ss; its receive paths are timed against the pin and keep +5.958 ns
of setup and +1.779 ns of hold at ss.

The locked testbench at 11.111 ns
---------------------------------

The testbench runs at the period of the design file's first clock. Its reset run waits for gate 69 of a first pulse,
then 40 ``clk_core`` cycles, then resets the receive side. The reference model cannot tell whether gate samples that
arrived less than 500 ns before a receive reset were taken, and reports an uncertain cut for any such sample of a
first pulse. At 13.333 ns the 40 cycles are 533 ns, at 11.111 ns they are 444 ns, so the model reports gates 67 to 69
on any RTL. The same failure was seen with the released RTL at 11.111 ns, and the run passes on the grade's RTL at
12.8 ns and above. The bench is locked, so signoff/pending lists the run and the checks that depend on it for
``pru_90``.

As an own stand-in that does not count at a release, coverage and mutants of the grade were measured on the other
eight runs (tests/grade_90): lines 99.86%, branches 99.21%, mutants 29 of 30 and 15 of 20 control. Of the six
survivors, four are proved equivalent (tests/mutants/prove.py with the grade's defines), and two are caught only by
the reset run, which an own bench catches at 13.333 ns. The grade's prefix adders are proved equal to a plain add
(tests/grade_90/prefix_adders.py).

Views
-----

The first build of release 1.2 read the 90 MHz grade's views 5.8 ps from the block's timing on three ``ahb_hrdata``
arcs at ss, over the reading check's 5 ps. The cause was the load axis of the clock-to-output tables, which is the
output's whole net: the output's own capacitance inside the block (the pin's ``capacitance``, 0.016228 pF on
``ahb_hrdata[9]``, the first point of every table) plus the load outside. A timer with 10 fF on the port looks the
table up at 0.026228 pF. The views script timed each point with the whole axis value as the outside load, and the
check read the tables at 10 fF, so the two agreed, and the 90 MHz grade failed only where its own capacitance exceeds
10 fF and the check had to extrapolate. Read as a timer reads them, the old views were late on every output arc.

.. list-table::
   :header-rows: 1

   * - Views
     - Worst output arc off the block, ss / tt / ff, read as a timer reads them
   * - Release 1.1 (75 MHz), as written then
     - 27.4 / 15.2 / 10.9 ps
   * - 90 MHz grade, first build
     - 41.4 / 23.8 / 16.1 ps
   * - Both grades, this release
     - 75 MHz: 4.7 / 1.8 / 1.0 ps; 90 MHz: 4.7 / 2.0 / 1.0 ps

Each table point is now timed with the output's own capacitance taken off its load, the check adds it, and each table
holds every load point of its output's transition table (the writer kept 3 to 5, the transition tables 5 to 7). The
netlist, LEF and SDC views are unchanged byte for byte. The remaining 4.7 ps at ss is the difference between the
layout tool's timer, which writes the views, and OpenROAD, which reads them (``mo_data[8]``: 3.907281 against
3.902626 ns), and leaves 0.3 ps under the check's 5 ps.

Planted faults
--------------

Each own check failed on its fault in a copy of the project, and passed in a clean copy (signoff/pru_faults.toml
for the 75 MHz grade, signoff/pru_90_faults.toml with the same faults planted in the 90 MHz grade's build). The 75 MHz
grade's release run caught all nine, as in release 1.1. The 90 MHz grade's release run caught all nine too, in its own build.

Own checks
----------

75 MHz grade (release run):

.. code-block:: text

   scan_flush: PASSED                          (8 chains)
   reset_xcheck: PASSED, 43 output bits and 182 registers (661 bits) known after every reset   (RTL)
   reset_xcheck: PASSED, 43 output bits and 182 registers (661 bits) known after every reset   (final netlist)
   clock_report: every clock and scheduled group met at ss, tt, ff
   hold_area: 375 hold buffers and 13 other delay cells, 3131.8 um2 of 490706.9 um2 standard-cell area (0.64%, limit 8%)
   30 passed, 0 failed                         (floorplan and scan targets)
   worst_paths: every group has its worst paths in func, shift at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   read_views: PASSED

90 MHz grade (release run):

.. code-block:: text

   scan_flush: PASSED                          (8 chains)
   reset_xcheck: PASSED, 43 output bits and 191 registers (670 bits) known after every reset   (RTL)
   reset_xcheck: PASSED, 43 output bits and 191 registers (670 bits) known after every reset   (final netlist)
   clock_report: every clock and scheduled group met at ss, tt, ff
   hold_area: 319 hold buffers and 15 other delay cells, 3194.3 um2 of 560989.3 um2 standard-cell area (0.57%, limit 8%)
   30 passed, 0 failed                         (floorplan and scan targets, against the grade's outline)
   worst_paths: every group has its worst paths in func, shift at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   read_views: PASSED

Worst paths by group
--------------------

The worst setup and hold path of each group of the 90 MHz grade, on sign-off's parasitics, beside the 75 MHz grade's
slack (release 1.1, the same layout as this release's). The limiting path is in the tracker, from the NCO start
phase's low half into its sum (+0.437 ns at ss), then the lanes' partial products (+0.654 ns) and the CORDIC angle
sums (+0.757 ns).

func ss_100C_1v60

.. code-block:: text

   group            check  75 MHz   90 MHz  startpoint -> endpoint (90 MHz)
   sram_read        setup   3.7323   2.8385  u_lane_r1_im.u_sram.u_macro/dout1[11] -> u_lane_r1_im.read_q[11]/D
   sram_read        hold    6.9928   5.9499  u_lane_vv.u_sram.u_macro/dout1[22] -> u_lane_vv.read_q[22]/D
   sram_write       setup   5.3841   3.3681  u_corr_nco.g_stage[7].stage_tag_q[0]/Q -> u_prev_h.u_sram.u_macro/addr0[0]
   sram_write       hold    0.7336   0.7958  u_seq.prev_valid_q[4]/Q -> u_prev_h.u_sram.u_macro/csb1
   correction_loop  setup   1.2076   5.4415  u_corr_nco.nco_q[20]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.5970   0.5684  u_corr_nco.nco_data_q[53]/Q -> u_corr_nco.index_data_q[53]/D
   tracker          setup   1.2556   0.4374  u_tracker.start_low_q[7]/Q -> u_tracker.nco_start_q[22]/D
   tracker          hold    0.6486   0.6020  u_tracker.theta_v_hold_q[23]/Q -> u_tracker.theta_v_hold_q[15]/SCD
   burst            setup   1.0138   0.7566  u_burst.cordic_pair_q[1][3]/Q -> u_burst.u_cordic_theta_v.z_q[23]/D
   burst            hold    0.6345   0.4544  u_burst.u_cordic_theta_v.y_q[8]/Q -> u_burst.u_cordic_theta_v.y_q[10]/SCD
   lanes            setup   1.0004   0.6541  u_lane_hh.operand_a_q[1]/Q -> u_lane_hh.ab_high_q[17]/D
   lanes            hold    0.5223   0.5014  u_rst_core_sync.sync_q/Q -> u_lane_hh.write4_q/RESET_B
   moment_output    setup   2.1971   1.0797  mo_ready -> u_out.count_q[1]/D
   moment_output    hold    0.7853   1.0072  u_out.out_word_q[192]/Q -> mo_gate[0]
   ahb              setup   2.9739   4.3928  u_ahb_regs.overflow_sync[12].u_sync.sync_q[1]/Q -> ahb_hrdata[0]
   ahb              hold    0.6225   0.6043  ahb_hwrite -> u_ahb_regs.write_q/D
   receive          setup   6.5159   5.9581  rx_v_q[13] -> u_rx_fifo.port_data_q[55]/D
   receive          hold    1.6571   1.7787  rx_v_i[10] -> u_rx_fifo.port_data_q[38]/D
   crossings        setup   3.2928   2.5712  u_rx_fifo.storage[0].word_q[56]/Q -> u_seq.pulse_count_q[7]/D
   crossings        hold         -        -  cut by the constraints
   resets           setup  10.0634   6.4536  rst_fab_n -> _61415_/A1
   resets           hold         -        -  cut by the constraints
   design           setup   1.0004   0.4374  u_tracker.start_low_q[7]/Q -> u_tracker.nco_start_q[22]/D
   design           hold    0.4364   0.4544  u_burst.u_cordic_theta_v.y_q[8]/Q -> u_burst.u_cordic_theta_v.y_q[10]/SCD

func tt_025C_1v80

.. code-block:: text

   group            check  75 MHz   90 MHz  startpoint -> endpoint (90 MHz)
   sram_read        setup   4.7236   3.7356  u_lane_r1_im.u_sram.u_macro/dout1[11] -> u_lane_r1_im.read_q[11]/D
   sram_read        hold    6.9393   5.8571  u_lane_vv.u_sram.u_macro/dout1[22] -> u_lane_vv.read_q[22]/D
   sram_write       setup   8.7766   6.7825  u_corr_nco.g_stage[7].stage_tag_q[0]/Q -> u_prev_h.u_sram.u_macro/addr0[0]
   sram_write       hold    0.3675   0.3786  u_seq.prev_valid_q[4]/Q -> u_prev_h.u_sram.u_macro/csb1
   correction_loop  setup   7.1037   8.0596  u_corr_nco.nco_q[20]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.2659   0.2374  u_corr_nco.nco_data_q[53]/Q -> u_corr_nco.index_data_q[53]/D
   tracker          setup   5.0249   3.8751  scan_lockup_0_4/Q -> u_tracker.k1_low_upper_q[16]/SCD
   tracker          hold    0.2943   0.2465  u_tracker.theta_v_hold_q[23]/Q -> u_tracker.theta_v_hold_q[15]/SCD
   burst            setup   4.9057   3.8936  scan_lockup_3_2/Q -> u_burst.lag_im_q[0][35]/SCD
   burst            hold    0.2675   0.1608  u_burst.u_cordic_theta_v.y_q[8]/Q -> u_burst.u_cordic_theta_v.y_q[10]/SCD
   lanes            setup   4.7227   3.5988  scan_lockup_4_13/Q -> u_lane_r1_im.ab_low_q[12]/SCD
   lanes            hold    0.2012   0.1692  u_lane_hh.gate2_q[1]/Q -> u_lane_hh.first1_q/SCD
   moment_output    setup   4.3537   2.7997  mo_ready -> u_out.u_out_clock_gate.u_icg_copy26/GATE
   moment_output    hold    0.3869   0.4963  mo_ready -> u_out.out_valid_q/D
   ahb              setup   5.3056   5.9720  u_ahb_regs.overflow_sync[10].u_sync.sync_q[1]/Q -> ahb_hrdata[0]
   ahb              hold    0.2648   0.2619  ahb_hwrite -> u_ahb_regs.write_q/D
   receive          setup   8.7278   8.5359  rx_v_q[13] -> u_rx_fifo.port_data_q[55]/D
   receive          hold    0.6756   0.7266  rx_v_i[10] -> u_rx_fifo.port_data_q[38]/D
   crossings        setup   8.2106   6.8172  u_rx_fifo.storage[0].word_q[56]/Q -> u_seq.pulse_count_q[7]/D
   crossings        hold         -        -  cut by the constraints
   resets           setup  11.5683   8.6276  rst_fab_n -> _61415_/A1
   resets           hold         -        -  cut by the constraints
   design           setup   4.3537   2.7997  mo_ready -> u_out.u_out_clock_gate.u_icg_copy26/GATE
   design           hold    0.2012   0.1608  u_burst.u_cordic_theta_v.y_q[8]/Q -> u_burst.u_cordic_theta_v.y_q[10]/SCD

func ff_n40C_1v95

.. code-block:: text

   group            check  75 MHz   90 MHz  startpoint -> endpoint (90 MHz)
   sram_read        setup   5.1606   4.1268  u_lane_r1_im.u_sram.u_macro/dout1[11] -> u_lane_r1_im.read_q[11]/D
   sram_read        hold    6.8965   5.7950  u_lane_vv.u_sram.u_macro/dout1[22] -> u_lane_vv.read_q[22]/D
   sram_write       setup  10.1902   8.1404  u_corr_nco.g_stage[7].stage_tag_q[5]/Q -> u_prev_h.u_sram.u_macro/addr0[5]
   sram_write       hold    0.2266   0.2348  u_seq.prev_valid_q[4]/Q -> u_prev_h.u_sram.u_macro/csb1
   correction_loop  setup   9.4733   9.1907  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[16]/D
   correction_loop  hold    0.1254   0.1107  u_corr_nco.nco_data_q[53]/Q -> u_corr_nco.index_data_q[53]/D
   tracker          setup   5.5401   4.4114  scan_lockup_0_4/Q -> u_tracker.k1_low_upper_q[16]/SCD
   tracker          hold    0.1556   0.1183  u_tracker.theta_v_hold_q[23]/Q -> u_tracker.theta_v_hold_q[15]/SCD
   burst            setup   5.4515   4.4281  scan_lockup_3_2/Q -> u_burst.lag_im_q[0][35]/SCD
   burst            hold    0.1392   0.0479  u_burst.u_cordic_theta_v.y_q[8]/Q -> u_burst.u_cordic_theta_v.y_q[10]/SCD
   lanes            setup   5.1606   4.1268  u_lane_r1_im.u_sram.u_macro/dout1[11] -> u_lane_r1_im.read_q[11]/D
   lanes            hold    0.0945   0.0539  u_lane_hh.gate2_q[1]/Q -> u_lane_hh.first1_q/SCD
   moment_output    setup   5.2643   3.4506  mo_ready -> u_out.u_out_clock_gate.u_icg_copy4/GATE
   moment_output    hold    0.2219   0.2902  mo_ready -> u_out.out_valid_q/D
   ahb              setup   6.2240   6.5949  u_ahb_regs.overflow_sync[10].u_sync.sync_q[1]/Q -> ahb_hrdata[0]
   ahb              hold    0.1160   0.1223  ahb_hwdata[14] -> u_ahb_regs.cfg_q[14]/D
   receive          setup   9.3420   9.1669  rx_v_q[13] -> u_rx_fifo.port_data_q[55]/D
   receive          hold    0.3924   0.4344  rx_v_i[10] -> u_rx_fifo.port_data_q[38]/D
   crossings        setup  10.2189   8.5358  u_rx_fifo.storage[0].word_q[56]/Q -> u_seq.pulse_count_q[7]/D
   crossings        hold         -        -  cut by the constraints
   resets           setup  12.1680   9.4791  rst_fab_n -> _61415_/A1
   resets           hold         -        -  cut by the constraints
   design           setup   5.1606   3.4506  mo_ready -> u_out.u_out_clock_gate.u_icg_copy4/GATE
   design           hold    0.0873   0.0479  u_burst.u_cordic_theta_v.y_q[8]/Q -> u_burst.u_cordic_theta_v.y_q[10]/SCD

shift ss_100C_1v60

.. code-block:: text

   group            check  75 MHz   90 MHz  startpoint -> endpoint (90 MHz)
   sram_read        setup  21.5142  21.7257  u_lane_r1_im.u_sram.u_macro/dout1[11] -> u_lane_r1_im.read_q[11]/D
   sram_read        hold   25.2826  25.3557  u_lane_vv.u_sram.u_macro/dout1[22] -> u_lane_vv.read_q[22]/D
   sram_write       setup  41.4511  41.6571  u_corr_nco.g_stage[7].stage_tag_q[0]/Q -> u_prev_h.u_sram.u_macro/addr0[0]
   sram_write       hold    0.7336   0.7958  u_seq.prev_valid_q[4]/Q -> u_prev_h.u_sram.u_macro/csb1
   correction_loop  setup  37.2746  43.7305  u_corr_nco.nco_q[20]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.5970   0.5684  u_corr_nco.nco_data_q[53]/Q -> u_corr_nco.index_data_q[53]/D
   tracker          setup   8.3944   5.2841  rst_core_n -> u_tracker.innovation_valid_q/RESET_B
   tracker          hold    0.6486   0.6020  u_tracker.theta_v_hold_q[23]/Q -> u_tracker.theta_v_hold_q[15]/SCD
   burst            setup   6.9694   4.4428  rst_core_n -> u_burst.count_q[0]/RESET_B
   burst            hold    0.6345   0.4544  u_burst.u_cordic_theta_v.y_q[8]/Q -> u_burst.u_cordic_theta_v.y_q[10]/SCD
   lanes            setup   6.9570   6.8515  rst_core_n -> u_lane_hv_im.valid1_q/RESET_B
   lanes            hold    0.5223   0.5219  u_lane_r1_re.gate3_q[2]/Q -> u_lane_r1_re.gate4_q[2]/D
   moment_output    setup  10.1229   8.1965  u_out.out_word_q[176]/Q -> mo_data[176]
   moment_output    hold    3.5241   3.4469  u_out.out_word_q[192]/Q -> mo_gate[0]
   ahb              setup   8.5293   7.7134  u_ahb_regs.overflow_sync[12].u_sync.sync_q[1]/Q -> ahb_hrdata[0]
   ahb              hold    3.3541   3.2605  u_ahb_regs.ready_q/Q -> ahb_hreadyout
   receive          setup  22.5667  21.4366  rx_v_q[13] -> u_rx_fifo.port_data_q[55]/D
   receive          hold   23.9338  24.6805  rx_v_i[10] -> u_rx_fifo.port_data_q[38]/D
   resets           setup   6.9332   4.4428  rst_core_n -> u_burst.count_q[0]/RESET_B
   resets           hold         -        -  cut by the constraints
   scan_ports       setup  23.0168  22.5776  scan_in[4] -> u_rot_v.out_i_q[9]/SCD
   scan_ports       hold    1.4569   1.5440  u_rst_rx_sync.sync_q/Q -> scan_out[5]
   design           setup   6.9332   4.4428  rst_core_n -> u_burst.count_q[0]/RESET_B
   design           hold    0.4169   0.4290  u_rx_fifo.rd_gray_q[4]/Q -> u_rx_fifo.rd_gray_sync[4].u_sync.meta_q/D

shift tt_025C_1v80

.. code-block:: text

   group            check  75 MHz   90 MHz  startpoint -> endpoint (90 MHz)
   sram_read        setup  22.4837  22.6030  u_lane_r1_im.u_sram.u_macro/dout1[11] -> u_lane_r1_im.read_q[11]/D
   sram_read        hold   25.2488  25.2809  u_lane_vv.u_sram.u_macro/dout1[22] -> u_lane_vv.read_q[22]/D
   sram_write       setup  44.8436  45.0715  u_corr_nco.g_stage[7].stage_tag_q[0]/Q -> u_prev_h.u_sram.u_macro/addr0[0]
   sram_write       hold    0.3675   0.3786  u_seq.prev_valid_q[4]/Q -> u_prev_h.u_sram.u_macro/csb1
   correction_loop  setup  43.1707  46.3486  u_corr_nco.nco_q[20]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.2659   0.2374  u_corr_nco.nco_data_q[53]/Q -> u_corr_nco.index_data_q[53]/D
   tracker          setup  10.6085   7.9202  rst_core_n -> u_tracker.x2_q[15]/RESET_B
   tracker          hold    0.2943   0.2465  u_tracker.theta_v_hold_q[23]/Q -> u_tracker.theta_v_hold_q[15]/SCD
   burst            setup   9.8706   7.4913  rst_core_n -> u_burst.count_q[0]/RESET_B
   burst            hold    0.2675   0.1608  u_burst.u_cordic_theta_v.y_q[8]/Q -> u_burst.u_cordic_theta_v.y_q[10]/SCD
   lanes            setup   9.8692   8.8212  rst_core_n -> u_lane_hv_im.valid1_q/RESET_B
   lanes            hold    0.2012   0.1692  u_lane_hh.gate2_q[1]/Q -> u_lane_hh.first1_q/SCD
   moment_output    setup  11.6241   9.5601  u_out.out_word_q[176]/Q -> mo_data[176]
   moment_output    hold    1.9286   1.8932  u_out.out_word_q[192]/Q -> mo_gate[0]
   ahb              setup  10.8619   9.3213  u_ahb_regs.overflow_sync[10].u_sync.sync_q[1]/Q -> ahb_hrdata[0]
   ahb              hold    1.8170   1.7680  u_ahb_regs.ready_q/Q -> ahb_hreadyout
   receive          setup  25.9080  25.3609  rx_v_q[13] -> u_rx_fifo.port_data_q[55]/D
   receive          hold   21.9427  22.3791  rx_v_i[10] -> u_rx_fifo.port_data_q[38]/D
   resets           setup   9.8518   7.4913  rst_core_n -> u_burst.count_q[0]/RESET_B
   resets           hold         -        -  cut by the constraints
   scan_ports       setup  25.9816  25.7141  scan_in[4] -> u_rot_v.out_i_q[9]/SCD
   scan_ports       hold    0.7568   0.7874  u_rst_rx_sync.sync_q/Q -> scan_out[5]
   design           setup   9.8518   7.4913  rst_core_n -> u_burst.count_q[0]/RESET_B
   design           hold    0.1519   0.1608  u_burst.u_cordic_theta_v.y_q[8]/Q -> u_burst.u_cordic_theta_v.y_q[10]/SCD

shift ff_n40C_1v95

.. code-block:: text

   group            check  75 MHz   90 MHz  startpoint -> endpoint (90 MHz)
   sram_read        setup  22.9093  22.9842  u_lane_r1_im.u_sram.u_macro/dout1[11] -> u_lane_r1_im.read_q[11]/D
   sram_read        hold   25.2162  25.2278  u_lane_vv.u_sram.u_macro/dout1[22] -> u_lane_vv.read_q[22]/D
   sram_write       setup  46.2572  46.4294  u_corr_nco.g_stage[7].stage_tag_q[5]/Q -> u_prev_h.u_sram.u_macro/addr0[5]
   sram_write       hold    0.2266   0.2348  u_seq.prev_valid_q[4]/Q -> u_prev_h.u_sram.u_macro/csb1
   correction_loop  setup  45.5403  47.4797  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[16]/D
   correction_loop  hold    0.1254   0.1107  u_corr_nco.nco_data_q[53]/Q -> u_corr_nco.index_data_q[53]/D
   tracker          setup  11.5185   8.9992  rst_core_n -> u_tracker.innovation_valid_q/RESET_B
   tracker          hold    0.1556   0.1183  u_tracker.theta_v_hold_q[23]/Q -> u_tracker.theta_v_hold_q[15]/SCD
   burst            setup  11.0711   8.7387  rst_core_n -> u_burst.count_q[0]/RESET_B
   burst            hold    0.1392   0.0479  u_burst.u_cordic_theta_v.y_q[8]/Q -> u_burst.u_cordic_theta_v.y_q[10]/SCD
   lanes            setup  11.0784   9.6206  rst_core_n -> u_lane_hv_im.valid1_q/RESET_B
   lanes            hold    0.0945   0.0539  u_lane_hh.gate2_q[1]/Q -> u_lane_hh.first1_q/SCD
   moment_output    setup  12.2552  10.1297  u_out.out_word_q[176]/Q -> mo_data[176]
   moment_output    hold    1.2947   1.2747  u_out.out_word_q[192]/Q -> mo_gate[0]
   ahb              setup  11.7904   9.9487  u_ahb_regs.overflow_sync[14].u_sync.sync_q[1]/Q -> ahb_hrdata[0]
   ahb              hold    1.2056   1.1702  u_ahb_regs.ready_q/Q -> ahb_hreadyout
   receive          setup  26.9690  26.5464  rx_v_q[13] -> u_rx_fifo.port_data_q[55]/D
   receive          hold   21.2627  21.5710  rx_v_i[10] -> u_rx_fifo.port_data_q[38]/D
   resets           setup  11.0658   8.7387  rst_core_n -> u_burst.count_q[0]/RESET_B
   resets           hold         -        -  cut by the constraints
   scan_ports       setup  27.0818  26.8124  scan_in[4] -> u_rot_v.out_i_q[9]/SCD
   scan_ports       hold    0.4740   0.5013  u_rst_rx_sync.sync_q/Q -> scan_out[5]
   design           setup  11.0658   8.7387  rst_core_n -> u_burst.count_q[0]/RESET_B
   design           hold    0.0555   0.0479  u_burst.u_cordic_theta_v.y_q[8]/Q -> u_burst.u_cordic_theta_v.y_q[10]/SCD

Layout
------

.. image:: layout_90.png
   :width: 600

The 90 MHz grade's routed layout (runs/layout_90.png), with its cells by unit (runs/units_90.png) and the global
route's congestion (runs/congestion_90.png). The 75 MHz grade's are runs/layout.png, runs/units.png and
runs/congestion.png.

Not checked
-----------

* DRC runs without the kit's density rules, and the SRAMs are black boxes to DRC and LVS.
* SRAM timing, the SRAM clock offsets, power and IR drop rest on the macro's typical view and are estimates.
* The 90 MHz grade's bench, gate-level simulation of the reset run, coverage and mutants by sign-off (above).
