PRU Design Review
=================

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits, errors and
mode changes, and the timing, area and power budgets. A second reading of the plan against the requirements added
cases S1 to S6. Each case below held for the plan as first written; the specification now carries its fix. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The tracker measured wrap(theta_V - theta_H), which is uniform over a turn from pulse to pulse because the
       magnetrons start at independent random phases. A coherent target then gave a mean rho_hv of 0.1 to 0.4.
     - critical
     - The burst analyzer also forms each channel's lag-1 sum, and the tracker measures wrap(alpha_V - alpha_H), in
       which both start phases cancel (PRU Specification, section Tracker).
     - Bench: new random start phases on every pulse, drifting frequency difference, bit-exact sums and a rho_hv bound
   * - R2
     - The lag-1 sum paired the first pulse of a dwell with the last pulse of the dwell before.
     - major
     - The previous H counts as zero on the first pulse of every dwell.
     - Bench: dwell boundary after an unrelated dwell
   * - R3
     - A first pulse cut short, or a change of gate count at a dwell start, lost finished gates or sent stale ones.
     - critical
     - The sequencer keeps the frontier and the finished count; late gates finish in the next pulse; surplus finished
       gates are read and sent after the pulse's last gate.
     - Bench: receive reset inside a first pulse; gate count raised and lowered
   * - R4
     - A reset of one side of the input FIFO let the core read stale entries, or the writer refill and overflow.
     - critical
     - Either reset clears both sides; nothing is written or counted until both have left reset.
     - Bench: one-side resets at many pointer phases, at the minimum length
   * - R5
     - After a one-side reset the core's configuration depended on the handshake's toggle parity, and a write during a
       core reset was never acknowledged.
     - major
     - A four-phase handshake; the register slave resends the whole set after its own reset and after the core leaves
       reset, and never waits on the core while it is in reset.
     - Bench: one-side resets after odd and even write counts; write during core reset
   * - R6
     - The end of a burst was seen only with the next sample, 37 cycles later when the receive window holds the gates
       back, which broke the 36-cycle budget.
     - major
     - The receive side tags the last burst sample when ``rx_burst`` falls.
     - Bench: latency figure with ``rx_valid`` low from the burst to the window
   * - R7
     - Latency and throughput runs with gates directly behind the burst overflowed the 16-entry FIFO.
     - major
     - Runs keep the 0.5 us window; the interface states how many gates may follow a burst directly; the overflow
       count is a listed crossing.
     - Bench figures ``gate_rate_pct`` and ``burst_latency_cycles``; overflow run
   * - R8
     - A short ``mo_ready`` stall in a first pulse overflowed the output FIFO after the gate was overwritten.
     - major
     - The interface states the longest stall that loses nothing at each input rate, and that a word beyond it is
       dropped and counted.
     - Bench: stall at the limit and one edge past it
   * - R9
     - A planned transition exception on the SRAM address and mask pins was untrue: a clkinv_16 meets 0.04 ns at ss.
     - critical
     - A clkinv_16 within about 25 um of each of the 154 pins. The SRAM view measures transition from 10 to 90% and
       the cells from 20 to 80%, so the timer scales the inverter's output by 4/3. Driven by a buf_12, whose rising
       output is slow into the inverter's 38 fF input, the pins read 0.044 to 0.052 ns at ss, and they were for a
       time listed as macro pins that no cell meets. Each inverter now takes its input through a buf_4, a clkinv_8
       and a clkinv_16 of its own, and the pins meet 0.04 ns at every corner with no exception.
     - Sign-off electrical check; floorplan check of driver distance
   * - R10
     - With no channel east of the east SRAM column, its pins had 6.7 um of room.
     - critical
     - A 100 um channel west of, between and east of the columns.
     - Global route without overflow at the macro faces; floorplan check
   * - R11
     - ``clk_core`` insertion was near its 3.0 ns cap before any offset.
     - major
     - No late register group; the clock pin above the sinks' centre; a fast clock mux; a tree trial on the first
       placed floorplan.
     - Clock report at every corner after the tree and after routing
   * - R12
     - Large early offsets on the SRAM clock pins could not meet one target within 0.15 ns at every corner.
     - major
     - Every offset at most about 0.45 ns, measured at every corner. An offset built from cells scales with them
       from corner to corner, so the SRAM clock target lies between the offsets that the corners reach (-0.12 ns).
       The latest SRAM pin at ff then sits 0.023 ns inside its band, short of the 0.03 ns aimed at.
     - Clock report against the schedule at ss, tt and ff
   * - S1
     - A receive reset cleared the core-side FIFO state asynchronously while the sequencer and lanes kept running, so
       the empty flag and read data could change inside their setup window and corrupt a gate address.
     - critical
     - Each side takes the other domain's reset through its own synchronizer as a synchronous clear that stops FIFO
       accesses; the pointer synchronizers have three stages, one more than the reset's, so a cleared pointer arrives
       after accesses have stopped.
     - Bench: receive reset swept over the core clock phase in mid-pulse, with later sums checked exactly
   * - S2
     - Only ``rx_valid`` cycles enter the FIFO, so the time from the burst to the gates and the gate spacing were lost,
       and the correction could be wrong by a large part of a turn.
     - critical
     - Registers GATE_DELAY and GATE_SPACING; the NCO starts at x1 times the half-sample distance from the burst's
       centre to gate 0, and steps by x1 times the spacing.
     - Bench: several delays and spacings, bit-exact and against the signal model
   * - S3
     - A full-scale sample rotated by 45 degrees did not fit 12 bits, so a strong echo's power depended on the
       transmitter's random phase.
     - major
     - Phasor gain A / 2^(W-1) just under 1/sqrt(2), which fits every rotated sample after rounding.
     - Bench: full-scale samples at 45 degrees
   * - S4
     - After a short or dropped pulse, gates it did not reach paired the next pulse with an older one in the lag-1 sums.
     - major
     - The sequencer keeps the reach of the preceding pulse; the previous H counts as zero at and above it, and the
       reach clears on a FIFO reset.
     - Bench: short pulse followed by a full one
   * - S5
     - A receive reset that hid a dwell's only ``rx_dwell`` pulse merged two dwells into one.
     - major
     - After a FIFO reset the core ignores pulses until one carries ``rx_dwell``.
     - Bench: receive reset throughout a first pulse
   * - S6
     - An AHB write issued while the fabric reset was low alone was lost with an OKAY response.
     - major
     - ``ahb_hreadyout`` is low during the reset, and the first response after it is ERROR unless a new address phase
       is sampled.
     - Bench: AHB write during the fabric reset

Mutant survivors of the 90 MHz grade
------------------------------------

Sign-off's mutant draw of the 90 MHz grade runs the testbench's nine runs at 11.111 ns on each mutant. It caught 30 of
30 mutants over all modules and 16 of 20 in control logic, proved one more control mutant equivalent by itself, and
set three aside by its own rules (changes only at a RAM's idle pins or unused reads, or in scan mode). The four control survivors change nothing
at the block's ports that the PRU Interface Specification fixes, and each is proved so on the grade's RTL (PRU
Specification, section Testbench). A review draw with another seed (3) left one more control survivor, listed last. No
survivor was answered by a change of the design.

.. list-table::
   :header-rows: 1
   :widths: 30 15 40 15

   * - Mutant
     - Disposition
     - Reason
     - Covered by
   * - Register slave: ``!status_ack_q`` stuck at 1 in the status capture
     - proved equivalent
     - Every port of the slave stays equal for a core side that changes its status set only after its request was low
       at two ``clk_fab`` edges, which the core side does.
     - tests/mutants/prove.py status_capture, with the grade's defines, in CI
   * - Core side: ``status_req_q`` without reset
     - proved equivalent
     - Only ``status_req`` differs, from the fall of ``rst_core_n`` to the next ``clk_core`` edge, since the flop's
       reset value is also its next value in reset.
     - prove.py status_request, as above
   * - Sequencer: the sample register's clock gate enable stuck at 1
     - proved equivalent
     - Only sample outputs that no unit takes differ (``smp_data`` while ``smp_valid`` is low, ``gate_data`` of entries
       that are not written).
     - prove.py sample_gate, as above
   * - Sequencer: ``smp_valid_q`` without reset
     - proved equivalent
     - Only ``smp_valid`` differs, from the fall of ``rst_core_n`` to the next ``clk_core`` edge, and the burst
       analyzer's extra sample is overwritten by the next burst's first.
     - prove.py sample_valid, as above
   * - Review draw: ``u_lane_hh.valid2_q`` without reset
     - listed weakness
     - The flop keeps its value from the fall of ``rst_core_n`` to the next ``clk_core`` edge. In that time it can
       only hold the lane's pipeline clock gate open, so the lane's data registers load once more at the first edge of
       the reset. Each of them is loaded again as the next gate passes through its stage, before any write or sent word
       uses it, so only the SRAM's write pins while it is not selected, and the lane's read word while no word is
       sent, change. No test can see that at the ports, and sign-off did not set the mutant aside as one of idle RAM
       pins. A proof in the manner of the four above gave no answer on the grade's five-stage lane within 5 minutes.
     - none beyond the reasoning here

Review of the release 1.3 plan
------------------------------

Release 1.3 adds spare cells to the base and wires ECO 1 into it in metal. Its plan was reviewed against the
requirements, the release 1.2.1 records, RTL and flow, and the description of sign-off's frozen, equivalence, structure
and crossing checks, by working cases through it. Each case below held for the plan as first written, and the plan
now carries its fix. No target was eased. Where the release runs have not been made yet, the result column points to
the release 1.3 record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 17 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - The change was put behind a macro in the committed RTL and design files, and ``pru`` judged the ECO layout. A
       base record run under ``pru`` would then run the ECO's bench (ID 0x5052_5502, CTRL[1]) against the base's
       netlist, and bench, gatesim and rtl would fail. Both layouts would also be recorded under one name, and the
       frozen design's RTL would no longer be the base's.
     - critical
     - The bases are judged by ``pru`` and ``pru_90`` with the checkout's RTL and bench. ECO 1 is a set of patches in
       ``eco/eco1`` that make applies to a copy, judged by ``pru_eco1`` and ``pru_90_eco1``, each with its own locked
       limits, equal to its grade's.
     - Whole sign-off runs of the four configurations, each with its own rows in the run table
     - Passed. Each of the four configurations gave SIGNOFF PASS in its ``--release`` run on 4ddaca0, bench, gatesim
       and rtl included, with its own rows in the run table (release 1.3 record, section Release runs).
   * - E2
     - The ECO started from the routed database, ahead of the flow's timing ECO, pad swaps and fill. Every fill cell
       would then count as added and ``base_layers`` would fail, and the ECO would sit on a base without the pad
       swaps. ``make signoff`` feeds the judged layout's tables back into the base's timing ECO, so a miss on the ECO
       layout would be repaired with new cells in the base, whose DEF would then differ from its record.
     - critical
     - The ECO starts from the base's final database, whose DEF must equal the base record's, and is a stage of its
       own after the base's last stage, with no repair, legalization, pad swap or fill. The sign-off repair pass
       feeds the base's build only.
     - ``make eco1-base-check`` before the ECO stage; ``[frozen]`` in both ECO configurations, with cells added,
       removed, resized and moved held at 0
     - Passed. Every ECO build equalled its base record's final DEF, and both ECO release runs passed frozen 6 of 6
       with cells added, removed, resized and moved at 0 (release 1.3 record, section Release runs).
   * - E3
     - A spare set of 1 to 2% of the 43,821 placed cells, spread evenly over twelve kinds, gives 36 to 73 of each kind
       for the whole block and a handful for each unit. Forcing the NCO start and step takes 48 two-input gates and
       buffers for their enable, and gates from distant clusters add wire on a path that missed by 0.262 ns at
       11.111 ns on release 1.1's layout.
     - major
     - The forcing point was chosen first, on both grades' released layouts, at the tracker's distance and the
       active gate spacing (22 AND2), and ECO 1's gates were drafted before the base was placed. The count by kind is
       a reserve by unit plus four clusters at the registers that ECO 1 taps, each holding twice what ECO 1 takes,
       and placement stops if a region would keep less than half of a kind.
     - Proof of the draft map against the patched RTL in both grades; the spare report by kind and region; setup at
       ss of the touched paths on both ECO layouts
     - The map proves equal in both grades (run record ECO 1 forcing point). In both bases at commit a7c3eec every
       ECO 1 cluster holds twice what ECO 1 takes (PRU Integration Notes, section Spare cells). Touched paths keep
       +0.646 ns (75 MHz) and +0.702 ns (90 MHz) of setup at ss in the ECO release runs.
   * - E4
     - The bit's copy in the send set is a spare flip-flop that keeps its spare name, so the crossing entry for
       ``u_ahb_regs.cfg_send_q`` does not match it, and the crossings check reports an unlisted crossing from
       ``clk_fab`` into the core's pending set. Renaming the cell would show in the frozen check as one cell removed
       and one added. A trial confined to ``clk_fab`` would not find this.
     - major
     - Each ECO configuration lists the taken spare flip-flop by the map's name in a qualified crossing entry with
       its reason. The trial carries its bit into the core's pending set.
     - Sign-off crossings on the trial and on both ECO layouts
     - Passed on both ECO layouts in their record and release runs, with the taken send copy listed by the map's
       name. The first run of the trial's checks, on the whole change, found the crossing unlisted. The one-bit
       trial was not run on its own.
   * - E5
     - The flow mends antennas only with diodes (release 1.2.1 holds 13 cells that antenna repair placed), and the
       spare set had no diode. A long rerouted net with one load, such as the send copy into the pending set, that
       breaks the ratio would either fail the ECO's route or take a new cell, and the frozen check fails on cells
       added.
     - major
     - Every cluster holds spare diodes. The ECO stage routes only the touched nets and stops on any antenna
       violation, which is mended in the map by a layer change or a spare diode. The trial runs the antenna check.
     - Sign-off antenna and frozen checks on the trial and on both ECO layouts
     - Passed on both ECO layouts: the ECO stage reports 0 antenna violations, cured by metal bridges without a
       spare diode, and frozen counts no cell added. A trial with the router's default cure gained a repeater,
       which the frozen check caught.

Review of the release 1.4 plan
------------------------------

Revision B of release 1.4 is a new base: it folds ECO 1 into the RTL and recovers power in both grades, with the
function and every target of release 1.3 held. Its plan was reviewed against the requirements, the earlier plans,
the release 1.3 records and RTL, the SRAM macro's timing view and the description of sign-off's checks, by working
cases through it. Each case below was checked against the repository, the view or a trial of the lock check, and the
plan now carries its fix. No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 17 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - P1
     - Release 1.3 could not be rebuilt and judged from what the plan named. With revision B's bench in the lock, a
       run of the release commit 4ddaca0 with the lock beside it fails the lock check, because the locked bench
       carries CORR_BYPASS and the ID 0x5052_5502 and the base bench does not, and copying the lock in breaks the
       base bench. The view rules of 4ddaca0 also wrote views that failed their reading (-12.7 ps on ``scan_clk`` at
       75 MHz, -21.6 ps on ``clk_fab`` at 90 MHz).
     - major
     - Release 1.3 is rebuilt from 10fca63, which builds the same layouts and writes the corrected views, with its
       own committed limits and bench and no lock beside the clone. The README names the commit and the commands.
     - Dry runs of the four rebuild commands on a fresh clone of 10fca63; the README's section Rebuilding release
       1.3
     - Passed. Each command parses and reaches the repair pass's sign-off run, and the lock check is not applicable
       in all four configurations (runs/rebuild_1.3.rst). The rebuild itself was not run.
   * - P2
     - A clock gate could not take the place of an SRAM clock pin's pad. sdlclkp_4 takes 0.343 to 0.436 ns at ss and
       0.116 to 0.151 ns at ff, against 0.228 to 0.296 and 0.100 to 0.127 ns for clkbuf_16. Pin clk0 of
       ``u_lane_r1_re`` at 75 MHz already sits on the burst analyzer's tap with the fastest pad and missed its band by
       0.003 to 0.012 ns before the flow's swap, so a gate in its pad's place misses by about 0.12 ns more at ss. The
       90 MHz base's latest pin at ff lies 0.015 ns inside its band, and the flow's pad swap stops at a pin that no
       pad drives.
     - major
     - Each gated pin hangs on a tree net at least one gate delay earlier, with an early tap for the macro columns,
       the gate first and the pad behind it. The schedule budgets the gate's spread from ff to ss, and the pad swap
       acts on the pad behind the gate.
     - The achieved schedule of both grades at ss, tt and ff after routing, with every SRAM clock pin inside its band
     - Met in both grades. Every SRAM clock pin lies inside its band at ss, tt and ff behind its gate, the nearest
       0.041 ns from the band's edge in the 75 MHz release run of 5af360c and 0.046 ns in the 90 MHz record run of
       336a7a7 (runs/release_1.4.rst, section Schedule behind the gates).
   * - P3
     - The 90 MHz power goal was not a 10% cut: 0.9 x 149.3 = 134.37 mW, so a result of 134.38 to 134.40 mW met a goal
       of at most 134.4 mW while lying 9.97% below release 1.3.
     - minor
     - The goal is at most 134.3 mW.
     - Sign-off's goal on ``power_mw`` in ``pru_90``
     - Met. The 90 MHz record run of 336a7a7 and the release runs of 5ba3c41 and 986793e gave 124.31 mW, and sign-off's
       goals passed 7 of 7 in each.
   * - P4
     - The locked pending row ``*`` was taken to cover no key, so that a missed power goal could not be listed and an
       interim run would fail rather than stand open. A trial showed no fault: with revision B's lock beside a clone,
       a row ``pru:goals:power_mw`` in the project's pending list passed the lock check under the locked row ``*``,
       and failed it under an empty locked list.
     - none
     - None needed.
     - The lock trial above
     - Passed. Sign-off's lock check passed in the record runs of 544a9e8, with an empty pending list, and in the
       75 MHz release run of 5af360c and the 90 MHz record run of 336a7a7, each with three rows of the project's own
       under the locked row ``*``.
   * - P5
     - The plan's answer to a surviving mutant did not count at a release. An extra bench counts outside a release
       only, and an own CI test never counts. Three control survivors in new clock-gate enables would take the
       control mutants from 16 of 20 to 13 of 20, under the 70% bar, with the bench locked and the design and the
       draw fixed.
     - minor
     - The enables come from access selects and valid bits that the locked bench drives. A mutant that changes only
       idle macro pins or only power is set aside or proved by sign-off. A survivor that the locked bench cannot
       reach stays a listed miss with its mutant and reason, to be answered at the next change of the bench.
     - Sign-off's mutants of both grades at the release, with every survivor listed
     - Met. Mutants caught 30 of 30 and 17 of 20 in ``pru`` (release run of 5af360c), 30 of 30 and 16 of 20 in
       ``pru_90`` (record run of 336a7a7). Every survivor is listed with its disposition in runs/release_1.4.rst,
       section Function, and none lies in a gate enable.

These cases held for the plan as written: the folded bench and model equal release 1.3's patched files byte for
byte; the macro clock gates alone reach about 107 mW at 75 MHz and 128 mW at 90 MHz on the workload's access counts
(estimates, since the SRAM view is typical-only); each gate's enable, clocked about 0.54 ns early at ss, keeps ample
setup and easier hold at ff; the early macro pins leave the 3.0 ns insertion cap untouched; the gate's output cannot
be stopped by case analysis, so the macros stay timed in shift mode; and the SRAM model holds its read data across
gated cycles.
