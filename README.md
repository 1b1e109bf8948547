# raintree

raintree is the echo processor and range tracker of a Ka-band deramp radar altimeter, in IHP SG13G2 at 120 MHz. It captures deramped I and Q samples from the ADC, windows and transforms each echo with a 512-point FFT in block floating point, averages 4 to 128 power spectra into a waveform, fits the Brown model to the waveform by maximum likelihood in at most ten Newton steps, and sends the new range gate and gain on the range-gate port. Waveforms and fits leave on the result link, and configuration and tables arrive on the command link. The chip has 66 pads and 10 SRAMs and is built as two levels: the top `raintree` and the hardened retracker partition `retrack`.

![raintree routed](runs/pictures/raintree_routed.png)

**Status: not signed off.** Both levels have been routed to GDS again with the RTL changes of the first pass, a clock tree balanced across the two levels, and Activ fill on the chip, and have been through the full sign-off. `retrack` ends `SIGNOFF OPEN` with two items open; the top ends `SIGNOFF FAIL`. The open items are listed in `signoff/pending` and below. The RTL was frozen at commit a4d6c2f (see the plan, "RTL freeze"), and changed since then at commit 4f46178, for the reasons that its message gives.

## Targets and results

The partition's figures come from run R8 (flow of commit 49fce2b, whose ECO is that of R8) and the top's from runs R9 (flow of commit de972bf) and R10 (flow of commit 49fce2b, part of the sign-off), both from the RTL of commit 4f46178, in `runs/README.rst`. Sign-off figures are per corner with extracted parasitics and 5% OCV. The clock and flat figures come from the project's own scripts on the final netlists of R8 and R10 with sign-off's extraction of each, as `doc/budget.rst` gives them.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Echo processing time | at most 6,000 cycles | 5,475 cycles | bench `workload` |
| Last sample to new gate on the pads | at most 24,000 cycles | 19,070 cycles (ten-step fits) on RTL, 19,069 on both final netlists together | bench `workload`, `make workload-gates` |
| Bench runs | all pass | 12 of 12 on RTL, 4 of 4 in the partition's unit bench; 24 of 24 on the final netlists at both levels | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% and 99.4% on the chip, 99.6% and 98.7% on `retrack` | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20; `retrack` 25 of 30 and 15 of 20 with its unit bench as an extra bench, and 25 of 30 and 12 of 20 with the chip bench alone, which is what a release counts (commit cc7a57b) | sign-off mutants |
| Cells | about 33,000 in all | 16,833 top and 49,213 `retrack` after synthesis | sign-off size |
| `LANES` | 2 to 4 | 2 | |
| Setup at 120 MHz, slow corner | no violation | `retrack` -0.094 ns (2 endpoints, the lane multiplier); top +0.137 ns (R7); flat -0.094 ns on the same lane multiplier | sign-off slack, flat timing |
| Hold, every corner and mode | no violation | `retrack` +0.042 ns; top -0.175 ns on one command register into the twiddle SRAM (R10); flat -0.175 ns at slow and -0.098 ns at fast on the same path | sign-off slack, flat timing |
| Clock insertion, pad to every register and SRAM | at most 3.5 ns | 3.21 ns at slow, 1.46 ns at fast | `make clock-tree` |
| Clock skew over the same pins | at most 0.6 ns | 0.54 ns at slow, 0.25 ns at fast | `make clock-tree` |
| Forwarded clocks against their data | 7.5 ns setup and 13.0 ns at the receiver | `res_clk` 12.61 ns, `rg_clk` 27.99 ns valid before the edge; 3.47 and 3.55 ns held after | `make clock-tree` |
| Interface budgets against flat timing | every row of the budget sheet agrees | all 23 checks of the 13 rows agree at slow and fast | `make flat-timing` |
| Scan chains | four, shifting | four of 1,541 to 1,543 flip-flops in the first pass; not rerun on this pass's netlists | `make scan-shift` |
| Static IR drop | 2% top, 1% `retrack` | both pass the sign-off check | sign-off ir |
| DRC and LVS | no violation | `retrack` clean; top: see below | sign-off drc, lvs |
| Die and core | 52% at the floorplan | die 2,721.6 um square, core 1,935.4 um; `retrack` 1,288.3 x 1,228.5 um | the floorplan stage |

## What is closed and what is open

Closed: the specification, the reference model, the RTL of both levels at full size, the testbench with its twelve runs and the partition's unit bench as an extra bench, coverage in CI, the four-state reset check, the constraints of both modes, the flow from synthesis to GDS for both levels with a scripted ECO stage, the scan chains and their shift simulation, the clock tree across both levels (insertion and skew now within the specification's limits), and the project's own scripts for the clock tree, flat timing, utilization, IR share, strap current and latency.

Open, each with its figure in `signoff/pending`:

- `retrack`: setup -0.094 ns on the lane multiplier, and the random comparison of RTL and netlist from random start states.
- Top, run R9: seven nets that the ECO's repair made before its router started were left unrouted. That repair has been dropped from the flow since (commit 49fce2b), and the top's ECO was run again with it dropped (R10), but R10 has only been through part of the sign-off, without DRC, LVS and the bench checks (see `runs/route_second.rst`).
- Top: one partition output net (`wave_addr[0]`) at 2.78 ns of slew against 2.51, and a hold miss of 0.175 ns into the twiddle SRAM.
- Top DRC: metal density below 25% in the 800 um windows over the partition, which has no fill of its own, and the global GatPoly density (15%), for which the chip has no poly fill.
- Flat timing: 50 partition outputs and one input take more than their 2 ns port budget outside the partition at slow.
- The retracker is about twice the planned size at two lanes, and fits of speckled waveforms at four looks often fail (tests/cases/README.rst, "Known misses").

The bond diagram's own check fails on the current pad ring: the west and south edges hold 19 pads each against the flat pack's 17 leads a side, so four corner wires leave their pads at 69 to 75 degrees against an assumed 45 (`doc/bond.rst`).

The sign-off command reads the bond pads' pins on TopMetal2 as signal wiring above Metal5; that item stands in `signoff/pending` as a fault of the command, and the floorplan check's routing-layer test stands in for it.

## Using the repository

You need the tools of the build machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off and judges every check. Only a `SIGNOFF PASS` from it counts as signed off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model tests, the four-state reset check, bench, coverage and mutants through `signoff`, retrack's flow through detailed placement, the early sign-off of both levels, the floorplan check and the tests of the project's own scripts |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make layout` | builds both levels to GDS under `build/`, the partition first |
| `make signoff` | `make layout`, the full sign-off of both levels, then the scan shift simulation, the clock tree and flat timing scripts and the figures |
| `make scan-shift`, `make clock-tree`, `make flat-timing`, `make figures` | the project's own checks on the final netlists and parasitics |
| `make pad-list PAD_DB=... PAD_RUN=...`, `make bond-diagram` | the hand-off pad list and bond diagram from a final database of the top (`doc/pads.rst`, `doc/bond.rst`) |
| `python3 tests/bench/run_bench.py` | runs the bench locally with Verilator |
| `make handoff`, `make handoff-test` | copies the integration views (GDS, LEF, Liberty, netlists, SPEF and SDC by corner) into `build/handoff` with a checksum list (see the integration notes) |
| `make workload-gates`, `make workload-gates-test` | runs the bench's workload on the final netlists of both levels with the kit's cell models in Verilator |

Make `build/` a link to a folder with room for the flow's databases before you start. The documents are in `doc/`: the plan (the specification), the interface, the design review, the budget sheet, verification and integration notes, the pad list and the bond diagram. Runs are recorded in `runs/`.
