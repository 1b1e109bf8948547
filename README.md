# raintree

raintree is the echo processor and range tracker of a Ka-band deramp radar altimeter, in IHP SG13G2 at 120 MHz. It captures deramped I and Q samples from the ADC, windows and transforms each echo with a 512-point FFT in block floating point, averages 4 to 128 power spectra into a waveform, fits the Brown model to the waveform by maximum likelihood in at most ten Newton steps, and sends the new range gate and gain on the range-gate port. Waveforms and fits leave on the result link, and configuration and tables arrive on the command link. The chip has 66 pads and 10 SRAMs and is built as two levels: the top `raintree` and the hardened retracker partition `retrack`.

<img src="runs/pictures/raintree_routed.png" alt="raintree routed, run R11" width="360">

**Status: not signed off.** Both levels were built again this pass (run R11) from the RTL of commit cc7a57b with a new floorplan sized by area, a new pad ring, the ECO on the extracted parasitics and the fill of both levels' GDS. Setup and hold now pass at both levels in normal operation at every corner, and hold passes in shift mode too. Neither level ends `SIGNOFF PASS`: the partition's DRC (the fill's own width and spacing) and its random RTL comparison stay open, and the top has the items listed below. Release 1.0 has not been made. The figures below come from run R11, made in `build` with the flow of commit 36f5119 (the partition's ECO, final and GDS stages in a second build folder from the same files, then copied in); `runs/route_third.rst` records the run.

## Targets and results

Sign-off figures are per corner with extracted parasitics and 5% OCV. The clock and flat figures come from the project's own scripts on the final netlists of R11 with sign-off's extraction of each.

| Target | Limit | Measured (R11 unless named) | Source |
| --- | --- | --- | --- |
| Echo processing time | at most 6,000 cycles | 5,475 cycles | bench `workload` |
| Last sample to new gate on the pads | at most 24,000 cycles | 19,070 cycles (158.9 us at 120 MHz) on the RTL of cc7a57b; 19,069 on both final netlists of R8 and R10 together | bench `workload`, `make workload-gates` |
| Bench runs | all pass | every run on RTL and on both final netlists (gatesim 24 of 24 at each level) | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% and 99.3% on the chip, 99.6% and 98.4% on `retrack` | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20; `retrack` 25 of 30 and 15 of 20 with its unit bench, 12 of 20 with the chip bench alone, which a release counts | sign-off mutants (runs named in the verification notes) |
| Cells after synthesis | about 33,000 in all | 16,833 top and 49,201 `retrack` | synthesis |
| Setup at 120 MHz, slow corner | no violation | both levels pass in normal operation; top -0.038 ns in shift mode on `rg_data[0]` at its pad | sign-off slack |
| Hold, every corner and mode | no violation | both levels pass | sign-off slack |
| Clock insertion, pad to every register and SRAM | at most 3.5 ns | 3.14 ns at slow, 1.37 ns at fast | `make clock-tree` |
| Clock skew over the same pins | at most 0.6 ns | 0.41 ns at slow, 0.14 ns at fast | `make clock-tree` |
| Forwarded clocks against their data | 7.5 ns setup and 13.0 ns at the receiver | `res_clk` 13.17 ns and `rg_clk` 27.88 ns valid before the edge, 3.05 and 3.60 ns held after, at slow | `make clock-tree` |
| Scan chains | four, shifting | four of 1,550 and 1,551 flip-flops (1,548 and 1,549 traced), 500 patterns each, no mismatch | `make scan-shift` |
| Static IR drop | 2% top, 1% `retrack` | both pass | sign-off ir |
| DRC | no violation | see below | sign-off drc |
| LVS | no violation | `retrack` clean; top: one short in the pad ring, see below | sign-off lvs |
| Utilization at the floorplan | 52% within 2 points | `retrack` 52.0% of its core, top 52.8% of its region (chip 48.2%, not held) | `scripts/utilization.py` |
| Die | square, at most 6.61 mm2 | 2,570.40 um (6.607 mm2), core 1,780.80 x 1,784.16 um, `retrack` 1,645.0 x 997.9 um | floorplan stage |

## What is closed and what is open

Closed: the specification, the reference model, the RTL of both levels at full size, the testbench and the partition's unit bench, coverage in CI, the four-state reset check, the constraints of both modes, the flow from synthesis to GDS for both levels with a two-pass ECO on the extracted parasitics, the floorplan sized by area with both levels at 52% within 2 points, the pad ring at 17 pads an edge for the 68-lead flat pack, the clock tree across both levels, timing in normal operation and hold in every mode at both levels, the scan chains and their shift simulation on the R11 netlists, the pad list and bond diagram, the hand-off views target and the integration notes.

Open, each with its figure in `signoff/pending`:

- `retrack` DRC: the partition's own metal fill breaks the fill width and spacing rules (M2Fil.a1, M2Fil.b and the same on Metal3 to Metal5), while the density rules pass.
- `retrack` random RTL comparison: 35 differences in 64 runs from random start states, first in `solver.difference`; the register-file fix of commit cc7a57b did not remove them, and their cause was not found.
- `retrack` mutants: 25 of 30 over all modules (bar 26) and 12 of 20 in control with the chip bench alone (bar 14). The verification notes give the pin-level reason for each survivor.
- Top DRC: the chip's metal fill stands closer than 0.42 um to drawn metal at the partition's edges and in the pad ring (MnFil.c).
- Top LVS: one short between the pad ring's core supplies at two north bond pads, and faults where wires touch the I/O fillers' inner Metal1 on the east edge.
- Top, shift mode: `rg_data[0]` output setup -0.038 ns, and a port skew of 1.50 ns against 1.2 ns on the ADC capture flip-flops. Normal operation: the root buffer of the ADC clock's tree drives 16 loads against a limit of 8.
- Levels: the top's run cannot take the partition as judged while the partition does not pass.
- Flat timing: normal operation +0.07 ns of setup at slow and +0.04 ns of hold at fast, and every row of the budget sheet agrees but the tester's `rg_data[0]` in shift (9.96 ns against 10.0). 75 partition outputs and 1 input take more than their 2 ns port budget outside the partition (`fit_tau[1]` 5.15 ns).
- The sign-off command reads the bond pads' pins on TopMetal2 as signal wiring above Metal5 (`raintree:routing:top_layer`); that is a fault of the command, and the floorplan check's routing-layer test stands in for it.
- Both runs also fail `record`, because the new floorplan moved the die, core and wire length away from `runs/signoff.csv`, and no run with `--record` has been made since.
- Release 1.0, `make signoff` from a clean checkout on a release commit and `signoff run --release` on each level have not been run.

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
