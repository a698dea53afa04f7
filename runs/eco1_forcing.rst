ECO 1 forcing point
===================

ECO 1 adds CTRL[1] CORR_BYPASS. In a dwell that runs with it set, the correction phase must be zero at every gate of
every pulse while the tracker runs as before. The bit travels like ACQUIRE, from the register through the send set
and the core's pending set into the active set, and then forces the correction at one point of the datapath. The
change will be wired with spare cells in metal, so we chose that point by the cells it takes and by the setup slack
of the paths it lengthens, on release 1.2.1's layouts of both grades, before the spare cells of the base were placed.

Run
---

``scripts/eco_slack.tcl`` reads a final DEF with its parasitics at ss, the slow library and the functional
constraints, and prints the worst setup path to or through the pins of each point, with the centre of their cells.
The layouts are release 1.2.1's (commit 2b6357e rebuilt, final DEF ca427a49 for the 75 MHz grade and d71847a6 for
the 90 MHz grade, as in the release records), with ss parasitics extracted from each final DEF by
``flow/extract.tcl``. Command, per grade::

    CORE_PERIOD_NS=11.111 ECO_SLACK_DEF=build/pru_90/pnr/final/pru.def ECO_SLACK_SPEF=pru_90_ss.spef \
    ECO_SLACK_REPORT=pru_90.txt ECO_SLACK_DETAIL=distance_d,spacing_d \
    openroad -exit -no_init -no_splash scripts/eco_slack.tcl

The design's worst setup slack in these sessions is +0.969 ns (75 MHz) and +0.622 ns (90 MHz), the release records'
sign-off figures, so the sessions time as sign-off does.

Candidates
----------

A forced operand is cut with one AND2 a bit, whose other input is the inverted bypass bit. The slack column is the
worst path that the AND2 would lengthen. An AND2 at ss takes about 0.2 ns into a few femtofarads, so a point needs
well over 0.3 ns once the wire to a spare cell is counted.

.. list-table::
   :header-rows: 1

   * - Point
     - Gates
     - Correction exactly zero, tracker unchanged
     - Slack 75 MHz (ns)
     - Slack 90 MHz (ns)
   * - (a) NCO start and step registers of the tracker, at their D pins
     - 48 AND2, 1 inverter, buffers for 48 loads
     - yes, start and step are zero
     - +1.764 start, +2.419 step
     - +0.796 start, +1.549 step
   * - (b) the tracker's distance register at its D pins (14 bits), and the gate spacing of the active set at its D
       pins (8 bits)
     - 22 AND2, 2 inverters
     - yes, both products are zero, so start and step are zero
     - +1.113 distance, +11.251 spacing
     - +0.763 distance, +8.844 spacing
   * - (b') as (b), with the spacing forced at the active register's output
     - 22 AND2, 1 inverter
     - yes
     - +1.113 distance, +1.209 spacing
     - +0.763 distance, +0.865 spacing
   * - (c) the per-gate correction in the NCO
     - 75 MHz: 24 AND2 on the accumulator's operand of the V phase add. 90 MHz: 48 AND2, since the accumulator
       already holds theta_V and must keep it (start operand of the V start add, step operand of the loop)
     - yes, but only with 24 or 48 gates: the V phasor index itself carries theta_V and the rounding step, so
       forcing the 12 index bits would need a 12-bit increment of theta_V (about 35 gates) instead
     - +1.250 (phase add), +0.980 on the accumulator loop itself
     - +0.823 start operand, +4.709 step operand

The phasor width is 12 in both grades, so the index that the plan counted at about 10 gates is 12 bits wide. Point
(c) also puts the gates on paths that run once a gate, and in the 75 MHz grade next to the accumulator loop, which
cannot borrow skew.

Choice
------

We chose (b). It takes the fewest gates for an exact zero, in the same RTL for both grades, and it leaves the
tracker's state, TRACK_X1, TRACK_X2 and acquisition as they are, since the distance and the spacing feed only the
NCO start and step products. The spacing is cut where the active set loads it from the pending set, on a path with
more than 8 ns to spare, so its AND2 gates take the pending bit. The distance is cut at its register in the
tracker, where the active bit arrives. Its tightest bits are the top five, whose D paths run from the active gate
delay through the distance add:

.. code-block:: text

   bit    75 MHz slack  place (um)    90 MHz slack  place (um)
   13         +1.389    (280, 488)        +1.008    (308, 657)
   12         +1.113    (278, 494)        +1.010    (309, 641)
   11         +1.464    (290, 491)        +1.217    (290, 632)
   10         +1.814    (297, 496)        +0.763    (297, 635)
    9         +2.627    (300, 499)        +1.278    (308, 646)
   0-8    +3.8 or more                  +2.0 or more

Each of these AND2 gates must therefore stand beside its distance flip-flop, within a few tens of microns, while the
inverted bypass bit that feeds them has most of a period to spare. In the 75 MHz grade the distance flip-flops stand
in two groups, bits 1 to 4 and 9 to 13 near (300, 500) and bits 0 and 5 to 8 near (325, 650).

Gate-level change
-----------------

We drafted the change as cells added to the frozen synthesized netlist, which is byte for byte release 1.2.1's in
both grades. ``eco/eco1/map_draft.txt`` lists each new cell with its kind, its inputs and its output, and each base
pin that moves onto a new cell's output. Its taps are register outputs, ports, and the enable pins of the two
configuration clock gates, so that every one can be found in the final layout by the name of the cell that it
belongs to. The same map serves both grades, since every name it uses is the same in both netlists.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Taps and moved pins
   * - CTRL[1] register (clk_fab)
     - 1 scan flip-flop with reset, 1 MUX2, 2 AND2, 1 OR2, 1 NOR2
     - ``index_q[3:0]``, ``write_q``, ``ahb_hwdata[1]``, the clk_fab clock and reset of ``cfg_q[61]``
   * - Its copy in the send set (clk_fab)
     - 1 scan flip-flop, reset tied high, 1 MUX2
     - enable pin of ``u_ahb_regs.u_cfg_clock_gate``
   * - Read-back and ID
     - 3 AND2, 2 OR2, 1 NAND2, 1 inverter
     - ``read_q``, ``index_q``; moves ``ahb_hrdata[0]`` and ``ahb_hrdata[1]`` onto new gates
   * - Pending set (clk_core)
     - 1 scan flip-flop with reset, 2 MUX2
     - ``u_cfg_cdc.u_cfg_req_sync.sync_q``, ``u_cfg_cdc.cfg_ack_q``, its clock and reset
   * - Active gate spacing
     - 8 AND2, 1 inverter
     - moves the D pins of ``u_seq.gate_spacing_q[7:0]``
   * - Active set (clk_core)
     - 1 scan flip-flop with reset, 1 MUX2
     - enable pin of ``u_seq.u_cfg_clock_gate`` (the dwell start)
   * - Tracker distance
     - 14 AND2, 1 inverter
     - moves the D pins of ``u_tracker.distance_q[13:0]``

In all, 44 cells: 4 flip-flops, 27 AND2, 5 MUX2, 3 OR2, 1 NOR2, 1 NAND2 and 3 inverters, with 24 base pins moved.
The send copy has no reset, as the send set has none, so its spare flip-flop's reset pin goes to a tie-high cell.
The patched RTL's own synthesis has 23 cells more than the base's, flip-flops included, since it uses complex gates
that the spare set does not hold.

The new crossing, from the send copy on clk_fab into the pending bit on clk_core, falls under the constraints'
bound between the two clocks, which names clocks rather than registers, so it needs no new constraint.

Every tapped and moved pin exists in both grades' final layouts. There the read data ports are driven by output
buffers, so the read-back gates go in front of those buffers' inputs, and the dwell start reaches its clock gate
through a buffer, whose output net is the one to tap.

``make eco1-map-eq`` (and ``GRADE=90``) applies the map with ``scripts/eco_apply.py`` and proves the result equal to
the patched RTL by the project's equivalence recipe, with the patched synthesis as hints. The added flip-flops keep
names of their own (``eco1_*_flop``), as a spare cell keeps its name, and the checker pairs them with the RTL's
registers by function. Both grades prove equal, with exit 0, in about three minutes each, with scan_en held low and
registers free, as for the frozen netlist. A map with the pending bit's hold multiplexer inputs swapped, which takes the
bit one cycle late, is found different (exit 1). ``make eco1-eq`` also proves the patched RTL's own synthesis equal to
it in both grades.

Spare cells for ECO 1
---------------------

The spares near each part must carry its cells, and after ECO 1 every unit region must keep at least half of its
spares of each kind, so each region needs at least twice the count below of every kind that it gives ECO 1. Places
are from release 1.2.1's final layouts, in microns, for the 75 and the 90 MHz grade.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Within reach of
     - 75 MHz
     - 90 MHz
     - Cells for ECO 1
   * - Register slave
     - ``index_q``, ``write_q``, ``read_q``, CTRL's ``cfg_q[61]``, the read data output buffers
     - (240-346, 16-103)
     - (301-402, 19-117)
     - 2 flip-flops on clk_fab, 2 MUX2, 5 AND2, 3 OR2, 1 NOR2, 1 NAND2, 1 inverter, 1 tie-high
   * - Configuration crossing
     - ``u_cfg_cdc`` request synchronizer and acknowledge
     - (418-430, 19-22)
     - (499-510, 22-24)
     - 1 flip-flop on clk_core, 2 MUX2
   * - Sequencer
     - ``u_seq.gate_spacing_q``, the dwell-start enable net
     - (336-374, 277-373)
     - (485-530, 522-547)
     - 1 flip-flop on clk_core, 1 MUX2, 8 AND2, 1 inverter
   * - Tracker (forcing point)
     - ``u_tracker.distance_q``
     - (273-331, 487-537) and (307-336, 634-668)
     - (285-349, 631-690)
     - 14 AND2, 1 inverter, and 1 buffer at 75 MHz

ECO 1 takes two spare flip-flops on clk_fab and two on clk_core, and none on clk_rx. The sequencer's flip-flop can stand
anywhere along the dwell-start net, whose loads centre near the spacing registers in both grades (about (420, 345)
and (376, 530)). The distance AND2 gates must stand within a few tens of microns of their flip-flops, because the
top bits keep only 0.76 to 1.8 ns. The inverters drive the forcing gates from the pending and active bits, on paths
with most of a period to spare; in the 75 MHz grade the distance flip-flops stand in two groups about 150 um apart,
so one buffer is counted for the second group. The longest new wires run from the send copy to the pending set (about
150 um in both grades), from the pending bit to the sequencer (about 370 um at 75 MHz and 510 um at 90 MHz) and from
the active bit to the distance gates (about 250 to 350 um), and each may need a spare diode against antenna faults.

Not done here: the base's spare placement and the ECO's own map onto spare instances, the ECO's layout and its
sign-off runs, and the bench's patch.
