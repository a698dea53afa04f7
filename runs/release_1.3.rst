Release 1.3: spare-cell base and ECO 1
======================================

Release 1.3 holds two layouts per grade. The base is release 1.2.1's function, RTL, reference model and synthesized
netlist with spare cells and routing room designed in, signed off as it stands under ``pru`` and ``pru_90``. ECO 1
wires one functional change into that base in metal and vias alone: CTRL[1] CORR_BYPASS and the ID 0x5052_5502, judged
under ``pru_eco1`` and ``pru_90_eco1`` with the RTL, model and bench as patched by eco/eco1. This record gives the base
runs, the change and its map, the release runs and what is still open. All four configurations gave SIGNOFF PASS
in their ``--release`` runs on fresh clones of 4ddaca0, the commit that holds the four records. Every own check passed
but the 75 MHz base's route room, which stays on the pending list because more room needs a new base.

Paths into and out of the SRAM macros rest on their typical-only timing view, so their slack, the SRAM clock offsets,
the macro power and the IR drop are estimates.

Base runs
---------

Each base was recorded by a whole ``--record`` run on a fresh clone with the locked files beside it:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Command
     - Verdict
     - Final DEF (sha256)
   * - ``pru_90``
     - a7c3eec
     - ``make GRADE=90 signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--record``, 78 min 51 s
     - SIGNOFF PASS pru_90: 30 passed; not applicable: frozen, rebuilt, levels, record
     - 7726f7d6...
   * - ``pru``
     - 394feb8
     - ``make signoff THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--record``, 72 min 7 s
     - SIGNOFF PASS pru: 30 passed; not applicable: frozen, rebuilt, levels, record
     - a605e020...

No file that builds the base changed between the two commits (only the ECO stage, its make targets and the reset
check's reading of spare flops did), so both are the base. From them on the base's RTL, bench and layout scripts are
frozen; the ECO's make targets rebuild each base and compare its final DEF with the checksum above before the change.
The runs were slower than release 1.2.1's (DRC 44 min for ``pru_90``), because CI and the ECO trials ran beside them.

.. list-table:: Base figures against release 1.2.1 (sign-off, ss for setup, ff for hold)
   :header-rows: 1

   * - Figure
     - ``pru`` 1.2.1
     - ``pru`` base
     - ``pru_90`` 1.2.1
     - ``pru_90`` base
   * - Setup / hold slack (ns)
     - +0.969 / +0.017
     - +0.777 / +0.037
     - +0.622 / +0.061
     - +0.703 / +0.026
   * - Design cells at the final stage, spares apart
     - 43,723
     - 43,801
     - 52,020
     - 52,150
   * - Spare cells (area)
     - none
     - 578 (4,472 um2)
     - none
     - 658 (5,105 um2)
   * - clk_core insertion / skew at ss (ns)
     - 2.709 / 0.474
     - 2.700 / 0.421
     - 2.729 / 0.465
     - 2.758 / 0.466
   * - SRAM clock pins at ff, offset range (ns; target -0.12, band 0.15)
     - inside by 0.031
     - -0.080 to -0.014
     - inside by 0.036
     - -0.077 to +0.015
   * - Hold buffers
     - 0.62%
     - 0.61%
     - 0.49%
     - 0.50%
   * - Power (mW)
     - 121.4
     - 122.2
     - 149.5
     - 150.0
   * - Route room (capacity cut with at most 2 tracks of overflow)
     - 2%
     - 2%
     - 4%
     - 6%

ECO 1 record runs
-----------------

Each ECO configuration was recorded by ``make [GRADE=90] signoff-eco1 THREADS=8 PNR_THREADS=8 SIGNOFF_FLAGS=--record``
on a fresh clone with the locked files beside it. The target builds the base from the checkout, compares its final
DEF with the base record's checksum, wires ECO 1 into it and runs the whole sign-off of the ECO configuration and the
own checks on the ECO layout.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Time
     - Verdict
   * - ``pru_90_eco1``
     - a09ee0d
     - 52 min of sign-off, then stopped in its own checks
     - SIGNOFF PASS pru_90_eco1: 31 passed; not applicable: rebuilt, levels, record
   * - ``pru_eco1``
     - ce191f8
     - 68 min 55 s
     - SIGNOFF PASS pru_eco1: 31 passed; not applicable: rebuilt, levels, record

.. list-table:: ECO 1 record figures (sign-off, ss for setup, ff for hold)
   :header-rows: 1

   * - Figure
     - ``pru_eco1``
     - ``pru_90_eco1``
   * - Base rebuilt equal to its record
     - yes (a605e020...)
     - yes (7726f7d6...)
   * - Frozen items; cells added, removed, resized, moved
     - 6 of 6; 0, 0, 0, 0
     - 6 of 6; 0, 0, 0, 0
   * - nets_rerouted
     - 95
     - 99
   * - Setup / hold slack (ns)
     - +0.646 / +0.037
     - +0.702 / +0.026
   * - Power (mW)
     - 122.3
     - 149.3
   * - Mutants caught, all and control
     - 100%, 85%
     - 100%, 80%
   * - Planted faults caught
     - 1 of 1
     - 1 of 1

Every own check on the 75 MHz ECO layout passed in its record run: the scan flush of all eight chains, whose members
include the four taken spare flip-flops (``spare_eco_registers_fab_flop_2`` and ``_3``, ``spare_eco_crossing_core_flop_0``,
``spare_eco_sequencer_core_flop_1``), the reset check on the ECO netlist (231 registers, spares included) and on the patched RTL
(185 registers), the clock report, the hold area (0.61%), the synchronizer stages, the worst paths and the floorplan check.
In the 90 MHz record run the scan flush, the reset check on the ECO netlist, the clock report, the hold area and the
synchronizer stages passed before the run was stopped; the worst paths, the reset check on the patched RTL and the
floorplan check were then run on that run's build and checkout (``make GRADE=90 -k eco1-own-worst-paths-built
eco1-own-reset-rtl eco1-own-floorplan``) and passed.

Release runs
------------

Each configuration was built and judged on a fresh clone of 4ddaca0, which holds the records of all four, with the
locked files beside the checkout, one whole sign-off run at a time. The steps are those of ``make signoff`` and
``make signoff-eco1`` (THREADS=8, PNR_THREADS=8): the layout, sign-off's slack and electrical checks for the repair
pass, the repair pass and, for ECO 1, the base checksum and the ECO stage, then ``signoff run signoff/NAME.toml
--release``, then the own checks. For the last three configurations a script ran these steps so that the next
layout was built, and the last run's own checks ran, beside the running sign-off; the sign-off runs did not overlap.
Every base build equalled its record's final DEF (a605e020... and 7726f7d6...), and the ECO 1 layouts were
df17f546... (75 MHz) and 5489e642... (90 MHz).

.. code-block:: text

   pru          make signoff SIGNOFF_FLAGS=--release, 57 min from the clone to the verdict, 74 min with the own checks
   PASS  bench 15 of 15, coverage 3 of 3, gatesim 18 of 18, mutants 2 of 2, drc 3 of 3 and 22 other groups
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pru: 31 passed; not applicable: frozen, rebuilt, levels

   pru_90       signoff run signoff/pru_90.toml --release, 54 min
   PASS  goals 6 of 6, faults 10 of 10, record 18 of 18, and every other group
   SIGNOFF PASS pru_90: 31 passed; not applicable: frozen, rebuilt, levels

   pru_eco1     signoff run signoff/pru_eco1.toml --release, 44 min
   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pru_eco1: 32 passed; not applicable: rebuilt, levels

   pru_90_eco1  signoff run signoff/pru_90_eco1.toml --release, 52 min
   PASS  frozen       6 of 6 items passed
   PASS  goals        10 of 10 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pru_90_eco1: 32 passed; not applicable: rebuilt, levels

.. list-table:: Release run figures (sign-off, ss for setup, ff for hold)
   :header-rows: 1

   * - Figure
     - ``pru``
     - ``pru_eco1``
     - ``pru_90``
     - ``pru_90_eco1``
   * - Setup / hold slack (ns)
     - +0.777 / +0.037
     - +0.646 / +0.037
     - +0.703 / +0.026
     - +0.702 / +0.026
   * - Power (mW)
     - 122.2
     - 122.3
     - 150.0
     - 149.3
   * - Cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 95
     - 
     - 0, 0, 0, 0; 99
   * - Planted faults caught
     - 10 of 10
     - 4 of 4
     - 10 of 10
     - 4 of 4

Own checks on the release builds:

.. list-table::
   :header-rows: 1

   * - Check
     - ``pru``
     - ``pru_eco1``
     - ``pru_90``
     - ``pru_90_eco1``
   * - Scan flush, eight chains (ECO: the four taken spare flip-flops are chain members)
     - passed
     - passed
     - passed
     - passed
   * - Reset check, RTL and final netlist
     - passed (182, 232 registers)
     - passed (185, 231 registers)
     - passed (191, 249 registers)
     - passed (194, 248 registers)
   * - Clock report at ss, tt, ff; hold area; synchronizer stages; worst paths; floorplan
     - passed
     - passed
     - passed
     - passed
   * - Route room (bound 4%)
     - failed, 2% (pending list)
     - not run (base layers frozen)
     - passed, 6%
     - not run (base layers frozen)
   * - Views reading
     - failed at 4ddaca0; passed at 0b375c8 and 5b8f010
     - passed at 0b1cf5f and 5b8f010
     - failed at 4ddaca0; passed at 0b1cf5f and 5b8f010
     - passed at 5b8f010 (outputs within 4.7 ps at ss)

The views reading ran at 4ddaca0 with the views of that commit, whose reference registers were picked with all
corners loaded, and failed on both bases as in the records (75 MHz scan_clk budgets -12.7 ps at ss, 90 MHz clk_fab
budgets at tt and ff). The views are now written one corner a session with sign-off's own reference registers
(section Hand-off views) and, for ECO 1, as their own set (section ECO 1 view timing). The reading was run again on
each release build with a later checkout, which changes no layout file (``make -o`` on the built layout, final DEFs
compared before and after); the ECO 1 views reading is an own check of the ECO configurations from 0b1cf5f on.

runs/layout_1.3.png and runs/layout_1.3_90.png are the routed base layouts of the two base release runs, drawn by
the flow's final picture step (flow/image.tcl, make finish). runs/eco1_spares.png and runs/eco1_spares_90.png mark the
spare and ECO 1 cells on the ECO layouts (section ECO map and frozen figures).

Spare cells
-----------

The spare plan is in the integration notes (section Spare cells): kinds, the reserve by unit, the four clusters for
ECO 1 at the register slave, the configuration crossing, the sequencer's gate spacing registers and the tracker's
distance register, each holding twice what ECO 1 takes of a kind, ties in groups of at most 24 inputs, spare
flip-flops on their domain's ungated clock, synchronized reset and scan chains. The spares are placed after global
placement and held from then on, and the flow stops if one moved, lost its tie or its clock, reset or scan enable.
runs/spares.png shows them on the 75 MHz base.

The checks that see spares needed no entry: structure, equivalence, crossings and placement pass with them in both
bases, and the scan flush shifts through every chain with the spare flip-flops in it. The reset check lists each
spare flip-flop by the domain in its name, after the 90 MHz base record failed it on 58 unlisted spare flops.

The change and its forcing point
--------------------------------

runs/eco1_forcing.rst gives the candidates with their gates and slack on release 1.2.1's layouts. The forcing takes
the tracker's distance and the active gate spacing to zero in a bypass dwell (22 AND2 and 2 inverters), which makes
the correction's start and step zero and leaves the tracker's state alone. The whole change is 44 cells: 4 scan
flip-flops (2 on ``clk_fab``, 2 on ``clk_core``), 27 AND2, 5 MUX2, 3 OR2, 1 NOR2, 1 NAND2 and 3 inverters, with 24 base
pins moved. Its draft map (eco/eco1/map_draft.txt) applied to the synthesized base netlist is proved equal to the
patched RTL in both grades. runs/eco1_function.rst gives ECO 1's bench, coverage and mutants on both grades: every new
branch is covered, the three mutants drawn in new code are caught, and every ECO survivor is proved equivalent.

ECO map and frozen figures
--------------------------

make eco1-assign gives each cell of the draft the nearest free spare of its kind in its part's cluster and writes the
committed map (eco/eco1/map_pru.txt and map_pru_90.txt, from each base record's spare report and final DEF). The ECO
stage (flow/metal_eco.tcl) changes connections only, routes the touched nets first and cures antennas with metal
bridges alone. On each base record's build, ahead of the ECO record runs, with sign-off's checks of the trial and the
timing checks (``signoff run signoff/pru_eco1.toml --only frozen,equiv,rtl,structure,crossings,antenna,slack,electrical,clocks``):

.. code-block:: text

   75 MHz: eco1: the base's final DEF equals the base record's (a605e020...)
           metal_eco: 44 spare cells taken, 24 base pins moved, 94 nets touched
           metal_eco: 0 routing violations, 0 antenna violations
           PASS frozen 6 of 6: cells added, removed, resized and moved 0, nets_rerouted 95
           PASS structure, crossings, antenna, equiv, electrical, slack, rtl, clocks
   90 MHz: eco1: the base's final DEF equals the base record's (7726f7d6...)
           metal_eco: 44 spare cells taken, 24 base pins moved, 94 nets touched
           metal_eco: 0 routing violations, 0 antenna violations
           PASS frozen 6 of 6: cells added, removed, resized and moved 0, nets_rerouted 99
           PASS structure, crossings, antenna, equiv, electrical, slack, rtl, clocks

The spares left after ECO 1 are counted in the integration notes (section Spare cells): every cluster keeps half of
each kind that ECO 1 takes from it, and the reserve by unit is untouched.

One (75 MHz) and five (90 MHz) nets beyond the 94 touched ones were rerouted: the router moves neighbours where the new wires need the room.
With the router's default antenna cure, a 75 MHz trial of the change gained a repeater in a filler's place, which
the frozen check caught as cells added and a filler removed; the cure by bridges adds no cell. The first run through
frozen, equiv, rtl, structure, crossings and antenna was the whole change rather than a one-bit trial. It found the
crossing from the taken send copy (``spare_eco_registers_fab_flop_*``) into the pending set unlisted, as review
finding E4 foresaw; each ECO configuration now lists its taken flip-flop by the map's name.

.. image:: eco1_spares.png
   :width: 700

.. image:: eco1_spares_90.png
   :width: 700

runs/eco1_spares.png and runs/eco1_spares_90.png show the spares of the 75 MHz and 90 MHz ECO layouts. They are drawn
by ``make eco1-image`` and ``make GRADE=90 eco1-image`` (flow/spare_image.tcl and flow/spare_image.py) from the
committed map and the final DEF of each grade's ECO 1 record run: ``pru_eco1`` at ce191f8, taken when its layout step
had finished (base DEF equal to the record's, 44 spare cells taken, 0 routing and 0 antenna violations), and
``pru_90_eco1`` at a09ee0d. The cells that ECO 1 takes are blue, the spares left are orange (reserve by unit) and red
(ECO 1 clusters), and each cluster that ECO 1 takes from is drawn again beside the die, magnified, with the wires of
the taken cells' nets. The drawing stops if a spare is off its ties without the map taking it, or if the map takes a
spare that is still tied, so the pictures also show that each layout and its map agree. In both grades ECO 1 takes
its 44 cells from the four clusters alone, exactly half of each kind that it uses there, and leaves the reserve by
unit whole, as the integration notes (section Spare cells) count.

Touched paths
-------------

Worst slack in ns into every endpoint that the change moves or wires, base and ECO 1 on each base record, with
sign-off's parasitics (scripts/eco_paths.tcl; setup at ss, hold at ff). The taken spare flip-flops' data inputs are
tied in the base.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - 75 MHz setup, base / ECO 1
     - 75 MHz hold, base / ECO 1
     - 90 MHz setup, base / ECO 1
     - 90 MHz hold, base / ECO 1
   * - ``u_tracker.distance_q`` D (14)
     - +1.221 / +0.646
     - +0.366 / +0.531
     - +1.126 / +0.722
     - +0.286 / +0.407
   * - ``u_seq.gate_spacing_q`` D (8)
     - +11.120 / +9.914
     - +0.216 / +0.293
     - +8.737 / +7.260
     - +0.232 / +0.311
   * - ``ahb_hrdata[1:0]``
     - +2.906 / +1.616
     - +0.401 / +0.614
     - +4.396 / +3.178
     - +0.540 / +0.590
   * - taken spare flip-flops, D (4)
     - tied / +5.467
     - tied / +0.145
     - tied / +3.506
     - tied / +0.153

The 75 MHz ECO layout keeps +0.646 ns of setup, where its base has +0.777, on the tracker's distance, and +0.037 ns of
hold; the 90 MHz ECO layout keeps +0.702 and +0.026 ns, as its base.

Routing room
------------

make route-room repeats the flow's global route on the globally routed layout with every layer's capacity cut by a
further 0 to 8% and lists the overflow markers by place, direction and the units driving the nets across them.

.. list-table:: Overflow (tracks) at each further capacity cut
   :header-rows: 1

   * - Layout
     - 0%
     - 1%
     - 2%
     - 3%
     - 4%
     - 6%
     - 8%
   * - ``pru`` 1.2.1
     - 0
     - 0
     - 2
     - 3
     - 8
     - 25
     - 32
   * - ``pru`` base
     - 0
     - 0
     - 2
     - 3
     - 6
     - 3
     - 24
   * - ``pru_90`` 1.2.1
     - 0
     - 0
     - 1
     - 2
     - 2
     - 13
     - 25
   * - ``pru_90`` base
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3

In release 1.2.1 the last tracks were in the burst analyzer's north-east corner (gcells at (303.6, 1725.0) and
(303.6, 1745.7) um, horizontal, 14 burst analyzer nets against a capacity of 13) in both grades, then at the
correction NCO's columns near (283, 794) um (vertical) and in the channel between the north-west and north-middle
SRAMs near (1242, 1360) um (horizontal, lane nets). The flow's first global route after the tree overflowed by 3
tracks there and was saved only by the repair's second route. The cause is the global route's capacity model: it left
only 55% of met1's and 65% of met2's tracks to signals everywhere, figures chosen for the stock router's run time,
while detailed routing in the tightest area filled 91% of what it can. The base leaves 40% and 30% to pin access, and
detailed routing stays clean in the same time. The 90 MHz base gained a 6% room. The 75 MHz base, whose spare
clusters and changed tree moved its cells, keeps the same 2% room as before with fewer tracks at larger cuts, and its
last tracks are now in the channel between the north-west and north-middle SRAMs (1242, 1352 um, horizontal, lane
nets) and in the register slave (352, 131 um, vertical, its own nets), where ECO 1's register cluster stands; the
route room check (bound 4%) fails on it and stands in signoff/pending. ECO 1 routed there with no violation. More
room there needs fewer cells in that channel and a wider register cluster, both changes of placement below metal, so
it cannot be had without a new base and a new ECO 1 map; it stays on the pending list of ``pru`` with its figure.

clk_core skew
-------------

Release 1.2.1's 75 MHz layout had 0.474 ns of clk_core skew at ss, release 1.2's 0.355 ns. On both layouts, rebuilt and
extracted alike, the latest sinks are ``u_seq.k1_q`` and ``u_seq.k2_q`` in the south-west corner (2.709 against 2.530 ns)
and the earliest the correction NCO's registers. Their clock path differs in one wire: the clk_core hub moved from
(1186, 993) to (1161, 1191) um, which lengthened the single wire from the hub to the south-west branch from 1.54 to
1.70 mm and added 0.23 ns there. The hub's cost, the root's distance plus the farthest branch's, is the same all along
the way between them, and its tie-break, the mean distance, moved with the synchronizer columns. The tree step now
places each hub by the sum of the squares of both wires, which has one best place. On release 1.2.1's placement that
gave 0.429 ns. The base's placement changed again with its spares, and the 75 MHz base has 0.421 ns.

Bench
-----

runs/bench_race_1.3.rst records the bench's race and its fix (one stimulus line removed, a comment added): test=resets
now passes at 10.0, 11.111, 12.0, 12.5 and 13.333 ns on both grades' RTL, and all nine runs print the same lines as
before at each grade's period. At 10.0 ns, which is neither grade's period, test=inputs fails on the 75 MHz RTL
(RX_OVERFLOW reads 35 where 36 is expected) with or without the fix. It was traced to the bench's overflow rounds:
at that period the core reads gate 0 at its specified edge early enough for the last sample of a drop range to take
the freed FIFO entry, where the rounds expect it to overflow. The overflow count and its crossing matched every
overflowed sample, and at both grades' periods the rounds hold at every phase tried (runs/bench_race_1.3.rst).

Found and fixed on the way
--------------------------

* The reset check's netlist reading counted every spare flip-flop as an unlisted register, and a reset pin tied high
  as a reset. Both are fixed in scripts/reset_xcheck/registers.py.
* The 75 MHz base's ``u_lane_r1_re`` SRAM clk0 pin hangs on the burst analyzer's tap, with no earlier tree net near it,
  and its routed arrival sits at the late edge of its band (-0.012 ns with the best listed pad). The ECO stage of the
  flow now tries a clkbuf_16 pad for such a pin (-0.003 ns on a trial build).

Hand-off views
--------------

In both base record runs the own views check failed on the port budgets of the views' SDC. The check allows 10 ps on
a budget, and the 5 ps that this record first gave is its bound for the Liberty arcs. Each mode had one SDC for all
three corners, and every budget of a clock counted from one register that a session with the three corners loaded
had picked, where sign-off's helper picks the register nearest the mean clock arrival at each corner alone. On
copies of the record builds:

.. code-block:: text

   FAIL sdc shift ss_100C_1v60 budgets: 256 budgets against the helper's register at this corner: scan_clk inputs
     -12.7 ps over 240 arcs, scan_clk outputs -12.7 ps over 16 arcs (scan_clk from u_tracker.x1_q[9]$_DFF_PP0_/CLK,
     the helper's u_tracker.innovation_q[29]$_DFF_P_/CLK)
   FAIL sdc func tt_025C_1v80 budgets: 578 budgets against the helper's register at this corner: ... clk_fab inputs
     -21.6 ps over 104 arcs, clk_fab outputs -21.6 ps over 68 arcs (... clk_fab from u_ahb_regs.status_q[88]$_DFF_P_/CLK,
     the helper's u_ahb_regs.cfg_q[32]$_DFFE_PP1P_/CLK)

The views are now written one corner a session. For each corner and mode a reference session picks the registers at
that corner alone, and each corner has its own functional and shift SDC (``pru_<corner>.sdc``,
``pru_shift_<corner>.sdc``), which the reading check reads at that corner. With the reference sessions in the layout
tool this brought the 75 MHz base within 10 ps, but the 90 MHz base still missed on ``clk_fab`` at tt and ff. In the
layout tool the helper falls back to procs that leave the scan lockup latches out of the mean. At tt the six lockup
latches on ``clk_fab`` raise OpenROAD's mean by 3.0 ps (1.1475 ns against 1.1445 ns without them), and the layout
tool's timer put its mean at 1.1455 ns. It chose ``u_ahb_regs.cfg_send_q[25]``, 7.9 ps below its mean, where sign-off
chooses ``u_ahb_regs.cfg_q[32]``, 6.0 ps above its own, and their late arrivals differ by 17.7 ps. The reference
sessions now run in OpenROAD on the final DEF, as sign-off times the block.

.. list-table:: Worst port budget of the views against sign-off's register at each corner, ps (copies of the base
   record builds of 394feb8 and a7c3eec)
   :header-rows: 1

   * - Base, budgets
     - Views
     - ss
     - tt
     - ff
   * - 75 MHz, functional
     - record run
     - -4.1
     - -5.5
     - +3.4
   * - 75 MHz, functional
     - one corner a session, layout tool
     - -6.7
     - -3.8
     - -1.6
   * - 75 MHz, functional
     - one corner a session, OpenROAD
     - 0.0
     - 0.0
     - 0.0
   * - 75 MHz, shift
     - record run
     - -12.7
     - -12.1
     - -9.4
   * - 75 MHz, shift
     - one corner a session, layout tool
     - -8.8
     - -5.6
     - -3.3
   * - 75 MHz, shift
     - one corner a session, OpenROAD
     - 0.0
     - 0.0
     - 0.0
   * - 90 MHz, functional
     - record run
     - +4.1
     - -21.6
     - -16.2
   * - 90 MHz, functional
     - one corner a session, layout tool
     - -4.8
     - -17.7
     - -13.1
   * - 90 MHz, functional
     - one corner a session, OpenROAD
     - 0.0
     - 0.0
     - 0.0
   * - 90 MHz, shift
     - record run
     - -6.6
     - -6.0
     - +0.7
   * - 90 MHz, shift
     - one corner a session, layout tool
     - -6.2
     - -5.0
     - -1.9
   * - 90 MHz, shift
     - one corner a session, OpenROAD
     - 0.0
     - 0.0
     - 0.0

``make read-views`` and ``make GRADE=90 read-views`` then end in ``read_views: PASSED``, with all fifteen files
present. The LEF, netlist and Liberty views equal the record runs' byte for byte, and each SDC differs from the record
run's only in its reference pins and the library named in its header. The check was seen to fail on a bad input: with
the 90 MHz base's tt SDCs copied over its ss SDCs, it read at ss

.. code-block:: text

   FAIL sdc func ss_100C_1v60 budgets: ... clk_fab inputs +10.8 ps over 104 arcs ...
   FAIL sdc shift ss_100C_1v60 budgets: 256 budgets against the helper's register at this corner: scan_clk inputs
     -40.6 ps over 240 arcs, scan_clk outputs -40.6 ps over 16 arcs (scan_clk from
     u_out.g_buffer[2].word_q[197]$_DFF_P_/CLK, the helper's u_lane_hh.operand_d_q[2]$_DFF_P_/CLK)

and with ``pru_shift_ff_n40C_1v95.sdc`` taken away it failed on the missing file. The copies' final DEFs kept the
base records' checksums before and after. The copies were given to make with their final layout files marked old
(``make -o``), because a new checkout's files are newer than the copied build's, and the stages follow file dates.
The views of the 75 MHz base with their reading check took 11 min 19 s and those of the 90 MHz base 11 min 56 s, at
three threads. A reference session takes 35 to 51 s in OpenROAD, against under 4 s in the layout tool. No sign-off
run was made on these views.

ECO 1 views
~~~~~~~~~~~

``make eco1-views`` writes ECO 1's own views from the ECO's final DEF, ``7_eco1.odb`` and GDS, by the base's view
rules in a make that reads only flow/views.mk, and ``make eco1-read-views`` reads them, requiring the arcs of
``ahb_hrdata[1:0]`` among those compared. On copies of the ECO record builds (``pru_eco1`` at ce191f8,
``pru_90_eco1`` at a09ee0d), at three threads:

.. code-block:: text

   75 MHz: read_views: PASSED (15 min 11 s, views and reading)
     PASS liberty ss_100C_1v60 outputs: 950 arcs of 239 ports, worst 4.7 ps from the block's timing
     PASS liberty ss_100C_1v60 required ports: ahb_hrdata[0] 4 arcs from clk_fab within 3.8 ps; ahb_hrdata[1] 4 arcs
       from clk_fab within 2.1 ps
     PASS spef ss_100C_1v60: read on pru.v with no warning; 732 drivers without parasitics
   90 MHz: read_views: FAILED (3 failed: liberty ss_100C_1v60 outputs, liberty tt_025C_1v80 outputs,
           liberty ff_n40C_1v95 outputs) (14 min 18 s)
     FAIL liberty ss_100C_1v60 outputs: 950 arcs of 239 ports, worst 33.6 ps from the block's timing
       (ahb_hrdata[8] rise late clk_fab: view 5.5377, block 5.5041 ns (u_ahb_regs.index_q[0]$_DFFE_PP_/Q))
     PASS liberty ss_100C_1v60 required ports: ahb_hrdata[0] 4 arcs from clk_fab within 3.0 ps; ahb_hrdata[1] 4 arcs
       from clk_fab within 2.5 ps

Every other item passed in both grades. The 90 MHz failure on ``ahb_hrdata[8]`` (16.3 ps at tt, 11.3 ps at ff) was
not traced. The check was seen to fail on a bad input: with the 75 MHz base's tt Liberty view in place of the ECO's,
read at tt alone, it gave

.. code-block:: text

   FAIL liberty tt_025C_1v80 outputs: 950 arcs of 239 ports, worst 635.9 ps from the block's timing
     (ahb_hrdata[1] rise late clk_fab: view 3.7884, block 4.4243 ns ...); 71 arcs beyond 5 ps
   FAIL liberty tt_025C_1v80 inputs: ... worst 90.9 ps (ahb_hwdata[1] fall setup clk_fab ...
     (spare_eco_registers_fab_flop_2/D)); 3 arcs beyond 5 ps

The ECO final DEFs kept their checksums before and after (df17f546... at 75 MHz, 5489e642... at 90 MHz), and so did
the base final DEFs. With the view rules moved into flow/views.mk, ``make pnr-views`` on the 75 MHz base of the same
copy wrote the LEF, netlist, Liberty views and SDCs equal byte for byte to those of the base views above, the SPEFs
equal but for their date line and the GDS equal to the final GDS (5 min 48 s). The 90 MHz base's views were not
written again. No sign-off run was made on the ECO views.

ECO 1 view timing
~~~~~~~~~~~~~~~~~

The 90 MHz miss was reproduced at ss alone. OpenROAD, on the views' netlist and on the ECO's final DEF alike, gives
the late rise of ``ahb_hrdata[8]`` from ``index_q[0]`` at 5.4841 ns with no load outside and no clock transition,
where the views' own session, in the layout tool, gives 5.5179 ns at that point, on the ECO database and on the
final DEF alike. The interpolation, the derates, the clock transition and the parasitics were ruled out. The paths
part at the a21oi ``remap10554``, all three of whose inputs come from ``index_q[0]``:

.. code-block:: text

   OpenROAD     remap10554/Y ^  slew 0.15938  delay 0.25219
   layout tool  remap10554/Y ^  slew 0.16977  delay 0.27963
                Inputs that switch together: delay 0.02607, slew 0.00461

The layout tool times inputs that carry one signal as switching together, and sign-off's timer times them one at a
time. With that turned off the layout tool gives 5.4849 ns. The view sessions now turn it off before they write the
timing model. On fresh copies of the ECO record builds, at three threads (14 min 57 s and 15 min 39 s):

.. list-table::
   :header-rows: 1

   * - Outputs, worst at ss / tt / ff
     - Before
     - After
   * - 90 MHz ECO 1
     - 33.6 / 16.3 / 11.3 ps (fails)
     - 4.7 / 1.9 / 0.9 ps (read_views: PASSED)
   * - 75 MHz ECO 1
     - 4.7 / 1.7 / 1.2 ps
     - 4.7 / 1.7 / 1.2 ps (read_views: PASSED)

The inputs stay within 4.2 / 2.7 / 3.1 ps, and their median difference from the block falls slightly (1.92 to 1.82 ps
at 90 MHz, ss). The base views change too. The 75 MHz base's views were written again on a copy of its record build
(5 min 54 s): the LEF, the netlist and every SDC are equal byte for byte, and in the Liberty views 32 / 23 / 27
``ahb_hwdata`` hold arcs move by up to 2.1 / 1.1 / 0.4 ps at ss / tt / ff, with no output arc moved at the point that
the reading compares. The 90 MHz base's views, written again on a copy of its record build (6 min 1 s), have the
record's LEF and netlist, and 32 / 28 / 32 ``ahb_hwdata`` hold arcs move by up to 1.9 / 1.0 / 0.5 ps, again with no
output arc moved at that point. Its record views have one SDC of each mode, so their SDCs were not compared. Neither
base's new views were read. Every final DEF kept its checksum. No sign-off run was made on these views.

Open
----

* The 75 MHz base's route room is 2% against the check's bound of 4% (section Routing room). More room needs cells
  moved below metal, so a new base and a new ECO 1 map. It stands in signoff/pending for ``pru`` and the ECO 1 layout
  built on it.
* The plan's one-bit trial was not run on its own; the whole change went through the trial's checks first.
* The configuration crossing's cluster stands 245 um (75 MHz) and 367 um (90 MHz) from the request synchronizer that
  the pending bit taps, and several tracker distance bits are 113 to 139 um from their spare AND2s in the 75 MHz
  base. The touched paths keep their slack.
* Against the base's views, ECO 1 moves the other 30 read-data output arcs by up to 315 ps and the setup arc of
  ``ahb_hwdata[1]`` by 278 ps (75 MHz, ss), since its read-back and ID decode load the register slave's address
  flops. The ECO 1 views carry these arcs and read within 5 ps of the block, but the move was not traced further,
  and the views reading requires only the ``ahb_hrdata[1:0]`` arcs by name.
* The records' hand-off views were written before the views were written one corner a session and with the layout
  tool's inputs timed one at a time; the views that the current checkout writes differ from them in the reference
  registers of the SDCs and by up to 2.1 ps in the base's ``ahb_hwdata`` hold arcs.
* The second mutant draw of ``pru_eco1`` (seed 2) left four survivors in base logic (run record ECO 1 function
  sign-off). They were not answered, since the base's bench is frozen for this release.
* test=inputs fails below about 10.5 ns on the 75 MHz RTL, a limit of the bench's overflow rounds (runs/bench_race_1.3.rst).
  Neither grade's period is near it.
* The layout stages follow file dates, and only synthesis follows content stamps, so a checkout newer than a build
  remakes the layout. The reruns above used ``make -o`` on the built layout files.
