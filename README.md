# PRU: polarimetric phase-referencing and covariance unit

The PRU sits between a weather radar's digital downconverter and its moment estimator. For every pulse it measures
both magnetrons' transmit bursts, coheres each range gate of the H and V channels to its own burst phase, removes the
H-V phase drift that a Kalman tracker estimates, and accumulates the H and V powers, the H-V cross-covariance and the
lag-1 covariance of H for 512 gates over dwells of up to 128 pulses. It is one block, `pru`, on sky130hd at 75 MHz,
with seven 512 x 32 SRAM macros, four clocks and a scheduled clock skew.

<img src="runs/layout.png" width="420" alt="Routed layout of the PRU">

## Targets and results

All figures come from the final sign-off run (runs/final_signoff.rst) of commit 97f159a, a fresh clone built with
`make signoff`, unless the row says otherwise. Figures on paths into and out of the SRAMs rest on their typical-only
timing view, derated by 10%, and are estimates.

| Target (requirements) | Limit | Measured |
| --- | --- | --- |
| Setup at ss, 1.60 V, 100 C, functional mode | >= 0 ns | +0.764 ns (shift mode +5.249 ns) |
| Hold at ss and at ff, 1.95 V, -40 C | >= 0 ns | +0.440 ns at ss, +0.079 ns at ff (both modes) |
| Setup uncertainty clk_core, clk_rx and clk_fab, scan_clk; hold uncertainty | 0.4, 0.6, 1.0; 0.05 ns | as limited, in both SDCs (sign-off `sdc`: pass) |
| clk_core insertion, scheduled offsets included | <= 3.0 ns | 2.680 ns at ss, 1.533 at tt, 1.063 at ff |
| Insertion of clk_rx, clk_fab, scan_clk | <= 3.5 ns | 2.562, 2.306, 2.889 ns at ss |
| Skew within each domain, apart from the scheduled offsets | <= 0.6 ns | clk_core 0.363, clk_rx 0.184, clk_fab 0.130, scan_clk 0.363 within each mux tree (0.539 across them) at ss |
| Every scheduled offset after routing | within 0.15 ns of target | all 7 groups met at ss, tt and ff; SRAM clocks (target -0.15 ns) at -0.220 to -0.144 ns at ss, -0.083 to -0.009 ns at ff (estimate) |
| Hold buffers | < 8% of standard-cell area | 0.61% (346 hold buffers and 8 delay cells, 2,979 um2) |
| Outline | 1.5:1, long side east-west | die 2,829.46 x 1,887.68 um, ratio 1.4989 |
| Starting utilization | 46% | 45.97% at the floorplan; 48.73% after routing |
| Layers | signals met1 to met4, power met5 | no signal above met4 (floorplan check, sign-off `routing`) |
| Static IR drop, each SRAM at 8 mW | <= 3% per rail | 0.40% (7.2 mV), fed at the met5 strap ends on the east and west edges |
| Last burst sample to first corrected gate | <= 36 core cycles | 26 (bench figure `burst_latency_cycles`) |
| Throughput | one gate of both channels per core cycle | 100 gates per 100 cycles (bench figure `gate_rate_pct`) |
| Correction phase accumulator | 24-bit add in one cycle | single-cycle loop, no timing exception, zero scheduled offset |
| Size | about 39,000 cells, PHASOR_WIDTH 8 to 12 | 36,297 synthesized cells at PHASOR_WIDTH 12, the width nearest 39,000; 43,364 placed cells after scan, trees and repair |
| Power at 75 MHz on the workload | | 121.2 mW, of which 85.2 mW in the SRAMs (estimate) |
| DRC, LVS, antennas | clean | clean (kit deck, SRAMs as black boxes; density not checked) |

## Status

`signoff run signoff/pru.toml` gave **SIGNOFF PASS** on the layout of commit 97f159a, and every own check passed:
the scan flush of all eight chains, the four-state reset check on the RTL and on the final netlist, the clock report
against the skew schedule at ss, tt and ff, the hold-buffer share, and the floorplan and scan targets. CI (`make ci`)
runs the bench, coverage, mutants, synthesis, the flow through global placement, equivalence, the early sign-off run and the
floorplan check.

RTL freeze: the RTL is frozen at commit 97f159a (it has not changed since a1dfea5). An RTL change after it needs a
reason from a report, a review finding or a failing test, written in its commit message. At 46% starting utilization
the outline is a die of 2,829.46 x 1,887.68 um (5.341 mm2) around a core of 2,799.10 x 1,855.04 um (5.192 mm2).

Open points:

- The locked limits give a planned size of 78,000 cells where the requirements say about 39,000. The item stands in
  `signoff/pending` (`limit_cells`); the size check passes against either figure.
- Six mutants survive in the drawn sets (28 of 30 and 16 of 20 caught). The bench's analysis finds that none changes
  a port behaviour that the specification fixes; this is argued, not proved.
- All SRAM timing and power figures are estimates, because the macro has a typical view only.
- The latest SRAM clock pin at ff is 0.009 ns inside its offset band; another placement may need the pads re-aimed.
- Global routing leaves 38 tracks over the adjusted capacity (at most 2 on an edge, all with free real tracks) in
  the spine west of the cross lanes; detailed routing is clean.
- The design is one flat level, so no flat-timing script across a hierarchy applies.

## Building

Everything is built by make from this checkout into `build/`:

| Command | Result |
| --- | --- |
| `make synth` | Synthesized netlist at the slow corner (`build/syn/pru.v`) |
| `make eq` | Synthesized netlist proved equal to the RTL |
| `make finish` | Floorplan, power grid, scan, placement, clock trees, routing, ECO, fill, final DEF, netlist, GDS and picture (`build/pnr/final/`) |
| `make views` | Hand-off views: GDS, LEF, Liberty and SPEF at ss, tt and ff, netlist and SDC (`build/pnr/views/`) |
| `make signoff` | All of the above, then the sign-off command and the project's own checks |
| `make ci` | The test command: the bench, coverage, mutants, synthesis, the flow through global placement, equivalence, the early sign-off run and the floorplan check |

The test command, which CI runs through `.ci/run`, is `make ci`. The layout stages are redone when the content of
their inputs changes. Each stage saves its database in
`build/pnr/`.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it signs the design off.
Synthesis, the router, the simulator and the equivalence checker are the team's tools; `tools/README.rst` says which
tool runs each step, with their versions. OpenROAD draws the pictures, KLayout merges the GDS, and Icarus Verilog
can run the scan flush. The sky130A PDK with `sky130_fd_sc_hd` and the sky130 SRAM macros is read from `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, reference model and the SRAM's simulation model |
| `constraints/` | Functional and shift-mode SDC |
| `flow/` | Layout flow: one Tcl file per stage, settings by stage, the skew schedule, and `flow.mk` |
| `scripts/` | Own checks (floorplan and scan targets, clock report, hold-buffer share, scan flush, reset X check) and build helpers |
| `signoff/` | Sign-off configuration, the locked limits, and the pending list |
| `doc/` | Specification, interface specification, integration notes and design review |
| `runs/` | Run table, run records, sign-off excerpts and the layout picture |
| `tools/` | Everything that names the team's tools |
