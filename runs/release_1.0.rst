Release 1.0
===========

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 88de183, from the RTL
to GDS and the hand-off views, in 30 min 16 s wall. The first pass of timing and electrical checks on the routed
layout passed, so the ECO stage changed nothing. The whole run then gave SIGNOFF PASS at the release bars, with every
planted fault caught and the figures within their record, and every own check passed. The figures were recorded
before, by a whole run with ``--record`` on a fresh clone of d5b3dd7 (runs/signoff.csv), since the sign-off command
takes no record in a release run; 88de183 differs from it only in that file, and the two runs gave the same final
DEF and the same figures, but for the bench's run time. Paths into and out of the SRAM macros rest on their
typical-only timing view, derated by 10%, so their slack, the SRAM clock offsets and the macro power are estimates.

.. code-block:: text

   PASS  electrical   19 of 19 items passed (first pass, before the ECO)
   PASS  slack        45 of 45 items passed (first pass, before the ECO)
   PASS  lock, design, size, structure, bench, crossings, equiv, parasitics, electrical, corners, slack,
         antenna, grid, placement, macros, coverage, constrained, clocks, exceptions, sdc, power, gatesim,
         routing, rtl, ir, mutants, lvs
   PASS  drc          3 of 3 items passed, 1138 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 53 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pru: 31 passed; not applicable: frozen, rebuilt, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 97f159a (RTL freeze)
     - Release 1.0
   * - Setup at ss, functional
     - +0.764 ns
     - +0.971 ns
   * - Hold at ff
     - +0.079 ns
     - +0.076 ns
   * - Global-route overflow
     - 38 tracks (gate at 60)
     - 0 (gate at 0)
   * - Worst SRAM address or mask pin at ss, tt, ff
     - 0.044 to 0.052 ns at ss, listed as an exception
     - 0.0388, 0.0252, 0.0191 ns, no exception
   * - Latest SRAM clock pin inside its band
     - 0.009 ns (ff)
     - 0.023 ns (ff)
   * - clk_core insertion and skew at ss
     - 2.680, 0.363 ns
     - 2.596, 0.351 ns
   * - clk_rx, clk_fab insertion at ss
     - 2.562, 2.306 ns
     - 2.664, 2.240 ns
   * - Hold buffers
     - 0.61%
     - 0.67%
   * - Standard-cell area after routing
     - 489,974 um2
     - 489,505 um2
   * - Power, of which SRAMs (estimate)
     - 121.2, 85.2 mW
     - 121.5, 85.2 mW
   * - Static IR drop
     - 0.40%
     - 0.40%
   * - Mutants caught (all, control)
     - 28 of 30, 16 of 20
     - 30 of 30, 17 of 20

The three control survivors of the release draw (95, 99 and 107) are among the mutants proved in tests/mutants/,
which CI runs; the PRU Specification, section Testbench, says what each proof claims.

Planted faults
--------------

Each own check failed on its fault in a copy of the project, and passed in a clean copy (signoff/pru_faults.toml):

.. code-block:: text

   scan_chain_cut           scan_flush: FAILED, 1 broken chains
   output_count_not_reset   reset_xcheck: FAILED
   hold_cells_over_share    hold_area: FAILED
   pin_on_wrong_edge        1 on a wrong side {mo_valid north}
   outline_moved            FAIL  outline:
   macro_turned             FAIL  orientation: u_lane_hh.u_sram.u_macro
   sram_clock_on_late_leaf  clock_report: FAILED

Own checks
----------

.. code-block:: text

   scan_flush: PASSED                          (8 chains of 742 and 743 flops)
   reset_xcheck: PASSED                        (RTL and final netlist)
   clock_report: every clock and scheduled group met at ss, tt, ff
   hold_area: 394 hold buffers and 9 other delay cells, 3274.4 um2 of 489504.5 um2 standard-cell area (0.67%, limit 8%)
   29 passed, 0 failed                         (floorplan and scan targets)
   worst_paths: every group has its worst paths in func, shift at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   read_views: PASSED

The worst-path tables agree with sign-off's worst setup and hold slack in both modes at every corner to 0.1 ps. The
achieved skew schedule is runs/skew_schedule_achieved.rst, as the clock report wrote it in this run.

Worst paths by group
--------------------

The tables below are scripts/worst_paths.tcl's, from this run, with the synthesis suffixes of register names left
out. A group's worst setup and worst hold path are given with their slack in ns. The crossings' and resets' hold
checks are cut by the constraints, with a bound on their delay instead.

func ss_100C_1v60

.. code-block:: text

   group            check    slack  startpoint -> endpoint
   sram_read        setup   3.6499  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold    6.9929  u_lane_hv_im.u_sram.u_macro/dout1[26] -> u_lane_hv_im.read_q[26]/D
   sram_write       setup   5.3536  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.7031  u_rot_h.out_q_q[9]/Q -> u_prev_h.u_sram.u_macro/din0[21]
   correction_loop  setup   1.0270  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.5966  u_corr_nco.nco_data_q[27]/Q -> u_corr_nco.index_data_q[27]/D
   tracker          setup   1.1958  u_tracker.x2_q[0]/Q -> u_tracker.x2_q[31]/D
   tracker          hold    0.6528  u_tracker.predict_q[0]/Q -> u_tracker.innovation_q[0]/D
   burst            setup   1.1467  u_seq.sample_q[29]/Q -> u_burst.lag_re_q[1][27]/D
   burst            hold    0.6454  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup   0.9714  u_rot_v.out_i_q[0]/Q -> u_lane_vv.ab_high_q[16]/D
   lanes            hold    0.5285  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup   2.2333  mo_ready -> u_out.g_buffer[0].u_clock_gate.u_icg/GATE
   moment_output    hold    0.7893  mo_ready -> u_out.read_pointer_q[0]/D
   ahb              setup   2.9022  u_ahb_regs.index_q[3]/Q -> ahb_hrdata[6]
   ahb              hold    0.6402  ahb_haddr[3] -> u_ahb_regs.index_q[1]/D
   receive          setup   6.4350  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold    1.6177  rx_v_q[9] -> u_rx_fifo.port_data_q[51]/D
   crossings        setup   3.2730  u_rx_fifo.storage[5].word_q[56]/Q -> u_seq.pulse_error_q[10]/D
   crossings        hold         -  cut by the constraints
   resets           setup  10.2929  rst_fab_n -> _55827_/A1
   resets           hold         -  cut by the constraints
   design           setup   0.9714  u_rot_v.out_i_q[0]/Q -> u_lane_vv.ab_high_q[16]/D
   design           hold    0.4063  u_rx_fifo.port_data_q[24]/Q -> u_rx_fifo.stage_data_q[24]/D

func tt_025C_1v80

.. code-block:: text

   group            check    slack  startpoint -> endpoint
   sram_read        setup   4.6736  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold    6.9367  u_lane_hv_im.u_sram.u_macro/dout1[27] -> u_lane_hv_im.read_q[27]/D
   sram_write       setup   8.7653  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.3391  u_rot_h.out_q_q[9]/Q -> u_prev_h.u_sram.u_macro/din0[21]
   correction_loop  setup   7.0142  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.2648  u_corr_nco.index_data_q[11]/Q -> u_corr_nco.index_data_q[18]/SCD
   tracker          setup   5.0249  scan_lockup_1_9/Q -> u_tracker.x2_q[30]/SCD
   tracker          hold    0.2867  u_tracker.theta_h_hold_q[23]/Q -> u_tracker.theta_h_hold_q[22]/SCD
   burst            setup   4.9137  scan_lockup_3_0/Q -> u_burst.lag_re_q[1][3]/SCD
   burst            hold    0.2723  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup   4.6736  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   lanes            hold    0.2038  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup   4.4194  mo_ready -> u_out.g_buffer[2].u_clock_gate.u_icg_copy1/GATE
   moment_output    hold    0.3845  mo_ready -> u_out.read_pointer_q[0]/D
   ahb              setup   5.3574  u_ahb_regs.index_q[3]/Q -> ahb_hrdata[6]
   ahb              hold    0.2789  ahb_haddr[3] -> u_ahb_regs.index_q[1]/D
   receive          setup   8.6748  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold    0.6562  rx_v_q[9] -> u_rx_fifo.port_data_q[51]/D
   crossings        setup   8.2477  u_rx_fifo.storage[5].word_q[56]/Q -> u_seq.dwell_count_q[15]/D
   crossings        hold         -  cut by the constraints
   resets           setup  11.6854  rst_fab_n -> _55827_/A1
   resets           hold         -  cut by the constraints
   design           setup   4.4194  mo_ready -> u_out.g_buffer[2].u_clock_gate.u_icg_copy1/GATE
   design           hold    0.1859  u_rx_fifo.port_data_q[24]/Q -> u_rx_fifo.stage_data_q[24]/D

func ff_n40C_1v95

.. code-block:: text

   group            check    slack  startpoint -> endpoint
   sram_read        setup   5.1339  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold    6.8939  u_lane_hv_im.u_sram.u_macro/dout1[27] -> u_lane_hv_im.read_q[27]/D
   sram_write       setup  10.1839  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.2144  u_rot_h.out_q_q[9]/Q -> u_prev_h.u_sram.u_macro/din0[21]
   correction_loop  setup   9.4171  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.1277  u_corr_nco.g_stage[4].stage_tag_q[12]/Q -> u_corr_nco.g_stage[5].stage_tag_q[12]/D
   tracker          setup   5.5391  scan_lockup_1_9/Q -> u_tracker.x2_q[30]/SCD
   tracker          hold    0.1513  u_tracker.theta_h_hold_q[23]/Q -> u_tracker.theta_h_hold_q[22]/SCD
   burst            setup   5.4568  scan_lockup_3_0/Q -> u_burst.lag_re_q[1][3]/SCD
   burst            hold    0.1424  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup   5.1339  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   lanes            hold    0.0966  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup   5.2689  mo_ready -> u_out.g_buffer[2].u_clock_gate.u_icg/GATE
   moment_output    hold    0.2174  mo_ready -> u_out.read_pointer_q[0]/D
   ahb              setup   6.2652  u_ahb_regs.overflow_sync[14].u_sync.sync_q[1]/Q -> ahb_hrdata[1]
   ahb              hold    0.1398  ahb_hwdata[10] -> u_ahb_regs.cfg_q[10]/D
   receive          setup   9.2981  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold    0.3958  rx_v_i[0] -> u_rx_fifo.port_data_q[28]/D
   crossings        setup  10.2727  u_rx_fifo.storage[5].word_q[56]/Q -> u_seq.dwell_count_q[15]/D
   crossings        hold         -  cut by the constraints
   resets           setup  12.2426  rst_fab_n -> _55827_/A1
   resets           hold         -  cut by the constraints
   design           setup   5.1339  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   design           hold    0.0760  u_out.g_buffer[1].word_q[127]/Q -> u_out.g_buffer[1].word_q[126]/SCD

shift ss_100C_1v60

.. code-block:: text

   group            check    slack  startpoint -> endpoint
   sram_read        setup  21.4392  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold   25.2759  u_lane_hv_im.u_sram.u_macro/dout1[26] -> u_lane_hv_im.read_q[26]/D
   sram_write       setup  41.4206  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.7031  u_rot_h.out_q_q[9]/Q -> u_prev_h.u_sram.u_macro/din0[21]
   correction_loop  setup  37.0940  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.5966  u_corr_nco.nco_data_q[27]/Q -> u_corr_nco.index_data_q[27]/D
   tracker          setup   7.8998  rst_core_n -> u_tracker.x1_q[6]/RESET_B
   tracker          hold    0.6528  u_tracker.predict_q[0]/Q -> u_tracker.innovation_q[0]/D
   burst            setup   7.0670  rst_core_n -> u_burst.pair_q[0]/RESET_B
   burst            hold    0.6454  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup   6.8561  rst_core_n -> u_lane_vv.valid2_q/RESET_B
   lanes            hold    0.5285  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup  10.0357  u_out.out_word_q[167]/Q -> mo_data[167]
   moment_output    hold    3.5205  u_out.out_word_q[62]/Q -> mo_data[62]
   ahb              setup   8.4510  u_ahb_regs.index_q[3]/Q -> ahb_hrdata[6]
   ahb              hold    3.0157  u_ahb_regs.ready_q/Q -> ahb_hreadyout
   receive          setup  22.5171  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold   23.8623  rx_v_q[9] -> u_rx_fifo.port_data_q[51]/D
   resets           setup   6.8561  rst_core_n -> u_lane_vv.valid2_q/RESET_B
   resets           hold         -  cut by the constraints
   scan_ports       setup  22.8830  scan_in[5] -> u_lane_hv_re.gate3_q[1]/SCD
   scan_ports       hold    1.4565  u_rst_rx_sync.sync_q/Q -> scan_out[5]
   design           setup   6.8561  rst_core_n -> u_lane_vv.valid2_q/RESET_B
   design           hold    0.4063  u_rx_fifo.port_data_q[24]/Q -> u_rx_fifo.stage_data_q[24]/D

shift tt_025C_1v80

.. code-block:: text

   group            check    slack  startpoint -> endpoint
   sram_read        setup  22.4381  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold   25.2421  u_lane_hv_im.u_sram.u_macro/dout1[27] -> u_lane_hv_im.read_q[27]/D
   sram_write       setup  44.8323  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.3391  u_rot_h.out_q_q[9]/Q -> u_prev_h.u_sram.u_macro/din0[21]
   correction_loop  setup  43.0812  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.2648  u_corr_nco.index_data_q[11]/Q -> u_corr_nco.index_data_q[18]/SCD
   tracker          setup  10.3306  rst_core_n -> u_tracker.x1_q[6]/RESET_B
   tracker          hold    0.2867  u_tracker.theta_h_hold_q[23]/Q -> u_tracker.theta_h_hold_q[22]/SCD
   burst            setup   9.9197  rst_core_n -> u_burst.pair_q[0]/RESET_B
   burst            hold    0.2723  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup   9.8280  rst_core_n -> u_lane_vv.valid2_q/RESET_B
   lanes            hold    0.2038  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup  11.5796  u_out.out_word_q[167]/Q -> mo_data[167]
   moment_output    hold    1.9297  u_out.out_word_q[62]/Q -> mo_data[62]
   ahb              setup  10.9315  u_ahb_regs.index_q[3]/Q -> ahb_hrdata[6]
   ahb              hold    1.6392  u_ahb_regs.ready_q/Q -> ahb_hreadyout
   receive          setup  25.8694  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold   21.9081  rx_v_q[9] -> u_rx_fifo.port_data_q[51]/D
   resets           setup   9.8280  rst_core_n -> u_lane_vv.valid2_q/RESET_B
   resets           hold         -  cut by the constraints
   scan_ports       setup  25.9572  scan_in[0] -> u_tracker.x2_q[20]/SCD
   scan_ports       hold    0.7498  u_rst_rx_sync.sync_q/Q -> scan_out[5]
   design           setup   9.8280  rst_core_n -> u_lane_vv.valid2_q/RESET_B
   design           hold    0.1859  u_rx_fifo.port_data_q[24]/Q -> u_rx_fifo.stage_data_q[24]/D

shift ff_n40C_1v95

.. code-block:: text

   group            check    slack  startpoint -> endpoint
   sram_read        setup  22.8858  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold   25.2108  u_lane_hv_im.u_sram.u_macro/dout1[27] -> u_lane_hv_im.read_q[27]/D
   sram_write       setup  46.2509  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.2144  u_rot_h.out_q_q[9]/Q -> u_prev_h.u_sram.u_macro/din0[21]
   correction_loop  setup  45.4841  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.1277  u_corr_nco.g_stage[4].stage_tag_q[12]/Q -> u_corr_nco.g_stage[5].stage_tag_q[12]/D
   tracker          setup  11.3365  rst_core_n -> u_tracker.x1_q[6]/RESET_B
   tracker          hold    0.1513  u_tracker.theta_h_hold_q[23]/Q -> u_tracker.theta_h_hold_q[22]/SCD
   burst            setup  11.0893  rst_core_n -> u_burst.pair_q[0]/RESET_B
   burst            hold    0.1424  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup  11.0524  rst_core_n -> u_lane_vv.valid2_q/RESET_B
   lanes            hold    0.0966  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup  12.2233  u_out.out_word_q[167]/Q -> mo_data[167]
   moment_output    hold    1.2965  u_out.out_word_q[62]/Q -> mo_data[62]
   ahb              setup  11.8381  u_ahb_regs.overflow_sync[14].u_sync.sync_q[1]/Q -> ahb_hrdata[1]
   ahb              hold    1.0901  u_ahb_regs.ready_q/Q -> ahb_hreadyout
   receive          setup  26.9350  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold   21.2557  rx_v_i[0] -> u_rx_fifo.port_data_q[28]/D
   resets           setup  11.0429  rst_core_n -> u_out.drop_count_q[14]/RESET_B
   resets           hold         -  cut by the constraints
   scan_ports       setup  27.0315  scan_in[5] -> u_lane_hv_re.gate3_q[1]/SCD
   scan_ports       hold    0.4688  u_rst_rx_sync.sync_q/Q -> scan_out[5]
   design           setup  11.0429  rst_core_n -> u_out.drop_count_q[14]/RESET_B
   design           hold    0.0760  u_out.g_buffer[1].word_q[127]/Q -> u_out.g_buffer[1].word_q[126]/SCD


The lanes group limits the design: its worst path, +0.971 ns at ss, runs from the V rotator's output register into
the vv lane's product register through a chain of full adders (fa_2) in the product. The correction loop
follows at +1.027 ns, the burst analyzer's lag-1 sum at +1.147 ns and the tracker at +1.196 ns. The SRAM reads keep
+3.650 ns and the SRAM address and write paths +5.354 ns. Hold is tightest at ff on a scan path inside the output
stage (+0.076 ns). The next gain would come from the lane products: the product registers close no loop, so a small
late offset on them (clk_core insertion is 2.596 ns against its 3.0 ns cap) could lend them time, or synthesis could
map the product's adder to a faster structure. Neither was tried.

What was not checked
--------------------

* DRC ran without the kit's density rules, and the SRAMs are black boxes to DRC and LVS.
* The latest SRAM clock pin at ff sits 0.023 ns inside its band, short of the 0.03 ns aimed at
  (runs/layout_closure.rst).
* The views reading does not compare the arcs of the resets and of five scan outputs, whose paths the functional
  constraints bound only by a maximum delay.
