# PRU: polarimetric phase-referencing and covariance unit

The PRU sits between a weather radar's digital downconverter and its moment estimator. For every pulse it measures
both magnetrons' transmit bursts, coheres each range gate of the H and V channels to its own burst phase, removes the
H-V phase drift that a Kalman tracker estimates, and accumulates the H and V powers, the H-V cross-covariance and the
lag-1 covariance of H for 512 gates over dwells of up to 128 pulses. It is one block, `pru`, on sky130hd, with seven
512 x 32 SRAM macros, four clocks and a scheduled clock skew, in two speed grades: the released grade `pru` with
`clk_core` at 75 MHz and the grade `pru_90` at 90 MHz. Both have the same function, ports, registers and testbench.

<img src="runs/layout_1.5.png" width="420" alt="Routed layout of the PRU release 1.5, 75 MHz grade">
<img src="runs/layout_1.5_90.png" width="420" alt="Routed layout of the PRU release 1.5, 90 MHz grade">

## Targets and results

The table gives release 1.5 of both grades (runs/release_1.5.rst). The 75 MHz column comes from the `--release` run
of `pru` on the release commit eb54470, in a fresh clone of 90e1833 that made the record and moved to eb54470 (`make
signoff SIGNOFF_FLAGS=--release`: `signoff run signoff/pru.toml --release` and the own checks). The 90 MHz column comes
from the `--record` run of `pru_90` on commit f32b7f6 (`make GRADE=90 signoff SIGNOFF_FLAGS=--record`); the `--release`
run of `pru_90` on eb54470 rebuilt the same final DEF on a fresh clone and passed its record check. Slack, power, IR
drop, sizes and the function checks are sign-off's, the clock figures come from each run's clock report on sign-off's
parasitics, the hold buffers, outline and accumulator slack from its own checks and the overflow from its global
routing, unless the row says otherwise. Figures on paths into and out of the SRAMs, the SRAM clock offsets, the macro
power and the IR drop rest on the macro's typical-only timing view and are estimates. The 90 MHz grade's targets are
the requirements' apart from the clk_core period, with the moment-output budgets kept at the requirements' absolute
figures and each SRAM taken at 9.6 mW.

| Target | Limit | 75 MHz, `pru` | 90 MHz, `pru_90` |
| --- | --- | --- | --- |
| clk_core period; crossing bound | 13.333 / 11.111 ns | 13.333; 13.333 ns | 11.111; 11.111 ns |
| Setup at ss, 1.60 V, 100 C | >= 0 ns | +0.743 ns (shift +5.525) | +0.567 ns (shift +3.087) |
| Hold at ss and at ff, 1.95 V, -40 C | >= 0 ns | +0.448 at ss (functional +0.459), +0.015 at ff (functional +0.053) | +0.342 at ss (both modes), +0.002 at ff (both modes) |
| SRAM read capture hold after the rising `clk1` edge, at ff | >= 0 ns | +2.488 ns against a 3.0 ns macro hold (estimate; OpenROAD on the final DEF) | +2.490 ns (estimate) |
| Setup uncertainty clk_core, clk_rx and clk_fab, scan_clk; hold | 0.4, 0.6, 1.0; 0.05 ns | as limited (sign-off `sdc`) | as limited (sign-off `sdc`) |
| clk_core insertion, offsets included | <= 3.0 ns | 2.934 / 1.703 / 1.198 ns at ss / tt / ff | 2.863 / 1.649 / 1.149 ns |
| Insertion of clk_rx, clk_fab, scan_clk at ss | <= 3.5 ns | 2.858, 2.234, 2.975 ns | 2.564, 2.288, 2.928 ns |
| Skew per domain at ss, apart from the offsets | <= 0.6 ns | clk_core 0.448, clk_rx 0.229, clk_fab 0.271, scan_clk over all trees 0.448 | 0.518, 0.199, 0.288, 0.523 |
| Scheduled offsets after routing | within 0.15 ns at ss, tt, ff | all 7 groups met; SRAM pins at least 0.026 ns inside their band (estimate) | all 7 groups met; SRAM pins at least 0.055 ns inside (estimate) |
| Hold buffers | < 8% of cell area | 0.72% | 0.55% |
| Outline | 1.5:1, long side east-west, 46% at start | 2,829.46 x 1,887.68 um, 46.00% at the floorplan | 2,864.88 x 1,909.44 um, 46.08% at the floorplan |
| Layers | signals met1 to met4, power met5 | as limited | as limited |
| SRAM address and mask pin transition | 0.04 ns | 0.0387 ns at ss | 0.0388 ns at ss |
| Global routing | no overflow | 0 | 0 |
| Static IR drop | <= 3% per rail | 0.33%, SRAMs at 8 mW | 0.41%, SRAMs at 9.6 mW |
| Burst to first corrected gate | <= 36 core cycles | 26 | 27 |
| Throughput | one gate per core cycle | 100% | 100% |
| Correction phase accumulator | 24-bit add in one cycle | single-cycle loop, +0.933 ns at ss | single-cycle loop, parallel-prefix adder, +5.563 ns at ss |
| Status to the register slave | stated per grade in the interface specification | 296.7 ns (22.25 core cycles); 263.3 ns measured by the status bound test in release 1.2.1, not in these runs | 272.2 ns (24.5 core cycles); 261.1 ns measured in release 1.2.1, not in these runs |
| Size | about 39,000 cells; ceiling 78,000 | 36,383 synthesized, 44,254 placed | 44,001 synthesized, 53,132 placed |
| Power on the workload | | 103.06 mW (goal at most 110.0), SRAMs 69.06 (estimate) | 124.93 mW (goal at most 134.3), SRAMs 80.52 (estimate) |
| DRC, LVS, antennas | clean | clean | clean |
| Testbench, coverage, mutants | pass; 90%; 85% and 70% | pass; 99.84% lines; 30 of 30, 17 of 20 | pass; 99.86% lines; 30 of 30, 17 of 20 |

## Status

Release 1.5 (runs/release_1.5.rst) mends two RTL faults of release 1.4 in both grades: a burst of more than 128
samples now ends at its tagged last sample, with the first 128 samples in the sums, and STATUS shows CFG_BUSY whenever
the core is in reset. The testbench runs `long_bursts` and `core_reset_status` fail on release 1.4's RTL (791e1ed) and
pass on this one in both grades. Every timing step and sign-off time each SRAM read capture's hold against the
macro's output hold after the rising edge of `clk1`, 3.0 ns, an estimate from the kit's transistor netlist at ff (PRU
Specification, section SRAM port clocks); the least read-capture hold slack at ff is +2.488 ns (75 MHz) and +2.490 ns
(90 MHz). Where a group at a zero target comes out late on the routed layout, the ECO stage gives the hubs of the
earliest subtrees a smaller cell, and a gated SRAM clock pin that no pad brings inside its band gets a smaller early
tap; on the 75 MHz layout that met the clock schedule at every corner. The achieved skew schedules
(runs/skew_schedule_achieved.rst and runs/skew_schedule_pins.rst, with `_90` for the 90 MHz grade) and the clock
arrival in the integration notes come from the record layouts.

Both grades give **SIGNOFF PASS** in their `--release` runs on the release commit eb54470, which holds both records,
with every planted fault caught and each final DEF equal to its record's. The table above gives release 1.5's
figures. Every own check passes but the 75 MHz route room, which stays open on the pending list with its figure.

| Configuration | Record run | Release run | Own checks |
| --- | --- | --- | --- |
| `pru` | 90e1833: SIGNOFF PASS, 30 passed, 103.06 mW, setup +0.743 ns, hold +0.015 ns, final DEF 2a3e0229… | eb54470: SIGNOFF PASS, 31 passed, faults 12 of 12, record 18 of 18 | all pass but the route room (2% against 4%, pending) |
| `pru_90` | f32b7f6: SIGNOFF PASS, 30 passed, 124.93 mW, setup +0.567 ns, hold +0.002 ns, final DEF 4b0d0185… | eb54470: SIGNOFF PASS, 31 passed, faults 12 of 12, record 18 of 18 | all pass (route room at least 4%, 6% in the record run) |

Power figures are estimates on the SRAM's typical-only view. Hold at ff is thin in both grades (+0.015 ns and
+0.002 ns, sign-off).

Release 1.4 is revision B, a new base in both grades (runs/release_1.4.rst). CTRL[1] CORR_BYPASS and the ID
0x5052_5502, which release 1.3 wired in metal as ECO 1, are part of its RTL, so `pru` and `pru_90` judge them and the
ECO configurations are gone. It gates the clock of every SRAM port and sizes the clock leaves for their load, with
goals of at most 110.0 mW (`pru`) and 134.3 mW (`pru_90`) on sign-off's power, 10% below release 1.3's ECO 1 layouts.
Both grades gave SIGNOFF PASS in their `--release` runs on its release commit 986793e (records 544a9e8 and 336a7a7).
Release 1.3 is rebuilt from 10fca63 (section Rebuilding release 1.3).

Release 1.2.1: both grades are signed off.

- `pru`: `signoff run signoff/pru.toml --release` gave **SIGNOFF PASS** on commit 2b6357e (31 passed, faults 10 of 10, record 18 of 18), with every planted
  fault caught and every own check passed. Its RTL synthesizes to release 1.1's netlist. Its layout moved in this
  release, because every synchronizer's stages now stand side by side, so its figures come from the new runs.
- `pru_90`: `signoff run signoff/pru_90.toml --release` gave **SIGNOFF PASS** on the same commit (31 passed, faults 10 of 10, record 18 of 18), with every
  planted fault caught and every own check passed. The testbench's reset run now derives its wait before a receive
  reset from the cut window and the period, which leaves the released grade's stimulus unchanged, so sign-off
  measures the grade's bench, gate-level simulation, coverage and mutants itself.

Release 1.3: all four configurations are signed off (runs/release_1.3.rst). Its base adds spare cells and routing
room to release 1.2.1's function and synthesized netlist, and ECO 1 (CTRL[1] CORR_BYPASS, ID 0x5052_5502) is wired
into that base in metal and vias alone. The base commits are 394feb8 (75 MHz) and a7c3eec (90 MHz), and the ECO 1
records are at ce191f8 and a09ee0d. The release commit is 4ddaca0, which holds all four records. The integration notes
give the new bit, the spare plan and how a metal-only change is made.

| Configuration | Layout | `--release` run on 4ddaca0 | Own checks |
| --- | --- | --- | --- |
| `pru` | 75 MHz base | SIGNOFF PASS, 31 passed, faults 10 of 10, record 18 of 18 | route room fails (2% against 4%, pending); all others pass, the views reading with the views of 5b8f010 |
| `pru_90` | 90 MHz base | SIGNOFF PASS, 31 passed, faults 10 of 10, record 18 of 18 | all pass, the views reading with the views of 5b8f010 |
| `pru_eco1` | ECO 1 on the 75 MHz base | SIGNOFF PASS, 32 passed, frozen 6 of 6, no cell added, removed, resized or moved, 95 nets rerouted | all pass, scan flush through the taken spare flip-flops included; the ECO 1 views reading with the views of 5b8f010 |
| `pru_90_eco1` | ECO 1 on the 90 MHz base | SIGNOFF PASS, 32 passed, frozen 6 of 6, no cell added, removed, resized or moved, 99 nets rerouted | all pass, scan flush through the taken spare flip-flops included; the ECO 1 views reading with the views of 5b8f010 |

The 75 MHz base's route room stays on the pending list, because more room moves cells below metal and needs a new
base. Release 1.3's figures are in its record.

Releases 1.2 (commit c51cfa1), 1.1 (b92af7d) and 1.0 (88de183) are in runs/.

The own checks run on each grade's layout: the scan flush of all eight chains, the four-state reset check on the RTL
and the final netlist (with the SRAM port clock gates' enables and the macro clock pins), the clock report against
the grade's skew schedule at ss, tt and ff (with each scheduled pin's offset and the tap, gate and pad that hang it on
the tree), the hold-buffer share, the floorplan and scan targets against the grade's own outline, the synchronizer
stage check (`make sync-stages`: each synchronizer's stage nets join their two flops alone but for the scan input,
with the stages at most 5 um apart), the route room check, the worst-path table of each path group, the enable paths
of the SRAM clock gates (`make enable-paths`: every gate's setup and hold at ss and ff in functional mode), the
reading of the hand-off views, and the power breakdown (`make power-breakdown`: sign-off's power by group and by
unit, held to `power_mw` within 0.05 mW). CI (`make ci`) runs for each grade the bench, coverage, mutants, the mutant
proofs, the status bound test and the SRAM clock edge test, the grade's prefix-adder proofs, and for each grade
synthesis, the flow through global placement, equivalence, the early sign-off run and the floorplan check.

The integrator's material is in the PRU Integration Notes (doc/integration.rst), with a section for the 90 MHz grade.
The achieved skew schedules are runs/skew_schedule_achieved.rst and runs/skew_schedule_achieved_90.rst, with each
scheduled pin in runs/skew_schedule_pins.rst and runs/skew_schedule_pins_90.rst. The grade's
RTL changes follow its endpoint budget (runs/grade_90_budget.rst) and sit behind the macro `PRU_GRADE_90`, which only
design_90.json defines; without it the RTL is the released design.

Open points and estimates:

- The testbench's run test=resets passes at 10.0, 11.111, 12.0, 12.5 and 13.333 ns on both grades since release
  1.3, which drives `mo_ready` away from the `clk_core` edge (runs/bench_race_1.3.rst). test=inputs fails below
  about 10.5 ns on the 75 MHz RTL, a limit of its overflow rounds; neither grade's period is near it.
- The flop `u_lane_hh.valid2_q` without reset is a listed weakness of the 90 MHz grade's mutant draw: it is proved
  equivalent on the 75 MHz lane, and the prover gave no answer on the grade's lane.
- The 75 MHz grade's hold at ff is +0.017 ns (shift) and +0.022 ns (functional), on scan-input paths between
  neighbouring flops, and its clk_core skew rose from 0.355 to 0.474 ns at ss with the synchronizer change. The
  cause was the clock hub's placement, fixed in release 1.3, whose 75 MHz base has 0.421 ns at ss and +0.037 ns of
  hold (release 1.3 record, section clk_core skew).
- The views reading at ss left little margin against its 5 ps tolerance on the output arcs, the difference between
  the router's timer, which timed the Liberty views, and the one that reads them: 4.7 ps on release 1.3's bases, and
  5.02 ps on one arc of the 90 MHz record build of 336a7a7 (`mo_data[173]` falling early), which failed the reading.
  OpenROAD now times every port table of the Liberty views, and on the release builds of 986793e their arcs lie within
  1.0 ps of the block's timing at every corner (PRU Integration Notes, section Views reading of the release builds).
- Global routing of release 1.5 keeps a room of 2% (75 MHz) and 6% (90 MHz) of further capacity cut with at most 2
  tracks of overflow; the 75 MHz figure is under the route room check's 4% (pending list), with its last tracks
  spread over the configuration crossing and sequencer, the correction NCO and the burst analyzer.
- Six early taps in each grade carry no clock gate and stay placed with no load (release 1.4: 0.030 mW at 75 MHz,
  0.035 mW at 90 MHz; in the 75 MHz layout of release 1.5 taps 2, 6, 8, 10, 11 and 13); the clock tree step should
  remove them at the next new layout.
- The ECO stage's hub swaps hold the burst analyzer's mean at +0.113 ns at ss on the 75 MHz layout; its hub wire of
  about 1.4 mm from the spine is the cause, and a new tree with a hub nearer the analyzer would remove it.
- Each mutant proof has a limit: the fabric slave's status capture is proved for a core side that keeps its status
  set still until its request has been seen low twice, the status request and sample valid flops without reset
  differ at their unit's ports until the first clock edge of a reset, and the sample clock gate is proved at the
  sequencer's ports only.
- All SRAM timing and power figures, and the IR drop, are estimates, because the macro has a typical view only.
- The limiting path of release 1.5 at ss is from the H rotator into the HH lane at 75 MHz (`u_rot_h.out_q_q[6]` to
  `u_lane_hh.cd_low_q[16]`, +0.743 ns) and in the burst analyzer's product stage at 90 MHz (`u_seq.sample_q[40]` to
  `u_burst.product_im_q[1][27]`, +0.567 ns).
- DRC runs without the kit's density rules, and the SRAMs are black boxes to DRC and LVS.

Closed in release 1.2.1:

- The 90 MHz grade is signed off. Its bench, gate-level simulation, coverage and mutants are measured by sign-off,
  the four pending rows are gone, and the own stand-in with its hand-copied design file is removed.
- The 90 MHz grade's clk_rx tree started with a detour through a receive clock mux that placement had left 1.2 mm
  east of the clk_rx pin. The tree step now places the mux at the spine's west end: clk_rx insertion at ss went from
  3.228 to 2.626 ns.
- The status crossing's bound is derived from the handshake for each grade and held by a simulation test. The 16
  cycles stated before held only for crossings with almost no delay.
- Every synchronizer's stages are kept from repair and resizing and placed side by side in both grades. Release
  1.2's 75 MHz layout had two buffers on one stage net and stages up to 460 um apart.
- The grade's mutant proofs and prefix-adder proofs are CI steps.

Release 1.0's closures since the RTL freeze are in runs/release_1.0.rst and runs/layout_closure.rst, release 1.1's
and 1.2's in runs/release_1.1.rst and runs/release_1.2.rst.


## Building

Everything is built by make from this checkout. Plain `make TARGET` builds the 75 MHz grade `pru` into `build/`,
from design.json and signoff/pru.toml. `make GRADE=90 TARGET` builds the 90 MHz grade `pru_90` into
`build/pru_90/`, from design_90.json (which defines `PRU_GRADE_90` for the RTL and the bench),
signoff/pru_90.toml, the grade's settings (flow/settings_90.tcl) and its skew schedule (flow/skew_schedule_90.tcl).
The clk_core period reaches the constraints, synthesis and every script as `CORE_PERIOD_NS`, taken from the design
file's first clock.

| Command | Result |
| --- | --- |
| `make synth` | Synthesized netlist at the slow corner (`build/syn/pru.v`) |
| `make eq` | Synthesized netlist proved equal to the RTL |
| `make finish` | Floorplan, power grid, scan, placement, clock trees, routing, ECO, fill, final DEF, netlist, GDS and picture (`build/pnr/final/`) |
| `make views` | Hand-off views: GDS, LEF, Liberty and SPEF at ss, tt and ff, netlist and SDC (`build/pnr/views/`) |
| `make signoff` | All of the above, then the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` pass on to the sign-off run |
| `make outline` | The outline that the sizing rule gives for the grade's synthesized netlist |
| `make endpoint-budget` | Every failing setup endpoint of a placed layout by group, unit and register |
| `make sync-stages` | The synchronizer stage check on the final layout |
| `make enable-paths` | The worst setup and hold paths into every SRAM clock gate's enable, with each gate's slack, on sign-off's parasitics |
| `make status-bound` | The status crossing's bound test at the grade's period |
| `make own-checks` | Every own check on the grade's final layout and its sign-off run |
| `make route-room` | Global routing of the globally routed layout again with every layer's capacity cut by a further share, and where the last tracks lie |
| `make power-breakdown` | Sign-off's power on the workload by group (macros, clock network, registers, combinational logic, physical cells) and by unit (`build/checks/power/`); `POWER_BREAKDOWN_DEF` and `POWER_BREAKDOWN_SIGNOFF` name another build's final DEF and sign-off folder |
| `make view-arcs VIEW_ARCS_BEFORE=DIR` | The grade's hand-off views against another set, port arc by port arc at ss, tt and ff, with the LEF's outline and pins (`build/checks/view_arcs/`); `VIEW_ARCS_AFTER` names other views and `VIEW_ARCS_LISTED` the ports that may stand in one set only |
| `make view-arc-paths VIEW_ARCS_BEFORE=DIR` | After `make view-arcs`, the path behind every arc that moved by more than 0.1 ns in both final layouts, with what changed along it |
| `make STAMP_ADOPT=1 TARGET` | Takes a build made before the content stamps as it stands: writes the stamps of the files that stand and makes only those that are missing |
| `scripts/stamp_reads.py STAMP TRACES -- make FILE` | Makes one step again with its tools traced and fails on any file that the step read and its content stamp does not cover |
| `make ECO=NAME eco-layout` | A metal-only change kept in `eco/NAME`, wired into the grade's final layout (PRU Integration Notes, section Making the next metal-only change) |
| `make ECO=NAME signoff-eco` | The base, the change's layout, the sign-off run of `signoff/CONFIG_NAME.toml` and the own checks on the change's layout |
| `make macro-clock-edges` | Every SRAM clock edge against its port's select on the testbench's workload run, with the edges per macro and port |
| `make ci` | The test command: for each grade the bench, coverage, mutants, mutant proofs, status bound test and SRAM clock edge test, the grade's prefix-adder proofs, and for each grade synthesis, the flow through global placement, equivalence, the early sign-off run and the floorplan check |

The test command, which CI runs through `.ci/run`, is `make ci`. Synthesis, equivalence, every layout stage, the
extraction, the GDS, the pictures and the hand-off views are redone when the content of their inputs or their
settings change, and not when a file is only touched or written again unchanged (`scripts/stamp.mk`), so `make -n`
on a built tree shows nothing to do. A build made before the stamps is taken as it stands by one
`make STAMP_ADOPT=1 TARGET`. Each stage saves its database in `build/pnr/` (`build/pru_90/pnr/` for the 90 MHz grade).

## Rebuilding release 1.3

Release 1.3 holds four configurations: the bases `pru` and `pru_90`, and ECO 1 on them, `pru_eco1` and
`pru_90_eco1`. It is rebuilt from commit 10fca63, which builds the layouts of the release commit 4ddaca0 and writes the
corrected hand-off views (PRU Design Review, finding P1). The commit's own committed limits and bench serve the
rebuild. Clone the repository into a folder with no lock folder beside it: the lock now holds revision B's bench,
which the release's base bench does not equal. Without a lock, sign-off's lock check is not applicable.

```
git clone REPOSITORY pru-1.3
cd pru-1.3
git checkout 10fca63
make signoff SIGNOFF_FLAGS=--release
make GRADE=90 signoff SIGNOFF_FLAGS=--release
make signoff-eco1 SIGNOFF_FLAGS=--release
make GRADE=90 signoff-eco1 SIGNOFF_FLAGS=--release
```

The commands build and judge `pru`, `pru_90`, `pru_eco1` and `pru_90_eco1` in that order, one whole sign-off run at a
time. `THREADS` and `PNR_THREADS` set the threads (the release runs used 8). Each ECO command rebuilds its grade's
base, checks its final DEF against the base record and wires ECO 1 into it. A dry run (`make -n`) of each command
parses and stops at the repair pass, whose report it does not make (runs/rebuild_1.3.rst). Do not give it a stand-in
for that report, because at 10fca63 the dry run would then start the whole sign-off run.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off.
Synthesis, the router, the simulator and the equivalence checker are the team's tools; `tools/README.rst` says which
tool runs each step, with their versions. OpenROAD extracts the routed layout's parasitics as sign-off does, draws
the pictures and times the worst-path tables, the Liberty views' port arcs and the reading of the views, KLayout
merges the GDS and draws the cells by unit, Yosys with ABC runs the mutant proofs and lists the RTL's registers for the
reset check, Icarus Verilog can run the scan flush, and ngspice runs the SRAM read-hold estimate on the kit's
transistor netlist (scripts/sram_hold). The sky130A PDK with `sky130_fd_sc_hd` and the sky130 SRAM macros is read from `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, reference model and the SRAM's simulation model |
| `constraints/` | Functional and shift-mode SDC of both grades, the clk_core period from `CORE_PERIOD_NS` |
| `flow/` | Layout flow: one Tcl file per stage, settings by stage, the 90 MHz grade's settings, each grade's skew schedule, and `flow.mk` |
| `scripts/` | Own checks (floorplan and scan targets, clock report, hold-buffer share, scan flush, reset X check, synchronizer stages, route room, worst paths, reading of the views, power breakdown, content stamp reads) and build helpers, the content stamps among them |
| `signoff/` | Sign-off configuration of each grade, the locked limits, the 90 MHz grade's limits, the planted faults, and the pending list |
| `doc/` | Specification, interface specification, integration notes and design review |
| `runs/` | Run table, run records, sign-off excerpts, the achieved skew schedule and the layout pictures |
| `tests/` | Faults planted in copies of the project for the own checks, the mutant proofs, the status crossing's bound test, the SRAM clock edge test, and the 90 MHz grade's adder proofs |
| `tools/` | Everything that names the team's tools |
