# PRU: polarimetric phase-referencing and covariance unit

The PRU sits between a weather radar's digital downconverter and its moment estimator. For every pulse it measures
both magnetrons' transmit bursts, coheres each range gate of the H and V channels to its own burst phase, removes the
H-V phase drift that a Kalman tracker estimates, and accumulates the H and V powers, the H-V cross-covariance and the
lag-1 covariance of H for 512 gates over dwells of up to 128 pulses. It is one block, `pru`, on sky130hd, with seven
512 x 32 SRAM macros, four clocks and a scheduled clock skew, in two speed grades: the released grade `pru` with
`clk_core` at 75 MHz and the grade `pru_90` at 90 MHz. Both have the same function, ports, registers and testbench.

<img src="runs/layout.png" width="420" alt="Routed layout of the PRU, 75 MHz grade">
<img src="runs/layout_90.png" width="420" alt="Routed layout of the PRU, 90 MHz grade">

## Targets and results

Release 1.2 holds both grades. All figures come from its sign-off runs (runs/release_1.2.rst) on a fresh clone of
commit c51cfa1, built with `make signoff SIGNOFF_FLAGS=--release` and `make GRADE=90 signoff
SIGNOFF_FLAGS=--release`, unless the row says otherwise. Figures on paths into and out of the SRAMs, the SRAM clock
offsets, the macro power and the IR drop rest on the macro's typical-only timing view and are estimates. The 90 MHz
grade's targets are the requirements' apart from the clk_core period, with the moment-output budgets kept at the
requirements' absolute figures and each SRAM taken at 9.6 mW.

| Target | Limit | 75 MHz, `pru` | 90 MHz, `pru_90` |
| --- | --- | --- | --- |
| clk_core period; crossing bound | 13.333 / 11.111 ns | 13.333; 13.333 ns | 11.111; 11.111 ns |
| Setup at ss, 1.60 V, 100 C | >= 0 ns | +1.000 ns (shift +6.933) | +0.437 ns (shift +4.443) |
| Hold at ss and at ff, 1.95 V, -40 C | >= 0 ns | +0.417 at ss, +0.056 at ff (functional +0.087) | +0.429 at ss, +0.048 at ff |
| Setup uncertainty clk_core, clk_rx and clk_fab, scan_clk; hold | 0.4, 0.6, 1.0; 0.05 ns | as limited (sign-off `sdc`) | as limited (sign-off `sdc`) |
| clk_core insertion, offsets included | <= 3.0 ns | 2.614 / 1.489 / 1.034 ns at ss / tt / ff | 2.728 / 1.561 / 1.083 ns |
| Insertion of clk_rx, clk_fab, scan_clk at ss | <= 3.5 ns | 2.663, 2.248, 2.804 ns | 3.228, 2.195, 2.807 ns |
| Skew per domain at ss, apart from the offsets | <= 0.6 ns | clk_core 0.355, clk_rx 0.399, clk_fab 0.172, scan_clk over all trees 0.453 | 0.462, 0.191, 0.188, 0.462 |
| Scheduled offsets after routing | within 0.15 ns at ss, tt, ff | all 7 groups met; SRAM pins at least 0.037 ns inside their band (estimate) | all 7 groups met; SRAM pins at least 0.028 ns inside (estimate) |
| Hold buffers | < 8% of cell area | 0.64% | 0.57% |
| Outline | 1.5:1, long side east-west, 46% at start | 2,829.46 x 1,887.68 um, 45.97% at the floorplan | 2,864.88 x 1,909.44 um, sized from the grade's synthesis at 46% |
| Layers | signals met1 to met4, power met5 | as limited | as limited |
| SRAM address and mask pin transition | 0.04 ns | 0.0387 ns at ss | 0.0386 ns at ss |
| Global routing | no overflow | 0 | 0 |
| Static IR drop | <= 3% per rail | 0.40%, SRAMs at 8 mW | 0.51%, SRAMs at 9.6 mW |
| Burst to first corrected gate | <= 36 core cycles | 26 | 27 |
| Throughput | one gate per core cycle | 100% | 100% |
| Correction phase accumulator | 24-bit add in one cycle | single-cycle loop | single-cycle loop, parallel-prefix adder |
| Size | about 39,000 cells; ceiling 78,000 | 36,297 synthesized, 43,914 placed | 43,852 synthesized, 52,364 placed |
| Power on the workload | | 121.5 mW, SRAMs 85.2 (estimate) | 149.6 mW, SRAMs 102.2 (estimate) |
| DRC, LVS, antennas | clean | clean | clean |
| Testbench, coverage, mutants | pass; 90%; 85% and 70% | pass; 99.8% lines; 30 of 30, 17 of 20 | open: the locked testbench's reset run fails at 11.111 ns for any RTL |

## Status

Release 1.2: the 75 MHz grade `pru` is signed off, and the 90 MHz grade `pru_90` is not.

- `pru`: `signoff run signoff/pru.toml --release` gave **SIGNOFF PASS** on commit c51cfa1, with the planted faults of
  every own check caught and every own check passed. Its RTL synthesizes to release 1.1's netlist and its layout is
  release 1.1's, byte for byte; release 1.1 (commit b92af7d) and 1.0 (88de183) are in runs/.
- `pru_90`: `signoff run signoff/pru_90.toml --release` gave **SIGNOFF FAIL** (27 passed; failed bench, coverage,
  mutants, gatesim), and its record run SIGNOFF OPEN with the same four items. Every layout, timing, power and
  equivalence check passed, every planted fault was caught and every own check passed on its layout, but the locked testbench's reset run fails at 11.111 ns for any RTL: it waits 40 core
  cycles (444 ns) before a receive reset, inside its model's 500 ns cut window, and passes at 12.8 ns and above. The
  bench, the gate-level simulation of that run, coverage and the mutant draw therefore stay open in signoff/pending.
  An own stand-in on the bench's eight other runs reaches lines 99.86%, branches 99.21% and mutants 29 of 30 and 15
  of 20, and does not count.

The own checks run on each grade's layout: the scan flush of all eight chains, the four-state reset check on the RTL
and the final netlist, the clock report against the grade's skew schedule at ss, tt and ff, the hold-buffer share,
the floorplan and scan targets against the grade's own outline, the worst-path table of each path group, and the
reading of the hand-off views. CI (`make ci`) runs the bench, coverage, mutants, the mutant proofs, and for each grade
synthesis, the flow through global placement, equivalence, the early sign-off run and the floorplan check.

The integrator's material is in the PRU Integration Notes (doc/integration.rst), with a section for the 90 MHz grade.
The achieved skew schedules are runs/skew_schedule_achieved.rst and runs/skew_schedule_achieved_90.rst. The grade's
RTL changes follow its endpoint budget (runs/grade_90_budget.rst) and sit behind the macro `PRU_GRADE_90`, which only
design_90.json defines; without it the RTL is the released design.

Open points and estimates:

- `pru_90` is not signed off: the locked testbench's reset run fails at 11.111 ns for any RTL (above), so bench,
  gate-level simulation of that run, coverage and mutants are open in signoff/pending.
- The released grade's views, and release 1.1's, had clock-to-output arcs up to 27 ps late at ss, because the views
  script counted each output's own net twice and the reading check made the same assumption. Both are corrected in
  this release (runs/release_1.2.rst, section Views); views written by release 1.1 must be written again.
- The remaining views' error at ss is 4.7 ps against the reading check's 5 ps, the difference between the two timers.
- The 90 MHz grade's `clk_rx` tree is 0.57 to 0.66 ns later than the released grade's at ss (3.228 ns of 3.5 ns); its
  cause was not analysed. The receive inputs are timed against the pin and keep +5.958 ns of setup.
- The 90 MHz grade's hold at ff is +0.048 ns in both modes, and its latest SRAM clock pin at ff lies 0.028 ns inside
  its band (0.037 ns at 75 MHz).
- The interface's bound on the status path (16 core cycles) was derived at 75 MHz and not derived again at 90 MHz.
- Each mutant proof has a limit: the fabric slave's status capture is proved for a core side that keeps its status
  set still until its request has been seen low twice, the status request and sample valid flops without reset
  differ at their unit's ports until the first clock edge of a reset, and the sample clock gate is proved at the
  sequencer's ports only.
- All SRAM timing and power figures, and the IR drop, are estimates, because the macro has a typical view only.
- The limiting path is in the lanes at 75 MHz (+1.000 ns at ss) and in the tracker's NCO start sum at 90 MHz
  (+0.437 ns).
- DRC runs without the kit's density rules, and the SRAMs are black boxes to DRC and LVS.

Release 1.0's closures since the RTL freeze are in runs/release_1.0.rst and runs/layout_closure.rst. Closed in
release 1.1:

- `scan_clk` is one domain in shift mode, across the three clock trees, and its skew over all flops was 0.644 ns at
  ss, over the 0.6 ns limit. A delay cell on the scan input of the fabric clock mux now places that tree inside the
  span of the others: 0.453 ns at ss, 0.276 at tt and 0.184 at ff. The clock report holds every clock to 0.6 ns over
  all its sinks, and a planted late scan branch is caught.
- The latest SRAM clock pin at ff sat 0.023 ns inside its offset band. The ECO stage now swaps the pad of any pin
  left less than 0.05 ns inside its band, on parasitics extracted as sign-off extracts them; every pin keeps at least
  0.037 ns at every corner.
- The layout flow's parasitics for the ECO stage and the views' SPEF come from sign-off's extraction, with the cut
  resistances that the technology LEF lacks. The layout tool's own extraction was 10% off on a clock net, and the
  views' SPEF now equals sign-off's.
- The clock report fails on parasitics that do not match the layout (a planted SPEF of another layout is caught).
- The four-state reset check watches every output but `mo_data` and `mo_gate` (defined only under `mo_valid`) and
  every register that a reset clears, 182 registers in all, on the RTL and on the final netlist; the PRU
  Specification, section Reset check, lists them.
- The planted hold-buffer fault sizes itself from the layout to 8.5% of its cell area.
- The views' SDC counts the port budgets from one register picked over all three corners (within 7.3 ps of the
  block's constraints, against 24.5 ps before), and the drivers without parasitics are named and checked.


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
| `make ci` | The test command: the bench, coverage, mutants and mutant proofs, and for each grade synthesis, the flow through global placement, equivalence, the early sign-off run and the floorplan check |

The test command, which CI runs through `.ci/run`, is `make ci`. The layout stages are redone when the content of
their inputs changes. Each stage saves its database in `build/pnr/` (`build/pru_90/pnr/` for the 90 MHz grade).

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off.
Synthesis, the router, the simulator and the equivalence checker are the team's tools; `tools/README.rst` says which
tool runs each step, with their versions. OpenROAD extracts the routed layout's parasitics as sign-off does, draws
the pictures and times the worst-path tables and the reading of the views, KLayout merges the GDS and draws the cells
by unit, Yosys with ABC runs the mutant proofs and lists the RTL's registers for the reset check, and Icarus Verilog
can run the scan flush. The sky130A PDK with `sky130_fd_sc_hd` and the sky130 SRAM macros is read from `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, reference model and the SRAM's simulation model |
| `constraints/` | Functional and shift-mode SDC of both grades, the clk_core period from `CORE_PERIOD_NS` |
| `flow/` | Layout flow: one Tcl file per stage, settings by stage, the 90 MHz grade's settings, each grade's skew schedule, and `flow.mk` |
| `scripts/` | Own checks (floorplan and scan targets, clock report, hold-buffer share, scan flush, reset X check, worst paths, reading of the views) and build helpers |
| `signoff/` | Sign-off configuration of each grade, the locked limits, the 90 MHz grade's limits, the planted faults, and the pending list |
| `doc/` | Specification, interface specification, integration notes and design review |
| `runs/` | Run table, run records, sign-off excerpts, the achieved skew schedule and the layout pictures |
| `tests/` | Faults planted in copies of the project for the own checks, the mutant proofs, and the 90 MHz grade's stand-in coverage and mutant runs and adder proofs |
| `tools/` | Everything that names the team's tools |
