# raintree

raintree is the echo processor and range tracker of a Ka-band deramp radar altimeter, in IHP SG13G2 at 120 MHz. It captures deramped I and Q samples from the ADC, windows and transforms each echo with a 512-point FFT in block floating point, averages 4 to 128 power spectra into a waveform, fits the Brown model to the waveform by maximum likelihood in at most ten Newton steps, and sends the new range gate and gain on the range-gate port. Waveforms and fits leave on the result link, and configuration and tables arrive on the command link. The chip has 66 pads and 10 SRAMs and is built as two levels: the top `raintree` and the hardened retracker partition `retrack`.

<img src="runs/pictures/raintree_routed.png" alt="raintree routed, run R20" width="360">

**Release 1.2: a hand-off with one open item, not signed off.** The partition `retrack` is signed off: its sign-off ends `SIGNOFF PASS`, and so does its release run (`signoff run --release`). The patched top `raintree` ends `SIGNOFF OPEN`, and its one open item is a fault of the sign-off command, which counts the bond pads' pins on TopMetal2 as routing above Metal5. `frozen`, `equiv`, `rtl` and the ECO's goals pass on the patched top. The top's release run fails on the open item alone. The chip is therefore not signed off. Every project check passes on the final netlists, flat timing across both levels included.

Release 1.2 is commit 401084b. Its figures below come from run R20, one `make -j 2 signoff JOBS=14 SIGNOFF_FLAGS=--record` in a fresh clone of commit 401084b, started from an empty build folder, followed in the same checkout by `signoff run --release` on each level, `make workload-gates` and `make handoff` (see "Release runs R19 and R20" in the runs records). The run took 7,300 s, and the start's final netlist and DEF have R18's SHA-256 checksums (`ed14739c...` and `64ce3721...`). `.ci/run` passed on a clean clone of commit 401084b with an empty HOME (1,266 s). Later commits change only documents, the routed picture, the runs records and `runs/signoff.csv`.

Release 1.2 differs from release 1.1 in the top's result link and range-gate port. Their output registers now load only at their launch edges, and a datapath reset reaches them as a clear taken there, so no pin changes inside the board's window in a reset (the interface, "Outputs in a reset"). A flag beside the `rg_*` registers marks the gate update's last word, so the chip counts an update that the board received whole. The change reaches release 1.1's routed top as a functional ECO (`flow/raintree/patch`): the new RTL is synthesized alone, the fan-in cones of 23 output and handshake registers and one new register are copied into the final database, and nothing else of the top is placed or routed again. The top's layout is built first from release 1.1's sources (`designs/release-1.1`, `designs/raintree_start.json`), so `make gds-raintree` still builds release 1.1's top from this checkout, and its final netlist and DEF carry R18's checksums. The partition is release 1.1's, unchanged. `make signoff` now signs off one level at a time with nothing of its own beside it, and `runs/signoff.csv` holds R20's figures.

## Targets and results

Sign-off figures are per corner with extracted parasitics and 5% OCV. The clock and flat figures come from the project's own scripts on the final netlists of R20 (the patched top and the partition), with sign-off's extraction of each level.

| Target | Limit | Measured (R20) | Source |
| --- | --- | --- | --- |
| Echo processing time | at most 6,000 cycles | 5,475 cycles on the RTL, 5,474 on both final netlists | bench `workload`, `make workload-gates` |
| Last sample to new gate on the pads | at most 24,000 cycles | 19,070 cycles (158.9 us at 120 MHz) on the RTL, 19,069 on both final netlists together | bench `workload`, `make workload-gates` |
| Bench runs | all pass | every run on RTL and on both final netlists (gatesim 24 of 24 at each level), each predictable fit on time at the pins, every change of `res_*` and `rg_*` at a launch edge in every reset | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% and 99.3% on the chip, 99.6% and 98.4% on `retrack` | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20 (the draw of the new RTL); `retrack` 26 of 30 and 17 of 20 with its unit bench, 26 of 30 and 14 of 20 with the chip bench alone, which a release counts | sign-off mutants, partition's release run |
| Cells after synthesis | about 33,000 in all | 16,874 top (new RTL) and 49,361 `retrack` | synthesis |
| Setup at 120 MHz, slow corner | no violation | top +0.177 ns, `retrack` +0.043 ns, flat +0.04 ns; shift mode +0.808 ns at the top | sign-off slack, `make flat-timing` |
| Hold, every corner and mode | no violation | top +0.051 ns, `retrack` +0.029 ns, flat +0.03 ns (all at fast) | sign-off slack, `make flat-timing` |
| Clock insertion, pad to every register and SRAM | at most 3.5 ns | 3.250 ns at slow, 1.506 ns at fast | `make clock-tree` |
| Clock skew over the same pins | at most 0.6 ns | 0.456 ns at slow, 0.269 ns at fast | `make clock-tree` |
| Forwarded clocks against their data | 7.5 ns setup and 13.0 ns at the receiver | `res_clk` 13.30 ns and `rg_clk` 28.82 ns valid before the edge, 2.83 and 3.49 ns held after, at slow (12.87, 29.14, 3.34 and 3.58 ns at fast) | `make clock-tree` |
| Port registers' clock skew | at most 1.2 ns | 1.09 ns at the top (0.66 ns in release 1.0) | sign-off clocks |
| Forwarded outputs after the ECO | no violation | output registers' D pins +0.001 ns setup at slow in the flow's report with `test_mode` free (at least +0.177 ns in sign-off's functional mode), +0.30 ns hold at fast; at the output pins at least 4.82 ns of setup and 0.98 ns of hold at every corner (4.79 and 1.05 ns in release 1.1), no pin moving by more than 0.2 ns | `make ports`, sign-off slack |
| ECO size | at most 100 cells added, no start cell moved | 97 added, 21 removed, none resized or moved, 284 nets rerouted (11 diodes and 5 fill cells not counted) | sign-off frozen and goals |
| Interface budgets and partition ports | flat timing agrees with the budget sheet | all rows agree; every partition port inside its budget (latest output 4.88 ns of 5.5, latest input 2.32 ns of 3.0) | `make flat-timing` |
| Scan chains | four, shifting | four of 1,549 and 1,550 flip-flops (1,547 and 1,548 traced), 500 patterns each, no mismatch; the ECO's `last_word` listed off the chains | `make scan-shift` |
| Static IR drop | 2% top, 1% `retrack` | 0.238% top, 0.085% `retrack` | sign-off ir, `make figures` |
| DRC | no violation | both levels clean, the kit's extra rule decks included on `retrack` | sign-off drc |
| LVS | no violation | both levels clean | sign-off lvs |
| Utilization at the floorplan | 52% within 2 points | `retrack` 52.0% of its core, top 52.9% of its region (chip 48.3%, not held) | `make figures` |
| Die | square, at most 6.61 mm2 | 2,570.40 um (6.607 mm2), core 1,780.80 x 1,784.16 um, `retrack` 1,645.44 x 997.92 um | floorplan stage |
| Power | none given | 64.3 mW for the chip in the workload (18.0 mW of it in `retrack`) | sign-off power |
| Bonding | 68-lead flat pack, wires within the package's limits | every wire passes: longest 2,001 um, worst angle 34.0 degrees, closest pair 95.6 um | `make bond-diagram` |

## What is closed and what is open

Closed: the specification with the exact fit length, fit timing and the forwarded outputs in every reset, the reference model, the RTL of both levels at full size, the testbench and the partition's unit bench with the fit timing checks and resets swept over every cycle of a record byte and a gate update, coverage in CI, the four-state reset check, the constraints of both modes with the partition's port budgets, the flow from synthesis to GDS for both levels with the closure ECO on the extracted parasitics, the functional ECO on release 1.1's routed top, the partition's abstract with its antenna areas, the floorplan sized by area with both levels at 52% within 2 points, the pad ring at 17 pads an edge for the 68-lead flat pack and its bond diagram, the clock tree across both levels, timing in both modes at both levels and flat, DRC and LVS of both levels, the partition's sign-off and its release run, the scan chains and their shift simulation, the workload on the final netlists, the pad list, the hand-off views, the integration notes, and release 1.2's `make signoff` from an empty build folder (R20).

Open:

- **`raintree:routing:top_layer`** (in `signoff/pending`): the sign-off command reads the bond pads' pins on TopMetal2 of the 50 signal pads as signal wiring above Metal5, again on version 1.6d in R20. No signal wire of the router lies above Metal5. That is a fault of the command, and `scripts/check_routing.py`, which `make signoff` runs on the top's routed and patched databases, stands in for it. It keeps the top at `SIGNOFF OPEN` and fails the top's release run.
- **One-pass partition ECO:** its second pass crashes in OpenROAD (signal 11 in `GlobalRouter::addDirtyNet`); the partition signs off after the first.
- **Mutant 19 of the partition (weakness):** sign-off proves it equivalent under a fixed limit of 20 s of CPU time, which no setting changes, and the proof needs 15.6 to 20.7 s of it even with the machine to itself. When it stays undecided the partition counts 25 of 30 against the bar of 26. No test can catch another of the partition's survivors, since none of them changes a port of `retrack` (see the verification notes, Mutants), so the count has no margin. `make signoff` signs off one level at a time with nothing of its own beside it.
- **Hold chains on the command FIFO's read paths (weakness):** 171 chains remain in the FIFO. They serve the shift mode's hold on those paths, which sign-off checks, but they are placed at the tree stage on placement parasitics, and a run without them passed routed hold there (R16).
- **`last_word` off the scan chains (weakness):** the ECO's one new register is a plain flip-flop, since a place on a chain would rewire a kept register's scan input. A scan test leaves its D and Q pins and the gates of its own D input untested; the chip bench covers its function (see the verification notes, Flip-flop off the chains).
- **The ECO's margins:** the patch adds 97 cells against its bound of 100. In the flow's report, with `test_mode` free, the reset flag reaches the `rg_data[7]` register with +0.001 ns at slow through the test-mode multiplexer of the synchronized reset; sign-off's functional mode holds that multiplexer still and finds no path under +0.177 ns. The detailed router moved five clock trunks beside the new cells, which the patch routes again whole; insertion and skew stay at 3.250 and 0.456 ns against 3.5 and 0.6.

## Using the repository

You need the tools of the build machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off and judges every check. Only a `SIGNOFF PASS` from it counts as signed off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model tests, the four-state reset check, bench, coverage and mutants through `signoff`, retrack's flow through detailed placement, the early sign-off of both levels, the floorplan check and the tests of the project's own scripts |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make layout` | builds both levels to GDS under `build/`, the partition first, and the top's functional ECO on release 1.1's routed top |
| `make patch` | the functional ECO alone: synthesizes the RTL, copies the changed registers' cones into the top's final database and writes the patched top to `build/raintree/patch/` (database, netlist, DEF, parasitics, GDS) |
| `make ports` | setup and hold of the forwarded outputs and their registers, and of the clear and launch paths, before and after the ECO at each corner (`build/raintree/reports/ports.txt`) |
| `make signoff` | `make layout`, the full sign-off of the partition and then of the patched top, then the flow's routed timing, `make ports`, the scan shift simulation, the clock tree and flat timing scripts, the figures and the routing-layer check of both levels; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `make -j 2 signoff` builds both levels side by side and starts the sign-off runs, one at a time, once both stand to GDS. Start nothing else beside it, release runs and `make workload-gates` included |
| `make signoff-retrack`, `make signoff-raintree` | the sign-off of one level from what is built |
| `make timing-retrack`, `make timing-raintree` | the flow's routed timing of one level, one corner a session, with the capacitance read as sign-off reads it (`build/LEVEL/final/timing.txt`) |
| `make check_routing-retrack`, `make check_routing-raintree` | the routing-layer check of a routed level (`scripts/check_routing.py`), on the top's final and patched databases: no wire or via of a signal net above Metal5, and no signal pin there off its own pad; `make check_routing_test` runs it on the small cases in `tests/cases/check_floorplan` |
| `make partition-antennas` | the antenna check of the top's boundary nets to the partition, before the global router's repair and in the final layout, with the diodes on them |
| `make scan-shift`, `make clock-tree`, `make flat-timing`, `make figures` | the project's own checks on the final netlists and parasitics |
| `make pad-list PAD_DB=... PAD_RUN=...`, `make bond-diagram` | the hand-off pad list and bond diagram from a final database of the top (`doc/pads.rst`, `doc/bond.rst`) |
| `python3 tests/bench/run_bench.py` | runs the bench locally with Verilator |
| `make handoff`, `make handoff-test` | copies the integration views (GDS, LEF, Liberty, netlists, SPEF and SDC by corner) into `build/handoff` with a checksum list (see the integration notes) |
| `make workload-gates`, `make workload-gates-test` | runs the bench's workload on the final netlists of both levels with the kit's cell models in Verilator |

Make `build/` a link to a folder with room for the flow's databases before you start. The documents are in `doc/`: the plan (the specification), the interface, the design review, the budget sheet, verification and integration notes, the pad list and the bond diagram. Runs are recorded in `runs/`; `runs/signoff.csv` is the sign-off command's record of the main figures, which its `record` check compares against. It holds the figures of R20's sign-off runs of both levels (release 1.2), written by `--record`; up to release 1.1 it held R14's.
