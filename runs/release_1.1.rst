Release 1.1
===========

``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit b92af7d, from the RTL
to GDS and the hand-off views, in 32 min 51 s wall. The first pass of timing and electrical checks on the routed layout
passed. The whole run gave SIGNOFF PASS at the release bars, with all nine planted faults caught and the figures
within their record, and every own check passed. The figures were recorded before by a whole run with ``--record``
on a fresh clone of 4900348 (runs/signoff.csv); b92af7d differs from it only in that file, and the two runs gave the
same final DEF and the same figures. Release 1.0 is commit 88de183 (runs/release_1.0.rst). Paths into and out of the
SRAM macros rest on their typical-only timing view, derated by 10%, so their slack, the SRAM clock offsets and the
macro power are estimates.

.. code-block:: text

   PASS  electrical   19 of 19 items passed (first pass, before the ECO)
   PASS  slack        45 of 45 items passed (first pass, before the ECO)
   PASS  lock, design, size, structure, bench, crossings, equiv, parasitics, electrical, slack, corners, grid,
         placement, coverage, antenna, constrained, clocks, exceptions, sdc, macros, power, gatesim, routing,
         rtl, mutants, ir, lvs
   PASS  drc          3 of 3 items passed, 1022 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 186 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pru: 31 passed; not applicable: frozen, rebuilt, levels

Changes from release 1.0
------------------------

The RTL, the outline, the floorplan, placement and scan stitching are those of release 1.0. The flow changed in the
clock tree, global routing, the parasitics it times on, the ECO stage and the views, and the own checks changed as
listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``scan_clk`` skew over all flops, across the three trees, ss / tt / ff
     - 0.644 / 0.365 / 0.240 ns (0.6 ns missed at ss)
     - 0.453 / 0.276 / 0.184 ns
   * - SRAM clock pins, least room inside the band, ss / tt / ff
     - 0.066 / 0.051 / 0.023 ns
     - 0.070 / 0.067 / 0.037 ns
   * - Clock report on a SPEF of another layout
     - warnings only, passed
     - fails (planted fault ``parasitics_of_another_layout``)
   * - Four-state reset check
     - ``mo_valid``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_out``
     - 43 output bits and 182 registers (661 bits), RTL and final netlist
   * - Planted hold-buffer share
     - 4,200 cells, fixed
     - sized from the layout, 8.50%
   * - Views' port budgets against the block's constraints, worst group
     - 24.5 ps (AHB at ss)
     - 7.3 ps (scan at ss)
   * - Views' drivers without parasitics
     - 273, not named
     - 290, each named and checked (273 outputs, 17 unread inputs)
   * - Views' SPEF
     - the layout tool's extraction
     - equal to sign-off's extraction

The SRAM clock figures of release 1.0 are its clock report's (-0.204 ns at ss, -0.021 at tt and +0.007 ns at ff
against a band of -0.27 to +0.03 ns), and the ``scan_clk`` figures of release 1.0 are the new clock report's on the
release 1.0 layout with sign-off's parasitics.

scan_clk branches
~~~~~~~~~~~~~~~~~

In shift mode ``scan_clk`` passes each domain's clock mux, and the three trees behind them differ in latency: on the
release 1.0 layout the fabric tree's flops lay at 2.18 to 2.34 ns at ss, the core tree's at 2.35 to 2.70 ns and the
receive tree's at 2.42 to 2.83 ns. The clock tree step now measures each tree's span at ss on the placement estimate
and puts delay cells on the scan input of each early mux, stage by stage, each stage the cell that brings the middle
of its tree nearest the middle of the widest tree. Here the widest is the receive tree, the fabric mux took one
clkdlybuf4s15_2 and the core mux none, since no cell brought its middle nearer. The functional clocks pass the muxes'
other input, and their trees are as before.

.. code-block:: text

   clock_tree: scan_clk trees aim at the middle of the u_clk_rx_mux.u_mux tree, 2.743 ns at ss
   clock_tree: u_clk_fab_mux.u_mux scan input stage 0 sky130_fd_sc_hd__clkdlybuf4s15_2, middle 0.061 ns from the aim at ss
   clock_tree: scan_clk over all trees at ss: 2.497 to 2.947 ns, skew 0.451 ns
   clock_tree: scan_clk over all trees at ff: 0.979 to 1.183 ns, skew 0.204 ns

On sign-off's parasitics the clock report reads:

.. code-block:: text

   clock      corner  insertion    limit     skew    limit  trees  tree skew  result
   scan_clk   ss          2.804     3.50    0.453     0.60      3      0.399  met
   scan_clk   tt          1.578     3.50    0.276     0.60      3      0.239  met
   scan_clk   ff          1.068     3.50    0.184     0.60      3      0.184  met

Hold in shift mode between the trees: the tree step's shift-mode hold repair inserted 25 buffers at 25 endpoints,
where it inserted 54 at 54 on release 1.0, and the repair at global routing then inserted 78 (68 on release 1.0).
All hold buffers come to 375 and 13 other delay cells (0.64% of the cell area, against 394 and 9, 0.67%). The
later fabric tree makes the tightest hold path a crossing from the core to the fabric domain, which shift mode times
on one clock (``u_cfg_cdc.status_snapshot_q[17]`` to ``u_ahb_regs.status_q[17]``), at +0.056 ns at ff against
+0.076 ns on release 1.0; the functional hold at ff rose from +0.076 to +0.087 ns.

Global routing judged the route before antenna repair on this tree and stopped at one track over the adjusted
capacity on one met2 edge in the west region, where the router reported free tracks. The antenna repair, whose
diodes and repeaters detailed routing inherits, now comes before the route that gates detailed routing, and that
route ends with no overflow.

SRAM clock pads
~~~~~~~~~~~~~~~

The tree step chooses each SRAM clock pin's pad on placement estimates, and on the routed layout the latest pin at ff
came 0.023 ns inside its band in release 1.0. The ECO stage now times every pin of a scheduled group at ss and ff
against the mean of its clock, and a pin left less than 0.05 ns inside its band takes the pad cell that leaves it
the most. Its nets are routed again like those of any resized cell. This first needed parasitics that foresee
sign-off's: the layout tool's extraction, with the same rules, gave a pad net 155.7 ohm and 23.45 fF where sign-off
extracts 171.7 ohm and 21.22 fF, and put single pins up to 0.035 ns away from sign-off's figure. The routed layout
is now extracted with OpenROAD's extraction and the same cut resistances as sign-off, which gives sign-off's SPEF
exactly. In this run:

.. code-block:: text

   eco: u_lane_vv.u_sram.u_macro/clk0   0.022 ns inside its band with clkbuf_4, 0.040 ns with clkbuf_8
   eco: u_lane_hh.u_sram.u_macro/clk1   0.032 ns inside its band with clkbuf_2, 0.042 ns with clkbuf_4
   eco: u_lane_vv.u_sram.u_macro/clk1   0.037 ns inside its band with clkbuf_8, 0.037 ns with clkbuf_8

The first two pads changed; the third pin keeps 0.037 ns, bound between its place at ss and at ff, and no pad cell
does better. The clock report on sign-off's parasitics then gives:

.. code-block:: text

   group            clock      target  corner    mean     min     max  pins  result
   sram_clocks      clk_core   -0.120  ss      -0.153  -0.200  -0.082    14  met
   sram_clocks      clk_core   -0.120  tt      -0.065  -0.105  -0.037    14  met
   sram_clocks      clk_core   -0.120  ff      -0.039  -0.068  -0.007    14  met

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at ss, functional / shift
     - +0.971 / +6.856 ns
     - +1.000 / +6.933 ns
   * - Hold at ff, functional / shift
     - +0.076 / +0.076 ns
     - +0.087 / +0.056 ns
   * - Hold at ss, functional / shift
     - +0.406 / +0.406 ns
     - +0.436 / +0.417 ns
   * - Global-route overflow
     - 0
     - 0
   * - Worst SRAM address or mask pin at ss, tt, ff
     - 0.0388, 0.0252, 0.0191 ns
     - 0.0387, 0.0252, 0.0192 ns
   * - Hold buffers
     - 0.67%
     - 0.64%
   * - Standard-cell area after routing
     - 489,505 um2
     - 490,707 um2
   * - Placed cells
     - 43,933
     - 43,914
   * - Power, of which SRAMs (estimate)
     - 121.5, 85.2 mW
     - 121.5, 85.2 mW
   * - Static IR drop
     - 0.40%
     - 0.40%
   * - Mutants caught (all, control)
     - 30 of 30, 17 of 20
     - 30 of 30, 17 of 20

Clock report
------------

Insertion is the latest arrival at a clock's sinks, SRAM clock pins included, and skew the spread over all its sinks
without the scheduled offsets, in ns, on sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion 1.0
     - Insertion 1.1
     - Skew 1.0
     - Skew 1.1
   * - ``clk_core``
     - ss / tt / ff
     - 2.596 / 1.482 / 1.029
     - 2.614 / 1.489 / 1.034
     - 0.351 / 0.239 / 0.185
     - 0.355 / 0.239 / 0.184
   * - ``clk_rx``
     - ss / tt / ff
     - 2.664 / 1.490 / 1.014
     - 2.663 / 1.490 / 1.015
     - 0.404 / 0.198 / 0.128
     - 0.399 / 0.196 / 0.128
   * - ``clk_fab``
     - ss / tt / ff
     - 2.240 / 1.275 / 0.877
     - 2.248 / 1.279 / 0.880
     - 0.152 / 0.105 / 0.078
     - 0.172 / 0.109 / 0.081
   * - ``scan_clk``
     - ss / tt / ff
     - 2.828 / 1.589 / 1.075
     - 2.804 / 1.578 / 1.068
     - 0.644 / 0.365 / 0.240
     - 0.453 / 0.276 / 0.184

The functional trees are built by the same steps as in release 1.0; their figures moved by up to 20 ps with the
routing, which differs once the shift-mode repair differs. The achieved skew schedule of this run is
runs/skew_schedule_achieved.rst.

Planted faults
--------------

Each own check failed on its fault in a copy of the project, and passed in a clean copy (signoff/pru_faults.toml).
Three are new or changed in this release: the late scan branch, the SPEF of another layout, and the hold-buffer fault,
which now sizes itself to 8.5% of the layout's cell area.

.. code-block:: text

   output_count_not_reset        reset_xcheck: FAILED
   scan_chain_cut                scan_flush: FAILED, 1 broken chains
   hold_cells_over_share         hold_area: FAILED
   outline_moved                 FAIL  outline:
   macro_turned                  FAIL  orientation: u_lane_hh.u_sram.u_macro
   pin_on_wrong_edge             1 on a wrong side {mo_valid north}
   parasitics_of_another_layout  do not match the layout
   sram_clock_on_late_leaf       clock_report: sram_clocks missed its target
   scan_branch_late              clock_report: scan_clk skew at ss is

Own checks
----------

.. code-block:: text

   scan_flush: PASSED                          (8 chains of 742 and 743 flops)
   reset_xcheck: PASSED, 43 output bits and 182 registers (661 bits) known after every reset   (RTL)
   reset_xcheck: PASSED, 43 output bits and 182 registers (661 bits) known after every reset   (final netlist)
   clock_report: every clock and scheduled group met at ss, tt, ff
   hold_area: 375 hold buffers and 13 other delay cells, 3131.8 um2 of 490706.9 um2 standard-cell area (0.64%, limit 8%)
   29 passed, 0 failed                         (floorplan and scan targets)
   worst_paths: every group has its worst paths in func, shift at ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   read_views: PASSED

The worst-path tables agree with sign-off's worst setup and hold slack in both modes at every corner to 0.1 ps. The
views' SPEF of each corner equals sign-off's extraction line for line, the header's date and program lines aside
(compared by hand in the record run).

Worst paths by group
--------------------

The tables below are scripts/worst_paths.tcl's from this run, beside the release 1.0 run's, with the synthesis
suffixes of register names left out. A group's worst setup and worst hold path are given with their slack in ns,
and the path is this run's. The crossings' and resets' hold checks are cut by the constraints, with a bound on their
delay instead.

func ss_100C_1v60

.. code-block:: text

   group            check     1.0      1.1  startpoint -> endpoint (1.1)
   sram_read        setup   3.6499   3.7323  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold    6.9929   6.9928  u_lane_hv_im.u_sram.u_macro/dout1[26] -> u_lane_hv_im.read_q[26]/D
   sram_write       setup   5.3536   5.3841  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.7031   0.7336  u_rot_h.out_i_q[4]/Q -> u_prev_h.u_sram.u_macro/din0[4]
   correction_loop  setup   1.0270   1.2076  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.5966   0.5970  u_corr_nco.nco_data_q[27]/Q -> u_corr_nco.index_data_q[27]/D
   tracker          setup   1.1958   1.2556  u_tracker.k2_high_q[0]/Q -> u_tracker.gain2_q[31]/D
   tracker          hold    0.6528   0.6486  u_tracker.predict_q[0]/Q -> u_tracker.innovation_q[0]/D
   burst            setup   1.1467   1.0138  u_seq.sample_q[45]/Q -> u_burst.lag_re_q[1][18]/D
   burst            hold    0.6454   0.6345  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup   0.9714   1.0004  u_rot_v.out_i_q[0]/Q -> u_lane_vv.ab_high_q[16]/D
   lanes            hold    0.5285   0.5223  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup   2.2333   2.1971  mo_ready -> u_out.g_buffer[1].u_clock_gate.u_icg_copy1/GATE
   moment_output    hold    0.7893   0.7853  mo_ready -> u_out.read_pointer_q[0]/D
   ahb              setup   2.9022   2.9739  u_ahb_regs.index_q[1]/Q -> ahb_hrdata[6]
   ahb              hold    0.6402   0.6225  ahb_hwdata[12] -> u_ahb_regs.cfg_q[12]/D
   receive          setup   6.4350   6.5159  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold    1.6177   1.6571  rx_valid -> u_rx_fifo.port_valid_q/D
   crossings        setup   3.2730   3.2928  u_rx_fifo.storage[5].word_q[56]/Q -> u_seq.dwell_count_q[15]/D
   crossings        hold         -        -  cut by the constraints
   resets           setup  10.2929  10.0634  rst_fab_n -> _55827_/A1
   resets           hold         -        -  cut by the constraints
   design           setup   0.9714   1.0004  u_rot_v.out_i_q[0]/Q -> u_lane_vv.ab_high_q[16]/D
   design           hold    0.4063   0.4364  u_rx_fifo.port_data_q[24]/Q -> u_rx_fifo.stage_data_q[24]/D

func tt_025C_1v80

.. code-block:: text

   group            check     1.0      1.1  startpoint -> endpoint (1.1)
   sram_read        setup   4.6736   4.7236  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold    6.9367   6.9393  u_lane_hv_im.u_sram.u_macro/dout1[27] -> u_lane_hv_im.read_q[27]/D
   sram_write       setup   8.7653   8.7766  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.3391   0.3675  u_rot_h.out_i_q[4]/Q -> u_prev_h.u_sram.u_macro/din0[4]
   correction_loop  setup   7.0142   7.1037  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.2648   0.2659  u_corr_nco.index_data_q[11]/Q -> u_corr_nco.index_data_q[18]/SCD
   tracker          setup   5.0249   5.0249  scan_lockup_1_9/Q -> u_tracker.x2_q[30]/SCD
   tracker          hold    0.2867   0.2943  u_tracker.theta_h_hold_q[23]/Q -> u_tracker.theta_h_hold_q[22]/SCD
   burst            setup   4.9137   4.9057  scan_lockup_3_0/Q -> u_burst.lag_re_q[1][3]/SCD
   burst            hold    0.2723   0.2675  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup   4.6736   4.7227  scan_lockup_6_3/Q -> u_lane_hv_im.cd_low_q[14]/SCD
   lanes            hold    0.2038   0.2012  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup   4.4194   4.3537  mo_ready -> u_out.g_buffer[1].u_clock_gate.u_icg_copy1/GATE
   moment_output    hold    0.3845   0.3869  mo_ready -> u_out.read_pointer_q[0]/D
   ahb              setup   5.3574   5.3056  u_ahb_regs.overflow_sync[14].u_sync.sync_q[1]/Q -> ahb_hrdata[1]
   ahb              hold    0.2789   0.2648  ahb_hwdata[12] -> u_ahb_regs.cfg_q[12]/D
   receive          setup   8.6748   8.7278  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold    0.6562   0.6756  rx_v_q[1] -> u_rx_fifo.port_data_q[43]/D
   crossings        setup   8.2477   8.2106  u_rx_fifo.storage[5].word_q[56]/Q -> u_seq.dwell_count_q[15]/D
   crossings        hold         -        -  cut by the constraints
   resets           setup  11.6854  11.5683  rst_fab_n -> _55827_/A1
   resets           hold         -        -  cut by the constraints
   design           setup   4.4194   4.3537  mo_ready -> u_out.g_buffer[1].u_clock_gate.u_icg_copy1/GATE
   design           hold    0.1859   0.2012  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD

func ff_n40C_1v95

.. code-block:: text

   group            check     1.0      1.1  startpoint -> endpoint (1.1)
   sram_read        setup   5.1339   5.1606  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold    6.8939   6.8965  u_lane_hv_im.u_sram.u_macro/dout1[27] -> u_lane_hv_im.read_q[27]/D
   sram_write       setup  10.1839  10.1902  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.2144   0.2266  u_lane_hv_im.write3_q/Q -> u_lane_hv_im.u_sram.u_macro/csb0
   correction_loop  setup   9.4171   9.4733  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.1277   0.1254  u_corr_nco.g_stage[4].stage_tag_q[3]/Q -> u_corr_nco.g_stage[5].stage_tag_q[3]/D
   tracker          setup   5.5391   5.5401  scan_lockup_1_9/Q -> u_tracker.x2_q[30]/SCD
   tracker          hold    0.1513   0.1556  u_tracker.theta_h_hold_q[23]/Q -> u_tracker.theta_h_hold_q[22]/SCD
   burst            setup   5.4568   5.4515  scan_lockup_3_0/Q -> u_burst.lag_re_q[1][3]/SCD
   burst            hold    0.1424   0.1392  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup   5.1339   5.1606  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   lanes            hold    0.0966   0.0945  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup   5.2689   5.2643  mo_ready -> u_out.g_buffer[1].u_clock_gate.u_icg_copy1/GATE
   moment_output    hold    0.2174   0.2219  mo_ready -> u_out.read_pointer_q[0]/D
   ahb              setup   6.2652   6.2240  u_ahb_regs.overflow_sync[14].u_sync.sync_q[1]/Q -> ahb_hrdata[1]
   ahb              hold    0.1398   0.1160  ahb_hwdata[12] -> u_ahb_regs.cfg_q[12]/D
   receive          setup   9.2981   9.3420  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold    0.3958   0.3924  rx_v_i[0] -> u_rx_fifo.port_data_q[28]/D
   crossings        setup  10.2727  10.2189  u_rx_fifo.storage[5].word_q[56]/Q -> u_seq.dwell_count_q[15]/D
   crossings        hold         -        -  cut by the constraints
   resets           setup  12.2426  12.1680  rst_fab_n -> _55827_/A1
   resets           hold         -        -  cut by the constraints
   design           setup   5.1339   5.1606  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   design           hold    0.0760   0.0873  u_out.g_buffer[1].word_q[127]/Q -> u_out.g_buffer[1].word_q[126]/SCD

shift ss_100C_1v60

.. code-block:: text

   group            check     1.0      1.1  startpoint -> endpoint (1.1)
   sram_read        setup  21.4392  21.5142  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold   25.2759  25.2826  u_lane_hv_im.u_sram.u_macro/dout1[26] -> u_lane_hv_im.read_q[26]/D
   sram_write       setup  41.4206  41.4511  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.7031   0.7336  u_rot_h.out_i_q[4]/Q -> u_prev_h.u_sram.u_macro/din0[4]
   correction_loop  setup  37.0940  37.2746  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.5966   0.5970  u_corr_nco.nco_data_q[27]/Q -> u_corr_nco.index_data_q[27]/D
   tracker          setup   7.8998   8.3944  rst_core_n -> u_tracker.x1_q[6]/RESET_B
   tracker          hold    0.6528   0.6486  u_tracker.predict_q[0]/Q -> u_tracker.innovation_q[0]/D
   burst            setup   7.0670   6.9694  rst_core_n -> u_burst.pair_q[0]/RESET_B
   burst            hold    0.6454   0.6345  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup   6.8561   6.9570  rst_core_n -> u_lane_hh.write3_q/RESET_B
   lanes            hold    0.5285   0.5223  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup  10.0357  10.1229  u_out.out_word_q[167]/Q -> mo_data[167]
   moment_output    hold    3.5205   3.5241  u_out.out_word_q[62]/Q -> mo_data[62]
   ahb              setup   8.4510   8.5293  u_ahb_regs.overflow_sync[14].u_sync.sync_q[1]/Q -> ahb_hrdata[9]
   ahb              hold    3.0157   3.3541  u_ahb_regs.ready_q/Q -> ahb_hreadyout
   receive          setup  22.5171  22.5667  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold   23.8623  23.9338  rx_valid -> u_rx_fifo.port_valid_q/D
   resets           setup   6.8561   6.9332  rst_core_n -> u_out.write_pointer_q[0]/RESET_B
   resets           hold         -        -  cut by the constraints
   scan_ports       setup  22.8830  23.0168  scan_in[5] -> u_lane_hv_re.gate3_q[1]/SCD
   scan_ports       hold    1.4565   1.4569  u_rst_rx_sync.sync_q/Q -> scan_out[5]
   design           setup   6.8561   6.9332  rst_core_n -> u_out.write_pointer_q[0]/RESET_B
   design           hold    0.4063   0.4169  u_cfg_cdc.status_snapshot_q[37]/Q -> u_ahb_regs.status_q[37]/D

shift tt_025C_1v80

.. code-block:: text

   group            check     1.0      1.1  startpoint -> endpoint (1.1)
   sram_read        setup  22.4381  22.4837  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold   25.2421  25.2488  u_lane_hv_im.u_sram.u_macro/dout1[27] -> u_lane_hv_im.read_q[27]/D
   sram_write       setup  44.8323  44.8436  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.3391   0.3675  u_rot_h.out_i_q[4]/Q -> u_prev_h.u_sram.u_macro/din0[4]
   correction_loop  setup  43.0812  43.1707  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.2648   0.2659  u_corr_nco.index_data_q[11]/Q -> u_corr_nco.index_data_q[18]/SCD
   tracker          setup  10.3306  10.6085  rst_core_n -> u_tracker.x1_q[6]/RESET_B
   tracker          hold    0.2867   0.2943  u_tracker.theta_h_hold_q[23]/Q -> u_tracker.theta_h_hold_q[22]/SCD
   burst            setup   9.9197   9.8706  rst_core_n -> u_burst.pair_q[0]/RESET_B
   burst            hold    0.2723   0.2675  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup   9.8280   9.8692  rst_core_n -> u_lane_hh.write3_q/RESET_B
   lanes            hold    0.2038   0.2012  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup  11.5796  11.6241  u_out.out_word_q[167]/Q -> mo_data[167]
   moment_output    hold    1.9297   1.9286  u_out.out_word_q[62]/Q -> mo_data[62]
   ahb              setup  10.9315  10.8619  u_ahb_regs.overflow_sync[14].u_sync.sync_q[1]/Q -> ahb_hrdata[1]
   ahb              hold    1.6392   1.8170  u_ahb_regs.ready_q/Q -> ahb_hreadyout
   receive          setup  25.8694  25.9080  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold   21.9081  21.9427  rx_v_q[1] -> u_rx_fifo.port_data_q[43]/D
   resets           setup   9.8280   9.8518  rst_core_n -> u_out.write_pointer_q[0]/RESET_B
   resets           hold         -        -  cut by the constraints
   scan_ports       setup  25.9572  25.9816  scan_in[0] -> u_tracker.x2_q[20]/SCD
   scan_ports       hold    0.7498   0.7568  u_rst_rx_sync.sync_q/Q -> scan_out[5]
   design           setup   9.8280   9.8518  rst_core_n -> u_out.write_pointer_q[0]/RESET_B
   design           hold    0.1859   0.1519  u_cfg_cdc.status_snapshot_q[17]/Q -> u_ahb_regs.status_q[17]/D

shift ff_n40C_1v95

.. code-block:: text

   group            check     1.0      1.1  startpoint -> endpoint (1.1)
   sram_read        setup  22.8858  22.9093  u_lane_r1_re.u_sram.u_macro/dout1[4] -> u_lane_r1_re.read_q[4]/D
   sram_read        hold   25.2108  25.2162  u_lane_hv_im.u_sram.u_macro/dout1[27] -> u_lane_hv_im.read_q[27]/D
   sram_write       setup  46.2509  46.2572  u_corr_nco.g_stage[7].stage_tag_q[2]/Q -> u_prev_h.u_sram.u_macro/addr0[2]
   sram_write       hold    0.2144   0.2266  u_lane_hv_im.write3_q/Q -> u_lane_hv_im.u_sram.u_macro/csb0
   correction_loop  setup  45.4841  45.5403  u_corr_nco.nco_q[1]/Q -> u_corr_nco.nco_q[23]/D
   correction_loop  hold    0.1277   0.1254  u_corr_nco.g_stage[4].stage_tag_q[3]/Q -> u_corr_nco.g_stage[5].stage_tag_q[3]/D
   tracker          setup  11.3365  11.5185  rst_core_n -> u_tracker.x1_q[6]/RESET_B
   tracker          hold    0.1513   0.1556  u_tracker.theta_h_hold_q[23]/Q -> u_tracker.theta_h_hold_q[22]/SCD
   burst            setup  11.0893  11.0711  rst_core_n -> u_burst.pair_q[0]/RESET_B
   burst            hold    0.1424   0.1392  u_burst.count_q[4]/Q -> u_burst.count_q[5]/SCD
   lanes            setup  11.0524  11.0784  rst_core_n -> u_lane_hh.write3_q/RESET_B
   lanes            hold    0.0966   0.0945  u_lane_hv_im.gate1_q[1]/Q -> u_lane_hv_im.gate2_q[0]/SCD
   moment_output    setup  12.2233  12.2552  u_out.out_word_q[167]/Q -> mo_data[167]
   moment_output    hold    1.2965   1.2947  u_out.out_word_q[58]/Q -> mo_data[58]
   ahb              setup  11.8381  11.7904  u_ahb_regs.overflow_sync[14].u_sync.sync_q[1]/Q -> ahb_hrdata[1]
   ahb              hold    1.0901   1.2056  u_ahb_regs.ready_q/Q -> ahb_hreadyout
   receive          setup  26.9350  26.9690  rx_h_i[0] -> u_rx_fifo.port_data_q[0]/D
   receive          hold   21.2557  21.2627  rx_v_i[0] -> u_rx_fifo.port_data_q[28]/D
   resets           setup  11.0429  11.0658  rst_core_n -> u_out.write_pointer_q[0]/RESET_B
   resets           hold         -        -  cut by the constraints
   scan_ports       setup  27.0315  27.0818  scan_in[0] -> u_tracker.x2_q[20]/SCD
   scan_ports       hold    0.4688   0.4740  u_rst_rx_sync.sync_q/Q -> scan_out[5]
   design           setup  11.0429  11.0658  rst_core_n -> u_out.write_pointer_q[0]/RESET_B
   design           hold    0.0760   0.0555  u_cfg_cdc.status_snapshot_q[17]/Q -> u_ahb_regs.status_q[17]/D

The lanes group still limits the design, +1.000 ns at ss on the same path as in release 1.0 (+0.971 ns), from the V
rotator's output register into the vv lane's product register through a chain of full adders. The burst analyzer's
lag-1 sum follows at +1.014 ns (+1.147 ns in release 1.0) and the correction loop at +1.208 ns. The group figures
move by some tens of picoseconds either way, because detailed placement and routing differ once the tree step's
shift-mode repair differs. Hold is tightest at ff in shift mode, on the crossing that the balanced scan tree now
captures later (+0.056 ns); in functional mode it is +0.087 ns on a scan path inside the output stage.

Layout
------

.. image:: layout.png
   :width: 600

runs/layout.png is the final layout of this run, runs/units.png its cells coloured by unit, and runs/congestion.png
the congestion map of its global route.

Not checked
-----------

- DRC runs without the kit's density rules, and the SRAMs are black boxes to DRC and LVS.
- The SRAM timing, the SRAM clock offsets and the macro power rest on the macro's typical view and are estimates.
- The views' port budgets are compared with the register that sign-off's helper picks on the views' own netlist and
  SPEF, within 10 ps; the reading check does not compare the views' SPEF with sign-off's.
- A release-only fault cannot be run alone: the sign-off command refuses ``--only`` with ``--release``.
