# PRU: polarimetric phase-referencing and covariance unit

The PRU sits between a weather radar's digital downconverter and its moment estimator. For every pulse it measures
both magnetrons' transmit bursts, coheres each range gate of the H and V channels to its own burst phase, removes the
H-V phase drift that a Kalman tracker estimates, and accumulates the H and V powers, the H-V cross-covariance and the
lag-1 covariance of H for 512 gates over dwells of up to 128 pulses. It is one block, `pru`, on sky130hd at 75 MHz,
with seven 512 x 32 SRAM macros, four clocks and a scheduled clock skew.

<img src="runs/layout.png" width="420" alt="Routed layout of the PRU">

## Targets and results

Release 1.1 is signed off. All figures come from its sign-off run (runs/release_1.1.rst) on a fresh clone of commit
b92af7d, built with `make signoff SIGNOFF_FLAGS=--release`, unless the row says otherwise. Figures on paths into
and out of the SRAMs, the SRAM clock offsets and the macro power rest on the macro's typical-only timing view,
derated by 10%, and are estimates.

| Target (requirements) | Limit | Measured |
| --- | --- | --- |
| Setup at ss, 1.60 V, 100 C, functional mode | >= 0 ns | +1.000 ns (shift mode +6.933 ns) |
| Hold at ss and at ff, 1.95 V, -40 C | >= 0 ns | +0.417 ns at ss, +0.056 ns at ff (functional mode +0.087 ns at ff) |
| Setup uncertainty clk_core, clk_rx and clk_fab, scan_clk; hold uncertainty | 0.4, 0.6, 1.0; 0.05 ns | as limited, in both SDCs (sign-off `sdc`: pass) |
| clk_core insertion, scheduled offsets included | <= 3.0 ns | 2.614 ns at ss, 1.489 at tt, 1.034 at ff |
| Insertion of clk_rx, clk_fab, scan_clk | <= 3.5 ns | 2.663, 2.248, 2.804 ns at ss |
| Skew within each domain, apart from the scheduled offsets | <= 0.6 ns | clk_core 0.355, clk_rx 0.399, clk_fab 0.172 at ss; scan_clk, one domain in shift mode over the three trees, 0.453 at ss, 0.276 at tt, 0.184 at ff |
| Every scheduled offset after routing | within 0.15 ns of target | all 7 groups met at ss, tt and ff (runs/skew_schedule_achieved.rst); SRAM clocks (target -0.12 ns) at -0.200 to -0.082 ns at ss and -0.068 to -0.007 ns at ff, every pin at least 0.037 ns inside its band (estimate) |
| Hold buffers | < 8% of standard-cell area | 0.64% (375 hold buffers and 13 delay cells, 3,132 um2) |
| Outline | 1.5:1, long side east-west | die 2,829.46 x 1,887.68 um (5.341 mm2), ratio 1.4989, frozen with the RTL |
| Starting utilization | 46% | 45.97% at the floorplan; 48.74% after routing |
| Layers | signals met1 to met4, power met5 | no signal above met4 (floorplan check, sign-off `routing`) |
| SRAM address and mask pin transition | 0.04 ns (the macro's view) | 0.0387 ns at ss, 0.0252 at tt, 0.0192 at ff |
| Global routing | no overflow | 0 tracks over the adjusted capacity |
| Static IR drop, each SRAM at 8 mW | <= 3% per rail | 0.40% (7.1 mV), fed at the met5 strap ends on the east and west edges |
| Last burst sample to first corrected gate | <= 36 core cycles | 26 (bench figure `burst_latency_cycles`) |
| Throughput | one gate of both channels per core cycle | 100 gates per 100 cycles (bench figure `gate_rate_pct`) |
| Correction phase accumulator | 24-bit add in one cycle | single-cycle loop, no timing exception, zero scheduled offset |
| Size | about 39,000 cells, PHASOR_WIDTH 8 to 12 | 36,297 synthesized cells at PHASOR_WIDTH 12, the width nearest 39,000; 43,914 placed cells after scan, trees and repair |
| Power at 75 MHz on the workload | | 121.5 mW, of which 85.2 mW in the SRAMs (estimate) |
| DRC, LVS, antennas | clean | clean (kit deck, SRAMs as black boxes; density rules not run) |

## Status

Release 1.1 is signed off: `signoff run signoff/pru.toml --release` gave **SIGNOFF PASS** on commit b92af7d, with
the planted faults of every own check caught, and every own check passed on the release build: the scan flush of all
eight chains, the four-state reset check on the RTL and on the final netlist, the clock report against the skew
schedule at ss, tt and ff, the hold-buffer share, the floorplan and scan targets, the worst-path table of each path
group, and the reading of the hand-off views. runs/release_1.1.rst records the run beside release 1.0
(runs/release_1.0.rst, commit 88de183). CI (`make ci`) runs the bench, coverage, mutants, the mutant proofs,
synthesis, the flow through global placement, equivalence, the early sign-off run and the floorplan check.

The integrator's material is in the PRU Integration Notes (doc/integration.rst): pins, clocks and their insertion at
each corner, port budgets, resets, IR drop, scan, hold buffers and the views. The skew schedule as achieved after
routing is runs/skew_schedule_achieved.rst, which the clock report writes.

RTL freeze: the RTL is frozen at commit 97f159a (it has not changed since a1dfea5). An RTL change after it needs a
reason from a report, a review finding or a failing test, written in its commit message. The layout keeps the
outline frozen with it, a die of 2,829.46 x 1,887.68 um around a core of 2,799.10 x 1,855.04 um, and the floorplan
check fails when the outline moves.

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

Open points and estimates:

- Each mutant proof has a limit: the fabric slave's status capture is proved for a core side that keeps its status
  set still until its request has been seen low twice, the status request and sample valid flops without reset
  differ at their unit's ports until the first clock edge of a reset, and the sample clock gate is proved at the
  sequencer's ports only, where it changes samples that no unit takes; that those samples never reach a written word
  is argued, and the bench's write count holds them out of the SRAMs.
- All SRAM timing and power figures are estimates, because the macro has a typical view only.
- The limiting path is in the lanes, from the V rotator's output into the vv lane's product register (+1.000 ns at
  ss), through a chain of full adders; the burst analyzer's lag-1 sum follows at +1.014 ns.
- The balance of `scan_clk` makes the fabric tree later in shift mode, so the tightest hold path is now a crossing
  from the core to the fabric domain in shift mode (+0.056 ns at ff, against +0.076 ns in release 1.0); the
  functional hold at ff is +0.087 ns.
- The views' port budgets lie up to 7.3 ps from the block's constraints, since one register serves three corners;
  the reading check allows 10 ps.
- DRC runs without the kit's density rules, and the SRAMs are black boxes to DRC and LVS.
- The design is one flat level, so no flat-timing script across a hierarchy applies.

## Building

Everything is built by make from this checkout into `build/`:

| Command | Result |
| --- | --- |
| `make synth` | Synthesized netlist at the slow corner (`build/syn/pru.v`) |
| `make eq` | Synthesized netlist proved equal to the RTL |
| `make finish` | Floorplan, power grid, scan, placement, clock trees, routing, ECO, fill, final DEF, netlist, GDS and picture (`build/pnr/final/`) |
| `make views` | Hand-off views: GDS, LEF, Liberty and SPEF at ss, tt and ff, netlist and SDC (`build/pnr/views/`) |
| `make signoff` | All of the above, then the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` pass on to the sign-off run |
| `make ci` | The test command: the bench, coverage, mutants, synthesis, the flow through global placement, equivalence, the early sign-off run and the floorplan check |

The test command, which CI runs through `.ci/run`, is `make ci`. The layout stages are redone when the content of
their inputs changes. Each stage saves its database in
`build/pnr/`.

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
| `constraints/` | Functional and shift-mode SDC |
| `flow/` | Layout flow: one Tcl file per stage, settings by stage, the skew schedule, and `flow.mk` |
| `scripts/` | Own checks (floorplan and scan targets, clock report, hold-buffer share, scan flush, reset X check, worst paths, reading of the views) and build helpers |
| `signoff/` | Sign-off configuration, the locked limits, and the pending list |
| `doc/` | Specification, interface specification, integration notes and design review |
| `runs/` | Run table, run records, sign-off excerpts, the achieved skew schedule and the layout pictures |
| `tests/` | Faults planted in copies of the project for the own checks, and the mutant proofs |
| `tools/` | Everything that names the team's tools |
