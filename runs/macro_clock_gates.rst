Revision B macro clock gates, function
======================================

Revision B gates each SRAM port's clock in the macro wrapper (``pru_sram``). The write port's gate is enabled by
the write select (``!csb0``), the read port's gate by the read select (``!csb1``), and ``scan_en`` opens both. We
judged the gates on the RTL of be0fa80, which later commits of revision B have not changed, with sign-off's function
checks, a second mutant draw, the four-state reset check and a test of the macro clock edges on the testbench's
workload. Every sign-off run had its own output folder and four jobs, for example::

    signoff run signoff/pru.toml -j 4 --only lock,design,bench,coverage,mutants --out OUT
    signoff run signoff/pru.toml -j 4 --only mutants --seed 2 --out OUT

Sign-off function checks
------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict of the run
     - Bench runs
     - Coverage, lines / branches (%)
     - Mutants caught, all / control
     - Gate rate, burst latency
   * - ``pru``
     - PARTIAL, 5 passed
     - 9 of 9 (15 items)
     - 99.843 / 99.621
     - 30 of 30, 17 of 20 (1 proved, 4 set aside)
     - 100%, 26 cycles
   * - ``pru_90``
     - PARTIAL, 5 passed
     - 9 of 9 (15 items)
     - 99.860 / 99.628
     - 30 of 30, 16 of 20 (1 proved, 3 set aside)
     - 100%, 27 cycles
   * - ``pru``, seed 2
     - PARTIAL, 1 passed
     - not run
     - not run
     - 27 of 30, 19 of 20 (1 proved, 2 set aside)
     -
   * - ``pru_90``, seed 2
     - PARTIAL, 1 passed
     - not run
     - not run
     - 26 of 30, 20 of 20 (1 proved, 2 set aside)
     -

The lock check passed in both configurations. The one line and branch left uncovered is the one of release 1.3
(``rtl/pru_ahb_regs.sv:158``).

Mutants in the changed modules
------------------------------

Revision B changes ``pru_sram``, and in ``pru_lane`` and ``pru_prev_h`` only the wrapper's new ``scan_en``
connection. These are all the mutants that the four draws placed in those three modules. Those marked as select
change ``csb0`` of a macro, which is also its write gate's enable.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Change
     - Verdict
   * - ``pru``
     - 9
     - ``u_lane_r1_re.cd_high_q[17]`` inverted
     - caught (test=scan)
   * - ``pru``
     - 12
     - ``u_lane_hv_re.u_sram.addr1_n[6]`` inverted
     - caught (test=scan)
   * - ``pru``
     - 15
     - ``u_prev_h.read_pending_q`` without reset
     - set aside
   * - ``pru``
     - 32, select
     - ``u_lane_vv.write3_q`` stuck at 1 in ``!write3_q`` (``csb0``)
     - set aside
   * - ``pru``
     - 95
     - ``u_lane_hv_im.valid2_q`` inverted in the pipeline gate's enable
     - caught (test=scan)
   * - ``pru``
     - 105, select
     - ``u_lane_hv_im.write3_q`` inverted in ``!write3_q`` (``csb0``)
     - caught (test=scan)
   * - ``pru_90``
     - 9
     - ``u_lane_hv_re.operand_a_q[5]`` stuck at 0
     - caught (test=scan)
   * - ``pru_90``
     - 12
     - ``u_lane_hv_re.u_sram.addr1_n[6]`` inverted
     - caught (test=scan)
   * - ``pru_90``
     - 15
     - ``u_prev_h.read_pending_q`` without reset
     - set aside
   * - ``pru_90``
     - 26
     - ``u_lane_r1_re.operand_a_q[1]`` stuck at 0 in a partial product
     - caught (test=scan)
   * - ``pru_90``
     - 102
     - ``u_lane_hv_im.valid2_q`` inverted in the pipeline gate's enable
     - caught (test=latency)
   * - ``pru``, seed 2
     - 6
     - ``u_lane_hh.cd_high_d[2]`` inverted
     - caught (test=scan)
   * - ``pru``, seed 2
     - 11
     - ``u_prev_h.u_sram.addr1_n[4]`` inverted
     - caught (test=scan)
   * - ``pru``, seed 2
     - 15
     - ``u_prev_h.read_pending_q`` stuck at 1
     - set aside
   * - ``pru``, seed 2
     - 93
     - ``u_lane_r1_im.u_clock_gate.enable`` inverted
     - caught (test=scan)
   * - ``pru_90``, seed 2
     - 9
     - ``u_lane_hh.operand_d_q[10]`` inverted in a partial product
     - caught (test=scan)
   * - ``pru_90``, seed 2
     - 11
     - ``u_prev_h.u_sram.addr1_n[4]`` inverted
     - caught (test=scan)
   * - ``pru_90``, seed 2
     - 15
     - ``u_prev_h.read_pending_q`` stuck at 1
     - set aside
   * - ``pru_90``, seed 2
     - 93, select
     - ``u_lane_hv_re.u_sram.csb0`` stuck at 1
     - caught (test=scan)
   * - ``pru_90``, seed 2
     - 94
     - ``u_lane_r1_im`` pipeline gate's enable inverted
     - caught (test=scan)
   * - ``pru_90``, seed 2
     - 108, select
     - ``u_lane_hh.u_sram.csb0`` inverted
     - caught (test=scan)

No draw left a survivor in these modules. No draw put a mutant on the enable lines of ``pru_sram`` themselves, on a
read select or on the gates' ``scan_en``, so we planted those by hand in copies of the RTL and ran the testbench's
nine runs in the simulator on each, in both grades, with the edge test below.

.. list-table::
   :header-rows: 1

   * - Change in ``pru_sram``
     - Testbench, both grades
     - Edge test, both grades
   * - write enable inverted, or stuck at 0
     - 9 of 9 runs fail
     - fails
   * - read enable inverted, or stuck at 0
     - 9 of 9 runs fail
     - fails
   * - write enable stuck at 1
     - 9 of 9 pass
     - fails (8,986 unselected edges a macro at 75 MHz)
   * - read enable stuck at 1
     - 9 of 9 pass
     - fails
   * - ``scan_en`` of both gates stuck at 1
     - 9 of 9 pass
     - fails
   * - ``scan_en`` of both gates stuck at 0
     - 9 of 9 pass
     - passes

Every change to an enable that alters an access is caught by the testbench. The four that pass it change only power
or shift mode, and sign-off proves or sets aside such a mutant (a power-saving enable, or a change that shows only
while a clock gate's test pin is high, which ``[[inserted]]`` holds low). They stand below as listed misses.

Survivors
---------

Every survivor lies in logic that revision B does not change.

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivors
     - Disposition
   * - ``pru``
     - 96 status capture ``!status_ack_q`` stuck at 1, 100 ``u_cfg_cdc.status_req_q`` without reset, 108 sample
       register's clock gate enable stuck at 1
     - proved by tests/mutants/prove.py (status_capture, status_request, sample_gate), 10 of 10 on this RTL
   * - ``pru_90``
     - 95, 99 and 107 as above, 110 ``u_seq.smp_valid_q`` without reset
     - proved as above and by sample_valid, 10 of 10 on this RTL
   * - ``pru``, seed 2
     - 3 ``!fifo_clear`` stuck at 1 in the FIFO read enable, 10 ``u_cfg_cdc.status_snapshot_q[125]`` stuck at 0, 22
       ``u_tracker.partial_valid_q`` without reset, 108 synchronized configuration acknowledge stuck at 0 in the send
       condition
     - listed, not answered; the four survivors of release 1.3's second draw of the ECO 1 configuration
   * - ``pru_90``, seed 2
     - 2 ``!fifo_clear`` stuck at 1, 10 ``status_snapshot_q[125]`` stuck at 0, 28 ``u_seq.entry_burst`` stuck at 1
       in ``!entry_burst`` of the state's next value, 32 ``u_tracker.partial_valid_q`` without reset
     - listed, not answered

Reset check
-----------

The four-state reset check now watches the enable of each of the 14 port clock gates and the 14 ``clk0`` and
``clk1`` pins of the macros (PRU Specification, section Reset check). Both grades pass on the RTL, and the netlist form
passes on a final netlist of a revision B layout of the 75 MHz grade, whose pins it traces through the offset pads.
With every read gate's enable driven unknown the check fails on those pins alone, and that fault is planted in both
grades' sign-off configurations.

.. code-block:: text

   make reset-xcheck-rtl
   reset_xcheck: PASSED, 43 output bits, 185 registers (664 bits) and 28 clock gate enables and macro clock pins known after every reset
   make GRADE=90 reset-xcheck-rtl
   reset_xcheck: PASSED, 43 output bits, 194 registers (673 bits) and 28 clock gate enables and macro clock pins known after every reset
   tests/faults/sram_read_enable_unknown.patch, either grade
   reset_xcheck: FAILED, 0 list faults, 0 clock edges with an unknown output, 14 unknown registers or pins, ...

Macro clock edges on the workload
---------------------------------

``make macro-clock-edges`` runs the testbench's workload run in the simulator from a wrapper that reads each SRAM's
selects and clock pins. It counts from the end of the power-on reset to the end of the run, and fails on an edge
without its select, a selected cycle without its edge or an unknown select or pin. Both grades pass. Without the
gates every pin would take every edge of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Macro and port
     - 75 MHz edges (of 17,178)
     - Share
     - 90 MHz edges (of 20,997)
     - Share
   * - Each of the six lanes, write
     - 8,192
     - 47.7%
     - 8,192
     - 39.0%
   * - Each of the six lanes, read
     - 7,680
     - 44.7%
     - 7,680
     - 36.6%
   * - Previous-H store, write
     - 8,192
     - 47.7%
     - 8,192
     - 39.0%
   * - Previous-H store, read
     - 5,120
     - 29.8%
     - 5,120
     - 24.4%

Each edge came with its port selected and each selected cycle had its edge. Over the 14 pins the gates pass 45.1% of
the edges at 75 MHz and 36.9% at 90 MHz, where the plan took about half. The accesses are the same in both grades,
and the 90 MHz grade spreads them over more cycles. What that saves in power is sign-off's power check to show, on the
typical-only SRAM view, so any figure from these counts is an estimate.

A copy of the RTL whose write gates are always enabled passes the testbench and fails this test with 8,986 unselected
edges at each macro. A copy whose read gates stay closed for odd addresses fails both, with 3,840 missed edges at
each lane.

Listed misses
-------------

* Write or read gate enable stuck at 1, and ``scan_en`` of the SRAM gates stuck at 1. Each changes only the macro
  clock edges, and so the power, and no port of the PRU. The testbench cannot see them, and the edge test, which
  counts for no release, catches them.
* ``scan_en`` of the SRAM gates stuck at 0. The macros then take edges in shift mode only for a selected port. No
  port of the PRU changes, and neither the testbench nor the edge test, which runs in functional mode, sees it.
* The second draws' survivors in base logic (above). The locked testbench is not changed in this release, so they
  wait for its next change.

Not run
-------

* Gate-level simulation, equivalence and every layout check. These runs judge the function alone.
* No whole sign-off run of either configuration.
* The reset check on a netlist of the 90 MHz grade, for which no revision B layout was at hand.
* The edge test on a netlist. It runs the RTL with the kit's cell models in the simulator, where sign-off runs the
  testbench with its own models.
* The hand-planted enable changes ran in the simulator, not in sign-off's mutant tool.
