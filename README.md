# raintree

raintree is the echo processor and range tracker of a Ka-band deramp radar altimeter, in IHP SG13G2 at 120 MHz. It captures deramped I and Q samples from the ADC, windows and transforms each echo with a 512-point FFT in block floating point, averages 4 to 128 power spectra into a waveform, fits the Brown model to the waveform by maximum likelihood in at most ten Newton steps, and sends the new range gate and gain on the range-gate port. Waveforms and fits leave on the result link, and configuration and tables arrive on the command link. The chip has 66 pads and 10 SRAMs and is built as two levels: the top `raintree` and the hardened retracker partition `retrack`.

![raintree routed](runs/pictures/raintree_routed.png)

**Status: not signed off.** Both levels are routed to GDS and have been through the full sign-off in both modes at the three corners, except two of the kit's DRC decks on the top, which had not finished when these figures were written. Neither level passes yet: the open items are listed in `signoff/pending` and below. The RTL is frozen at commit a4d6c2f (see the plan, "RTL freeze").

## Targets and results

The layout figures come from the first routed pass (runs R3 and R4 in `runs/README.rst`), built by the flow of commit dc34e66 for `retrack` (R3) and of commit c4a426e for the top (R4), from the RTL of commit a4d6c2f: sign-off figures are per corner with extracted parasitics and 5% OCV. The bench figures come from the same sign-off runs. The clock and flat figures come from the project's own scripts on the same final netlists and parasitics.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Echo processing time | at most 6,000 cycles | 5,475 cycles | bench `workload` |
| Last sample to new gate on the pads | at most 24,000 cycles | 19,070 cycles (ten-step fits) | bench `workload` |
| Bench runs | all pass | 12 of 12 on RTL; on the final netlists 24 of 24 at `retrack`, 17 of 24 at the top (the first fit after reset fails from one random start) | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% and 99.4% on the chip, 99.6% and 98.7% on `retrack` | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20; `retrack` 27 of 30 and 13 of 20 | sign-off mutants |
| Cells | about 33,000 in all | 16,856 top and 48,730 `retrack` after synthesis; 57,148 placed in `retrack` | sign-off size, placement |
| `LANES` | 2 to 4 | 2 | |
| Setup at 120 MHz, slow corner | no violation | `retrack` -0.27 ns (32 endpoints, the divider); top -1.30 ns (FFT bank address); flat -0.94 ns | sign-off slack, flat timing |
| Hold, every corner and mode | no violation | `retrack` +0.054 ns; top met in normal operation, shift-mode input hold mended by delay cells in R4; flat +0.02 ns | sign-off slack, flat timing |
| Clock insertion, pad to every register and SRAM | at most 3.5 ns | 3.76 ns at slow | `make clock-tree` |
| Clock skew over the same pins | at most 0.6 ns | 2.48 ns at slow, 1.22 ns at fast | `make clock-tree` |
| Forwarded clocks against their data | 7.5 ns setup and 13.0 ns at the receiver | `res_clk` 11.09 ns, `rg_clk` 27.63 ns valid before the edge; 4.57 and 4.18 ns held after | `make clock-tree` |
| Scan chains | four, shifting | four of 1,541 to 1,543 flip-flops, every pattern out at its traced length | `make scan-shift` |
| Static IR drop | 2% top, 1% `retrack` | `retrack` 0.10%; top passes the sign-off check | sign-off ir |
| DRC and LVS | no violation | `retrack` clean; top LVS clean, top DRC 2,065 markers from the chip's fill and pads in the decks that had finished (run R4) | sign-off drc, lvs |
| Die and core | 52% at the floorplan | die 2,721.6 um square, core 1,935.4 um; `retrack` 1,282.6 x 1,224.7 um | the plan, "RTL freeze" |

## What is closed and what is open

Closed: the specification, the reference model, the RTL of both levels at full size and its freeze, the testbench with its twelve runs and the output-window assertions, coverage in CI, the four-state reset check, the constraints of both modes, the flow from synthesis to GDS for both levels with a scripted ECO stage, the scan chains and their shift simulation, and the project's own scripts for the clock tree, flat timing, utilization, IR share, strap current and latency.

Open, each with its figure in `signoff/pending`: the top's DRC markers from the chip's fill and its pads; setup at the slow corner in the partition's divider and at the top's FFT bank address; the top's clock tree, whose insertion and skew miss the specification's limits, whose SRAMs are clocked about 0.7 ns early and whose trunk runs on Metal1 to Metal4 instead of Metal5; the port skew of the forwarded-output flip-flops at the pads; `retrack`'s control mutants (13 of 20); the partition's random RTL comparison; the first fit from one random start at the top; the Activ and poly fill of the chip, which was not run. The divider needs one restoring step a cycle, which is the first RTL change after the freeze. The retracker is about twice the planned size at two lanes, and fits of speckled waveforms at four looks often fail (tests/cases/README.rst, "Known misses").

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
| `python3 tests/bench/run_bench.py` | runs the bench locally with Verilator |

Make `build/` a link to a folder with room for the flow's databases before you start. The documents are in `doc/`: the plan (the specification), the interface, the design review, the budget sheet, verification and integration notes. Runs are recorded in `runs/`.
