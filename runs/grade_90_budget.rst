Budget of the 90 MHz grade
==========================

Before any RTL of the 90 MHz grade, release 1.1's routed layout was timed with clk_core at 11.111 ns and every
crossing bounded at 11.111 ns, at ss in both modes, on sign-off's parasitics. The run lists every failing setup
endpoint, not only each group's worst, by path group (the groups of the worst-path tables), by unit and by
register. These lists are the reason for each RTL change of the grade.

Run: ``scripts/endpoint_budget.tcl`` on release 1.1's final DEF (commit b92af7d, release run) with the SPEF that the
release run's sign-off extracted, and the released constraints with 13.333 replaced by 11.111 (clock period and
every ``set_max_delay``). Command, per mode::

    BUDGET_MODE=func BUDGET_SDC=pru_func_11111.sdc BUDGET_DEF=build/pnr/final/pru.def \
    BUDGET_SPEF_DIR=build/signoff/pru/parasitics BUDGET_DIR=OUT openroad -exit -no_init scripts/endpoint_budget.tcl

Results
-------

Functional mode fails at 706 endpoints, worst -1.222 ns. Shift mode fails nowhere (worst +4.711 ns), since
scan_clk is 50 ns. Hold does not depend on the core period apart from the crossings, whose hold is cut.

By path group (functional mode, ss):

.. code-block:: text

   group              ends    worst  startpoint -> endpoint
   sram_read             0        -  meets
   sram_write            0        -  meets
   correction_loop       9   -1.014  u_corr_nco.nco_q[1]$_DFF_P_/Q -> u_corr_nco.nco_q[23]$_DFF_P_/D
   tracker             130   -0.966  u_tracker.k2_high_q[0]$_DFF_P_/Q -> u_tracker.gain2_q[31]$_DFF_P_/D
   burst               297   -1.208  u_seq.sample_q[45]$_SDFF_PP0_/Q -> u_burst.lag_re_q[1][18]$_DFF_P_/D
   lanes               169   -1.222  u_rot_v.out_i_q[0]$_DFF_P_/Q -> u_lane_vv.ab_high_q[16]$_DFF_P_/D
   moment_output         3   -0.025  mo_ready -> u_out.g_buffer[1].u_clock_gate.u_icg_copy1/GATE
   ahb                   0        -  meets
   receive               0        -  meets
   crossings             0        -  meets
   resets                0        -  meets
   design              706   -1.222  u_rot_v.out_i_q[0]$_DFF_P_/Q -> u_lane_vv.ab_high_q[16]$_DFF_P_/D

The moment-output misses are the three clock-gate enables of the output buffer, which depend on mo_ready through
the write condition (finding G1 of the grade's review). Every other miss is inside clk_core. The SRAM read and
write paths, the crossings, the AHB, receive and reset paths all meet at 11.111 ns.

By unit, with the failing endpoints counted by slack:

.. code-block:: text

   unit             ends    worst  <-1.0  <-0.5     <0  worst startpoint (its unit)
   u_lane_vv          29   -1.222      2     16     11  u_rot_v.out_i_q[0]$_DFF_P_/Q (u_rot_v)
   u_burst           297   -1.208     14    143    140  u_seq.sample_q[45]$_SDFF_PP0_/Q (u_seq)
   u_rot_v            36   -1.183      2     20     14  u_rot_v.q_im_q[7]$_DFF_P_/Q (u_rot_v)
   u_lane_hv_re       31   -1.027      1     14     16  u_lane_hv_re.cd_low_q[0]$_DFF_P_/Q (u_lane_hv_re)
   u_corr_nco          9   -1.014      1      6      2  u_corr_nco.nco_q[1]$_DFF_P_/Q (u_corr_nco)
   u_lane_r1_re       26   -0.971      0     13     13  u_lane_r1_re.ab_low_q[0]$_DFF_P_/Q (u_lane_r1_re)
   u_tracker         130   -0.966      0     68     62  u_tracker.k2_high_q[0]$_DFF_P_/Q (u_tracker)
   u_lane_hv_im       31   -0.954      0     16     15  u_lane_hv_im.cd_low_q[0]$_DFF_P_/Q (u_lane_hv_im)
   u_rot_h            30   -0.908      0     13     17  u_rot_h.q_im_q[5]$_DFF_P_/Q (u_rot_h)
   u_lane_r1_im       21   -0.890      0     10     11  u_corr_nco.g_stage[7].stage_tag_q[12]$_DFF_P_/Q (u_corr_nco)
   u_lane_hh          31   -0.888      0     18     13  u_lane_hh.ab_low_q[0]$_DFF_P_/Q (u_lane_hh)
   u_out              19   -0.773      0     11      8  u_seq.lost_valid_q$_DFF_PP0_/Q (u_seq)
   u_seq              16   -0.712      0      3     13  u_rx_fifo.rd_bin_q[0]$_DFFE_PP0P_/Q (u_rx_fifo)

Per register (bits failing, worst slack, worst startpoint):

.. code-block:: text

   register                                              bits    worst  worst startpoint
   u_lane_vv.ab_high_q[*]                                   5   -1.222  u_rot_v.out_i_q[0]$_DFF_P_/Q
   u_burst.lag_re_q[*][*]                                  46   -1.208  u_seq.sample_q[45]$_SDFF_PP0_/Q
   u_rot_v.re_sum_q[*]                                      3   -1.183  u_rot_v.q_im_q[7]$_DFF_P_/Q
   u_burst.sum_im_q[*][*]                                  12   -1.157  u_seq.smp_first_q$_DFF_PP0_/Q
   u_burst.lag_im_q[*][*]                                  49   -1.094  u_seq.sample_q[45]$_SDFF_PP0_/Q
   u_lane_hv_re.product_q[*]                                5   -1.027  u_lane_hv_re.cd_low_q[0]$_DFF_P_/Q
   u_corr_nco.nco_q[*]                                      7   -1.014  u_corr_nco.nco_q[1]$_DFF_P_/Q
   u_lane_r1_re.product_q[*]                                7   -0.971  u_lane_r1_re.ab_low_q[0]$_DFF_P_/Q
   u_tracker.gain2_q[*]                                    12   -0.966  u_tracker.k2_high_q[0]$_DFF_P_/Q
   u_lane_hv_im.product_q[*]                                6   -0.954  u_lane_hv_im.cd_low_q[0]$_DFF_P_/Q
   u_lane_vv.product_q[*]                                   7   -0.932  u_lane_vv.cd_low_q[0]$_DFF_P_/Q
   u_lane_r1_re.cd_high_q[*]                                4   -0.929  u_corr_nco.g_stage[7].stage_tag_q[12]$_DFF_P_/Q
   u_tracker.k1_high_q[*]                                  14   -0.928  u_seq.k1_q[0]$_DFF_PP0_/Q
   u_tracker.k2_high_q[*]                                  15   -0.914  u_tracker.innovation_q[17]$_DFF_P_/Q
   u_rot_h.re_sum_q[*]                                      3   -0.908  u_rot_h.q_im_q[5]$_DFF_P_/Q
   u_rot_v.q_re_q[*]                                        7   -0.902  u_rot_v.phasor_q_q[1]$_DFF_P_/Q
   u_lane_hv_im.ab_low_q[*]                                 5   -0.894  u_rot_v.out_i_q[3]$_DFF_P_/Q
   u_burst.u_cordic_theta_v.z_q[*]                         12   -0.894  u_burst.pair_q[7]$_DFFE_PP0P_/Q
   u_tracker.gain1_q[*]                                    13   -0.893  u_tracker.k1_low_q[0]$_DFF_P_/Q
   u_rot_v.i_re_q[*]                                        8   -0.892  u_rot_v.phasor_re_q[2]$_DFF_P_/Q
   u_lane_hv_re.ab_high_q[*]                                4   -0.891  u_rot_v.out_i_q[8]$_DFF_P_/Q
   u_lane_r1_im.ab_low_q[*]                                 7   -0.890  u_corr_nco.g_stage[7].stage_tag_q[12]$_DFF_P_/Q
   u_lane_hh.product_q[*]                                   9   -0.888  u_lane_hh.ab_low_q[0]$_DFF_P_/Q
   u_rot_v.q_im_q[*]                                        8   -0.884  u_rot_v.phasor_q_q[0]$_DFF_P_/Q
   u_tracker.step_high_q[*]                                 4   -0.874  u_seq.gate_spacing_q[2]$_DFF_PP0_/Q
   u_lane_hv_re.cd_high_q[*]                                5   -0.870  u_rot_h.out_q_q[1]$_DFF_P_/Q
   u_burst.u_cordic_theta_h.y_q[*]                         18   -0.864  u_burst.pair_q[4]$_DFFE_PP0P_/Q
   u_lane_vv.ab_low_q[*]                                    5   -0.861  u_rot_v.out_i_q[0]$_DFF_P_/Q
   u_burst.u_cordic_theta_h.z_q[*]                          9   -0.859  u_burst.pair_q[2]$_DFFE_PP0P_/Q
   u_tracker.innovation_q[*]                                6   -0.858  u_tracker.predict_q[6]$_DFF_P_/Q
   u_burst.u_cordic_theta_h.x_q[*]                         21   -0.854  u_burst.pair_q[3]$_DFFE_PP0P_/Q
   u_lane_hh.cd_high_q[*]                                   6   -0.851  u_rot_h.out_q_q[0]$_DFF_P_/Q
   u_tracker.distance_q[*]                                  4   -0.835  u_seq.gate_delay_q[0]$_DFF_PP1_/Q
   u_lane_hv_im.cd_low_q[*]                                 8   -0.834  u_rot_h.out_i_q[0]$_DFF_P_/Q
   u_tracker.step_low_q[*]                                  8   -0.825  u_seq.gate_spacing_q[2]$_DFF_PP0_/Q
   u_tracker.k2_low_q[*]                                    7   -0.820  u_tracker.innovation_q[2]$_DFF_P_/Q
   u_burst.u_cordic_alpha_h.z_q[*]                          9   -0.818  u_burst.pair_q[2]$_DFFE_PP0P_/Q
   u_tracker.k1_low_q[*]                                    9   -0.817  u_tracker.innovation_q[2]$_DFF_P_/Q
   u_lane_hh.cd_low_q[*]                                    3   -0.816  u_rot_h.out_q_q[1]$_DFF_P_/Q
   u_lane_hv_re.cd_low_q[*]                                 6   -0.814  u_rot_h.out_q_q[3]$_DFF_P_/Q
   u_burst.u_cordic_theta_v.x_q[*]                         19   -0.813  u_burst.pair_q[7]$_DFFE_PP0P_/Q
   u_lane_hh.ab_high_q[*]                                   6   -0.812  u_rot_h.out_i_q[0]$_DFF_P_/Q
   u_lane_r1_re.cd_low_q[*]                                 4   -0.807  u_corr_nco.g_stage[7].stage_tag_q[12]$_DFF_P_/Q
   u_burst.u_cordic_theta_v.y_q[*]                         17   -0.805  u_burst.pair_q[3]$_DFFE_PP0P_/Q
   u_burst.sum_re_q[*][*]                                  10   -0.803  u_seq.smp_first_q$_DFF_PP0_/Q
   u_tracker.start_low_q[*]                                11   -0.781  u_tracker.distance_q[5]$_DFF_P_/Q
   u_out.drop_count_q[*]                                   16   -0.773  u_seq.lost_valid_q$_DFF_PP0_/Q
   u_rot_h.q_im_q[*]                                        7   -0.765  u_rot_h.phasor_q_q[1]$_DFF_P_/Q
   u_lane_r1_im.cd_low_q[*]                                 4   -0.763  u_corr_nco.g_stage[7].stage_tag_q[12]$_DFF_P_/Q
   u_tracker.measure_q[*]                                   4   -0.762  u_burst.u_cordic_alpha_v.z_q[0]$_DFF_P_/Q
   u_burst.u_cordic_alpha_v.y_q[*]                         16   -0.758  u_burst.pair_q[3]$_DFFE_PP0P_/Q
   u_burst.u_cordic_alpha_v.x_q[*]                         17   -0.755  u_burst.pair_q[2]$_DFFE_PP0P_/Q
   u_lane_r1_im.ab_high_q[*]                                5   -0.754  u_corr_nco.g_stage[7].stage_tag_q[12]$_DFF_P_/Q
   u_lane_hv_re.ab_low_q[*]                                 7   -0.748  u_rot_h.out_i_q[2]$_DFF_P_/Q
   u_tracker.predict_q[*]                                   4   -0.738  u_tracker.x1_q[0]$_DFF_PP0_/Q
   u_lane_vv.cd_low_q[*]                                    4   -0.738  u_rot_v.out_q_q[0]$_DFF_P_/Q
   u_tracker.x1_q[*]                                        6   -0.733  u_tracker.gain1_q[0]$_DFF_P_/Q
   u_lane_hv_im.cd_high_q[*]                                3   -0.732  u_rot_v.out_q_q[11]$_DFF_P_/Q
   u_lane_vv.sum_q[*]                                       3   -0.721  u_lane_vv.product_q[0]$_DFF_P_/Q
   u_lane_hh.ab_low_q[*]                                    5   -0.717  u_rot_h.out_i_q[6]$_DFF_P_/Q
   u_rot_v.i_im_q[*]                                        7   -0.714  u_rot_v.phasor_im_q[1]$_DFF_P_/Q
   u_seq.pulse_error_q[*]                                   9   -0.712  u_rx_fifo.rd_bin_q[0]$_DFFE_PP0P_/Q
   u_lane_hv_re.sum_q[*]                                    4   -0.710  u_lane_hv_re.read_q[1]$_DFF_P_/Q
   u_rot_h.i_im_q[*]                                        6   -0.705  u_rot_h.phasor_im_q[2]$_DFF_P_/Q
   u_burst.u_cordic_alpha_v.z_q[*]                          9   -0.699  u_burst.pair_q[7]$_DFFE_PP0P_/Q
   u_tracker.x2_q[*]                                        7   -0.696  u_tracker.x2_q[0]$_DFF_PP0_/Q
   u_tracker.start_high_q[*]                                2   -0.695  u_tracker.x1_q[19]$_DFF_PP0_/Q
   u_seq.dwell_count_q[*]                                   7   -0.694  u_rx_fifo.rd_bin_q[0]$_DFFE_PP0P_/Q
   u_burst.u_cordic_alpha_h.x_q[*]                         17   -0.689  u_burst.pair_q[6]$_DFFE_PP0P_/Q
   u_burst.u_cordic_alpha_h.y_q[*]                         16   -0.651  u_burst.pair_q[3]$_DFFE_PP0P_/Q
   u_rot_v.im_sum_q[*]                                      3   -0.629  u_rot_v.q_re_q[0]$_DFF_P_/Q
   u_rot_h.q_re_q[*]                                        6   -0.627  u_rot_h.phasor_q_q[1]$_DFF_P_/Q
   u_rot_h.i_re_q[*]                                        5   -0.615  u_rot_h.phasor_i_q[1]$_DFF_P_/Q
   u_corr_nco.index_v_q[*]                                  2   -0.615  u_corr_nco.nco_q[12]$_DFF_P_/Q
   u_lane_hv_im.ab_high_q[*]                                4   -0.600  u_rot_v.out_i_q[8]$_DFF_P_/Q
   u_lane_r1_re.ab_low_q[*]                                 4   -0.567  u_corr_nco.g_stage[7].stage_tag_q[12]$_DFF_P_/Q
   u_lane_r1_im.product_q[*]                                2   -0.567  u_lane_r1_im.ab_low_q[0]$_DFF_P_/Q
   u_lane_r1_re.ab_high_q[*]                                3   -0.566  u_corr_nco.g_stage[7].stage_tag_q[12]$_DFF_P_/Q
   u_rot_h.im_sum_q[*]                                      3   -0.565  u_rot_h.i_im_q[0]$_DFF_P_/Q
   u_lane_r1_im.cd_high_q[*]                                2   -0.545  u_corr_nco.g_stage[7].stage_tag_q[12]$_DFF_P_/Q
   u_lane_hv_im.sum_q[*]                                    5   -0.538  u_lane_hv_im.first2_q$_DFF_P_/Q
   u_lane_vv.cd_high_q[*]                                   5   -0.536  u_rot_v.out_q_q[7]$_DFF_P_/Q
   u_lane_r1_re.sum_q[*]                                    4   -0.355  u_lane_r1_re.read_q[1]$_DFF_P_/Q
   u_lane_hh.sum_q[*]                                       2   -0.329  u_lane_hh.product_q[1]$_DFF_P_/Q
   u_tracker.nco_start_q[*]                                 4   -0.262  u_tracker.start_low_q[7]$_DFF_P_/Q
   u_lane_r1_im.sum_q[*]                                    1   -0.130  u_lane_r1_im.first2_q$_DFF_P_/Q
   u_out.g_buffer[*].u_clock_gate.u_icg_copy1               1   -0.025  mo_ready
   u_out.g_buffer[*].u_clock_gate.u_icg_copy2               1   -0.024  mo_ready
   u_out.g_buffer[*].u_clock_gate.u_icg                     1   -0.020  mo_ready

What each unit needs
--------------------

Every endpoint under +2.222 ns at 75 MHz fails, so the misses are spread over 90 registers in 13 units, about
half of them within 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Unit
     - Misses
     - RTL change
     - From synthesis and placement
   * - Lanes (u_lane_*)
     - 169 ends, -1.222; partial products ab/cd, product and 32-bit sum
     - Product in three stages; the read-modify-write restated for the extra stage; a fast adder or a stage on the
       sum
     - Little: the multiplier array itself is the depth
   * - Rotators (u_rot_h, u_rot_v)
     - 66 ends, -1.183; re_sum, q_re, i_re, q_im, i_im
     - A stage where a feed-forward multiply or add fails
     - Timing-driven mapping of the adders
   * - Burst analyzer (u_burst)
     - 297 ends, -1.208; lag-1 sums, burst sums, the CORDIC stages after pair_q
     - Lag-1 product registered ahead of its accumulation; fast adders on the sum loops; the CORDIC's first stage
       split
     - Loops gain from fast adders only
   * - NCO (u_corr_nco)
     - 9 ends, -1.014 on the 24-bit accumulator; index_v -0.615
     - Accumulator stays one 24-bit add in one cycle with a fast adder; a stage on the three-operand correction
       phase sum
     - Fast adder choice
   * - Tracker (u_tracker)
     - 130 ends, -0.966; gain multiplies, state update, step, distance
     - Gain multiplies in three stages; a fast adder on the state update; stages on the feed-forward terms
     - Some
   * - Output stage (u_out)
     - 3 clock-gate enables -0.025 from mo_ready; drop count -0.773 from the sequencer
     - Fifth physical entry so that no enable depends on mo_ready; the drop count's input registered
     - None for the enables: the path starts 6.0 ns into the cycle
   * - Sequencer (u_seq)
     - 16 ends, -0.712; pulse error and dwell count from the FIFO read pointer
     - A stage or a shorter compare
     - Likely enough

Synthesis at the grade's period
-------------------------------

Synthesis is timing-driven. The released RTL synthesized with the 11.111 ns constraints gives 39,653 cells
against 36,304 at 13.333 ns (+9%), 373,402 um2 of standard cells against 358,604 (+4%), and estimates the clock
met with 0.09 ns to spare (at 13.333 ns its estimate was 0.06 ns to spare, and the routed layout then had
+1.000 ns at ss). Synthesis alone therefore recovers part of the 1.2 ns, by an estimate that ignores most of the
placement. The grade's RTL does not rely on it: each change above is made so that the grade keeps margin with the
synthesis effort of the released grade.

Placement of the grade
----------------------

The grade's layout was then placed at 11.111 ns (synthesis at the grade's period, scan flops, clock gates, OCV and
uncertainty, ideal clocks) and timed at ss by ``make GRADE=90 endpoint-budget`` after detailed placement. The limit
before the first detailed route was about 5% of the period (0.56 ns).

.. list-table::
   :header-rows: 1

   * - RTL
     - Worst setup at ss
     - Failing endpoints
   * - Burst analyzer, tracker and sequencer of the grade (47051cb), released placement guide
     - -0.530 ns
     - 54: lanes 22, burst 32 (-0.331)
   * - The same, burst analyzer's guide grown for its 18% more cells
     - -0.583 ns
     - 33: lanes 10, burst 17 (-0.402), tracker 1 (-0.018)
   * - Whole grade RTL (3429ad9)
     - -0.486 ns (4.4% of the period)
     - 38: burst 23, tracker 7 (-0.253), lanes 5 (-0.195), moment output 2 (-0.194, mo_ready to the drop flag)

Shift mode met (worst +3.947 ns). On the whole grade RTL the SRAM reads keep +3.087 ns, the writes +2.607 ns, the
NCO loop +5.358 ns and the crossings +2.572 ns. Timing repair at global routing then took the worst setup at ss to
+0.530 ns, and the routed, extracted layout had +0.435 ns.
