# raintree

raintree is the echo processor and range tracker of a Ka-band deramp radar altimeter, in IHP SG13G2 at 120 MHz. It captures deramped I and Q samples from the ADC, windows and transforms each echo with a 512-point FFT in block floating point, averages 4 to 128 power spectra into a waveform, fits the Brown model to the waveform by maximum likelihood in at most ten Newton steps, and sends the new range gate and gain on the range-gate port. Waveforms and fits leave on the result link, and configuration and tables arrive on the command link. The chip has 66 pads and 10 SRAMs and is built as two levels: the top `raintree` and the hardened retracker partition `retrack`.

<img src="runs/pictures/raintree_routed.png" alt="raintree routed, run R14 (R15 is the same layout)" width="360">

**Release 1.0: a hand-off with open items, not signed off at the release bars.** The partition `retrack` is signed off: its sign-off ends `SIGNOFF PASS`. The top `raintree` ends `SIGNOFF OPEN`, and its one open item is a fault of the sign-off command, which counts the bond pads' pins on TopMetal2 as routing above Metal5. The chip is therefore not signed off. `signoff run --release` fails on both levels: on the top for that open item, and on the partition because the chip bench alone catches 13 of its 20 control mutants against a bar of 14. Every project check passes on the final netlists, flat timing across both levels included.

Release 1.0 is commit 20b5617. Its figures below come from run R15, which is one uninterrupted `make -j 2 signoff JOBS=7` in a fresh clone of that commit, started from an empty build folder. It took 1 h 40 min and exited 0. It was followed in the same checkout by `make workload-gates`, `make handoff` and `signoff run --release` on each level. The runs records describe it under "Release run R15". R15 rebuilt the netlists and DEFs of run R14 (RTL of commit 8bc46f4, flow of commit 725d791 for the partition and 13d15a8 for the top) byte for byte, and every sign-off figure is the same. CI passed on commit 20b5617 when it landed. Later commits change only documents, the pad list's and bond diagram's source line, and the runs records, and they add the stricter antenna script. No input of the layout or of sign-off has changed since.

## Targets and results

Sign-off figures are per corner with extracted parasitics and 5% OCV. The clock and flat figures come from the project's own scripts on the final netlists of R15, with sign-off's extraction of each level.

| Target | Limit | Measured (R15) | Source |
| --- | --- | --- | --- |
| Echo processing time | at most 6,000 cycles | 5,475 cycles on the RTL, 5,474 on both final netlists | bench `workload`, `make workload-gates` |
| Last sample to new gate on the pads | at most 24,000 cycles | 19,070 cycles (158.9 us at 120 MHz) on the RTL, 19,069 on both final netlists together | bench `workload`, `make workload-gates` |
| Bench runs | all pass | every run on RTL and on both final netlists (gatesim 24 of 24 at each level) | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% and 99.3% on the chip, 99.6% and 98.4% on `retrack` | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20; `retrack` 26 of 30 and 16 of 20 with its unit bench, 13 of 20 in control with the chip bench alone, which a release counts | sign-off mutants |
| Cells after synthesis | about 33,000 in all | 16,833 top and 49,361 `retrack` | synthesis |
| Setup at 120 MHz, slow corner | no violation | top +0.139 ns, `retrack` +0.043 ns, flat +0.04 ns; shift mode +0.795 ns at the top | sign-off slack, `make flat-timing` |
| Hold, every corner and mode | no violation | top +0.051 ns, `retrack` +0.029 ns, flat +0.03 ns (all at fast) | sign-off slack, `make flat-timing` |
| Clock insertion, pad to every register and SRAM | at most 3.5 ns | 3.28 ns at slow, 1.49 ns at fast | `make clock-tree` |
| Clock skew over the same pins | at most 0.6 ns | 0.47 ns at slow, 0.26 ns at fast | `make clock-tree` |
| Forwarded clocks against their data | 7.5 ns setup and 13.0 ns at the receiver | `res_clk` 13.30 ns and `rg_clk` 28.70 ns valid before the edge, 2.83 and 3.58 ns held after, at slow | `make clock-tree` |
| Port registers' clock skew | at most 1.2 ns | 0.66 ns at the top | sign-off clocks |
| Interface budgets and partition ports | flat timing agrees with the budget sheet | all 46 rows agree; every partition port inside its budget (latest output 4.92 ns of 5.5, latest input 2.29 ns of 3.0) | `make flat-timing` |
| Scan chains | four, shifting | four of 1,549 and 1,550 flip-flops (1,547 and 1,548 traced), 500 patterns each, no mismatch | `make scan-shift` |
| Static IR drop | 2% top, 1% `retrack` | 0.235% top, 0.085% `retrack` | sign-off ir, `make figures` |
| DRC | no violation | both levels clean, the kit's extra rule decks included on `retrack` | sign-off drc |
| LVS | no violation | both levels clean | sign-off lvs |
| Utilization at the floorplan | 52% within 2 points | `retrack` 52.0% of its core, top 52.9% of its region (chip 48.3%, not held) | `make figures` |
| Die | square, at most 6.61 mm2 | 2,570.40 um (6.607 mm2), core 1,780.80 x 1,784.16 um, `retrack` 1,645.44 x 997.92 um | floorplan stage |
| Power | none given | 64.2 mW for the chip in the workload (18.0 mW of it in `retrack`) | sign-off power |
| Bonding | 68-lead flat pack, wires within the package's limits | every wire passes: longest 2,001 um, worst angle 34.0 degrees, closest pair 95.6 um | `make bond-diagram` |

## What is closed and what is open

Closed: the specification, the reference model, the RTL of both levels at full size, the testbench and the partition's unit bench, coverage in CI, the four-state reset check, the constraints of both modes with the partition's port budgets, the flow from synthesis to GDS for both levels with the ECO on the extracted parasitics, the floorplan sized by area with both levels at 52% within 2 points, the pad ring at 17 pads an edge for the 68-lead flat pack and its bond diagram, the clock tree across both levels, timing in both modes at both levels and flat, DRC and LVS of both levels, the partition's sign-off, the scan chains and their shift simulation, the workload on the final netlists, the pad list, the hand-off views, the integration notes, and one uninterrupted `make signoff` from an empty build folder on the release commit (R15).

Open:

- **`raintree:routing:top_layer`** (in `signoff/pending`): the sign-off command reads the bond pads' pins on TopMetal2 of the 50 signal pads as signal wiring above Metal5, again on version 1.6d in runs R14 and R15, and in a separate retry of the routing check alone. No signal wire of the router lies above Metal5. That is a fault of the command, and the floorplan check's routing-layer test stands in for it. It keeps the top at `SIGNOFF OPEN` and fails the top's release run.
- **Release bar for the partition's control mutants:** a release counts the chip bench alone, which caught 13 of the partition's 20 control mutants against a bar of 14, so the partition's release runs of R14 and R15 ended `SIGNOFF FAIL`. Since release 1.0 the chip bench times every fit at the pins against the exact figures of the specification, and a release run of the partition on the sources alone (`build/rel-g1`, without the layout) counts 14 of 20 and passes the mutants check. A full release run on the layout has not been made since. The verification notes trace each survivor to the pins.
- **One-pass partition ECO:** its second pass crashes in OpenROAD (signal 11 in `GlobalRouter::addDirtyNet`); the partition signs off after the first.
- **Antennas across the partition's edge (weakness, not a sign-off item):** the sign-off command's antenna check passes on both levels. The stricter reading of `make antenna-strict` finds 9 gates on 4 nets of the chip above the kit's cumulative ratio of 200, between 200.06 and 204.07. All are within the 220 that the script allows for that reading. No diode was added.

## Using the repository

You need the tools of the build machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off and judges every check. Only a `SIGNOFF PASS` from it counts as signed off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model tests, the four-state reset check, bench, coverage and mutants through `signoff`, retrack's flow through detailed placement, the early sign-off of both levels, the floorplan check and the tests of the project's own scripts |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make layout` | builds both levels to GDS under `build/`, the partition first |
| `make signoff` | `make layout`, the full sign-off of the partition and then of the top, then the scan shift simulation, the clock tree and flat timing scripts and the figures; `make -j 2 signoff JOBS=7` builds the top beside the partition's sign-off |
| `make signoff-retrack`, `make signoff-raintree` | the sign-off of one level from what is built |
| `make scan-shift`, `make clock-tree`, `make flat-timing`, `make figures` | the project's own checks on the final netlists and parasitics |
| `make pad-list PAD_DB=... PAD_RUN=...`, `make bond-diagram` | the hand-off pad list and bond diagram from a final database of the top (`doc/pads.rst`, `doc/bond.rst`) |
| `python3 tests/bench/run_bench.py` | runs the bench locally with Verilator |
| `make handoff`, `make handoff-test` | copies the integration views (GDS, LEF, Liberty, netlists, SPEF and SDC by corner) into `build/handoff` with a checksum list (see the integration notes) |
| `make workload-gates`, `make workload-gates-test` | runs the bench's workload on the final netlists of both levels with the kit's cell models in Verilator |

Make `build/` a link to a folder with room for the flow's databases before you start. The documents are in `doc/`: the plan (the specification), the interface, the design review, the budget sheet, verification and integration notes, the pad list and the bond diagram. Runs are recorded in `runs/`; `runs/signoff.csv` is the sign-off command's record of the main figures, written by its `--record` runs on R14, which releases and CI compare against. R15's figures equal them.
