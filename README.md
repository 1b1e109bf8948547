# raintree

raintree is the echo processor and range tracker of a Ka-band deramp radar altimeter, in IHP SG13G2 at 120 MHz. It captures deramped I and Q samples from the ADC, windows and transforms each echo with a 512-point FFT in block floating point, averages 4 to 128 power spectra into a waveform, fits the Brown model to the waveform by maximum likelihood in at most ten Newton steps, and sends the new range gate and gain on the range-gate port. Waveforms and fits leave on the result link, and configuration and tables arrive on the command link. The chip has 66 pads and 10 SRAMs and is built as two levels: the top `raintree` and the hardened retracker partition `retrack`.

<img src="runs/pictures/raintree_routed.png" alt="raintree routed, run R25" width="360">

**Release 1.3 with antenna diodes at the macros' pins: one open item, not signed off.** The partition `retrack` is signed off: its sign-off in run R25 ends `SIGNOFF PASS`. The top `raintree` ends `SIGNOFF OPEN`, and its one open item is a fault of the sign-off command, which counts the bond pads' pins on TopMetal2 as routing above Metal5. The project's own routing-layer check passes on the top's routed database in its place. The chip is therefore not signed off. Every project check passes on R25's final netlists, flat timing across both levels included. The release runs (`signoff run --release`) were not repeated on R25's layout; on release 1.3's (R23) the partition's passed and the top's failed on the open item alone.

Release 1.3 is commit 6e70fc8, built and signed off in run R23 with the same two verdicts. Since then the flow stands an antenna diode beside each signal input of the partition, each gate at the top that a partition output drives and each SRAM input at both levels (`flow/diodes.tcl`, commit 18f77da), since release 1.3's GDS had five nets over the antenna ratio across the partition's edge that neither the flow's nor the sign-off command's antenna check sees (design review, row L1). Commit 50effac buffers two long nets at the top whose slew then failed sign-off (run R24). The figures below come from run R25: `make -j 2 layout` and then `make -j 2 signoff JOBS=14 SIGNOFF_FLAGS=--record` at commit 50effac, from an empty build folder. The partition's sign-off failed twice on mutant 19 (see Open) and passed on its third invocation; the top's sign-off, the project's checks and `make workload-gates` then ran by hand with the same commands that `make signoff` gives (run record "Runs R24 and R25: antenna diodes at the macros' pins"). The kit's antenna deck, changed to count a diode or driver only from the metal that joins it, was run by hand on R25's top GDS: no gate over the ratio of 200 but one inside the partition at 206.1 (see Open). Later commits change only documents, the routed pictures and `runs/signoff.csv`, which holds R25's figures. `.ci/run` passed on a clean clone of commit 0b0740f with an empty HOME (1,330 s); the commit after it changes documents only.

Release 1.3 mends three faults of the core's RTL, each with a test of the chip bench or a sign-off check that fails on release 1.2:
- A gate that starts at the sample after the previous gate's last one now goes to its own half of the input buffer, and a gate that finds both halves taken, the echo just finished included, is dropped whole (`gates_back_to_back`).
- The range-gate port queues each update with its own gate and gain, so a `GATE` that meets a fit's update gives each update once, with its own values, in the order made (`gate_meets_fit`).
- The ADC receiver reset reaches `adc_clk` through a two-stage synchronizer and clears the receiver synchronously, so it can no longer update the echo count in part (sign-off's `crossings`, with the reset row naming `rst_n` alone).

The top is laid out from its own RTL again. Release 1.2's functional ECO (`flow/patch_cones.py`, `flow/raintree/patch/`, `designs/release-1.1/` and `designs/raintree_start.json`) stays in the tree, outside the build and CI, and runs at commit 401084b. CI's early sign-off of the top reads the synthesis of the RTL that ships, and `make signoff` runs the routing-layer check on each level's routed database. The partition's sources are release 1.2's; its layout has the diodes at its SRAM inputs since R24, and R25 rebuilt R24's netlist and DEF byte for byte.

## Targets and results

Sign-off figures are per corner with extracted parasitics and 5% OCV. The clock and flat figures come from the project's own scripts on the final netlists of R25, with sign-off's extraction of each level.

| Target | Limit | Measured (R25) | Source |
| --- | --- | --- | --- |
| Echo processing time | at most 6,000 cycles | 5,475 cycles on the RTL, 5,474 on both final netlists | bench `workload`, `make workload-gates` |
| Last sample to new gate on the pads | at most 24,000 cycles | 19,070 cycles (158.9 us at 120 MHz) on the RTL, 19,069 on both final netlists together | bench `workload`, `make workload-gates` |
| Bench runs | all pass | every run on RTL and on both final netlists (gatesim 24 of 24 at each level), each predictable fit on time at the pins, every change of `res_*` and `rg_*` at a launch edge in every reset, back-to-back gates and every outcome of a `GATE` against a fit's update | sign-off bench, gatesim |
| Coverage | 90% of lines and branches | 99.8% and 99.3% on the chip, 99.6% and 98.4% on `retrack` | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20; `retrack` 26 of 30 and 17 of 20 with its unit bench, and 14 of 20 in control with the chip bench alone, which a release counts (release 1.3's release run of the partition: 26 of 30 and 14 of 20) | sign-off mutants |
| Cells after synthesis | about 33,000 in all | 17,210 top and 49,361 `retrack` | synthesis |
| Setup at 120 MHz, slow corner | no violation | top +0.143 ns, `retrack` +0.059 ns, flat +0.059 ns; shift mode +0.651 ns at the top | sign-off slack, `make flat-timing` |
| Hold, every corner and mode | no violation | top +0.050 ns, `retrack` +0.048 ns, flat +0.050 ns (all at fast) | sign-off slack, `make flat-timing` |
| Clock insertion, pad to every register and SRAM | at most 3.5 ns | 3.308 ns at slow, 1.547 ns at fast | `make clock-tree` |
| Clock skew over the same pins | at most 0.6 ns | 0.507 ns at slow, 0.283 ns at fast | `make clock-tree` |
| Forwarded clocks against their data | 7.5 ns setup and 13.0 ns at the receiver | `res_clk` 12.93 ns and `rg_clk` 28.59 ns valid before the edge, 3.20 and 3.57 ns held after, at slow (12.73, 29.12, 3.47 and 3.60 ns at fast) | `make clock-tree` |
| Port registers' clock skew | at most 1.2 ns | 1.13 ns at the top (shift mode, slow) | sign-off clocks |
| Forwarded outputs and the changed units | no violation | at the output pins at least 4.49 ns of setup and 1.27 ns of hold at every corner; into the output registers at least +0.157 ns of setup at slow and +0.306 ns of hold at fast in the flow's constraints with `test_mode` free; into the range-gate queue +1.450 ns and +0.090 ns, into the ADC receiver and its clear +31.3 ns and +0.216 ns | `make ports` |
| Interface budgets and partition ports | flat timing agrees with the budget sheet | all rows agree; every partition port inside its budget (latest output 5.06 ns of 5.5, latest input 1.97 ns of 3.0) | `make flat-timing` |
| Scan chains | four, shifting | four of 1,565, 1,565, 1,565 and 1,566 flip-flops (1,563 to 1,564 traced), 500 or 501 patterns each, no mismatch, every flip-flop on a chain | `make scan-shift` |
| Signals on Metal1 to Metal5 | no signal above Metal5 | no signal wire or via above Metal5 on either level; the 50 signal pins on TopMetal2 all on their own pads | `make check_routing-raintree`, `make check_routing-retrack` (sign-off's check is open, see below) |
| Static IR drop | 2% top, 1% `retrack` | 0.218% top, 0.086% `retrack` | sign-off ir, `make figures` |
| DRC | no violation | both levels clean, the kit's extra rule decks included on `retrack` | sign-off drc |
| LVS | no violation | both levels clean | sign-off lvs |
| Utilization at the floorplan | 52% within 2 points | `retrack` 52.0% of its core, top 53.1% of its region (chip 48.4%, not held) | `make figures` |
| Die | square, at most 6.61 mm2 | 2,570.40 um (6.607 mm2), core 1,783.68 x 1,784.16 um, `retrack` 1,645.44 x 997.92 um | floorplan stage |
| Power | none given | 64.7 mW for the chip in the workload (18.1 mW of it in `retrack`) | sign-off power |
| Bonding | 68-lead flat pack, wires within the package's limits | every wire passes: longest 2,001 um, worst angle 34.0 degrees, closest pair 95.6 um (read on R15's pad list, which R25's pad ring keeps; not run again on R25) | `make bond-diagram` |

## What is closed and what is open

Closed: the specification with the exact fit length, fit timing, the forwarded outputs in every reset, back-to-back gates and the queued gate updates, the reference model, the RTL of both levels at full size, the testbench and the partition's unit bench with the fit timing checks, resets swept over every cycle of a record byte and a gate update, back-to-back gates and a `GATE` swept over a fit's update, coverage in CI, the four-state reset check, the constraints of both modes with the partition's port budgets, every crossing listed with a reason that holds for each path it covers, the flow from synthesis to GDS for both levels with the closure ECO on the extracted parasitics, the partition's abstract with its antenna areas, an antenna diode beside each macro pin that the router cannot judge, the floorplan sized by area with both levels at 52% within 2 points, the pad ring at 17 pads an edge for the 68-lead flat pack and its bond diagram, the clock tree across both levels, timing in both modes at both levels and flat, DRC and LVS of both levels, the routing layers of both routed levels by the project's own check, the partition's sign-off, the scan chains through every flip-flop and their shift simulation, the workload on the final netlists, the pad list, the hand-off views, the integration notes, and `make layout` with `make signoff` from an empty build folder at commit 50effac (R25), the partition's sign-off passing on its third invocation.

Open:

- **`raintree:routing:top_layer`** (in `signoff/pending`): the sign-off command reads the bond pads' pins on TopMetal2 of the 50 signal pads as signal wiring above Metal5, again on version 1.6d in R25. That is a fault of the command. `scripts/check_routing.py`, which `make signoff` runs on each level's routed database, stands in: in R25 it found no signal wire or via above Metal5 and the 50 pins on their own pads. The row keeps the top at `SIGNOFF OPEN` and fails the top's release run.
- **One-pass partition ECO:** its second pass crashes in OpenROAD (signal 11 in `GlobalRouter::addDirtyNet`); the partition signs off after the first.
- **Mutant 19 of the partition (weakness):** sign-off proves it equivalent under a fixed limit of 20 s of CPU time, which no setting changes, and the proof needs 15.6 to 20.7 s of it even with the machine to itself. When it stays undecided the partition counts 25 of 30 against the bar of 26. In R25 it stayed undecided in the first two of three invocations of the partition's sign-off, each alone on the machine, as in the first of two in R24. No test can catch another of the partition's survivors, since none of them changes a port of `retrack` (see the verification notes, Mutants), so the count has no margin. `make signoff` signs off one level at a time with nothing of its own beside it.
- **Hold chains on the command FIFO's read paths (weakness):** 200 chains (of 635 hold cells in the top, counted in R23) remain in the FIFO. They serve the shift mode's hold on those paths, which sign-off checks, but they are placed at the tree stage on placement parasitics.
- **Setup of the top at +0.143 ns:** the worst functional path at slow runs from the detector's `in_flight[2]` to the butterfly's `b_imag[3]`; the release of the chip reset's synchronizer to the falling-edge `res_data` registers, +0.089 ns in R23, has +0.223 ns. Both meet their limits with less margin than release 1.2's +0.177 ns.
- **Antenna ratio inside the partition (weakness):** on R25's top GDS the strict reading finds one gate over the technology LEF's ratio of 200: the input buffer `input4116` (`sg13g2_buf_1`) of the partition's pin `cfg_pivot_floor[13]`, at 206.1 up to Metal4, within the 220 that may stand. Its metal is the partition's own wire from the pin to the buffer, below the layer at which the top's diode joins the net, so only a diode inside the partition would lower it. The five nets of release 1.3 are below 200.
- **The strict antenna reading is not part of `make signoff` or CI:** the sign-off command's antenna check and the flow's `check_antennas` read the database, which holds neither the metal inside the macros nor the layer at which a driver inside them joins a net, and the kit's antenna deck counts a driver that only a higher metal joins. The deck changed to count a diode or driver only from the metal that joins it (command in the run record) takes about 36 minutes on the top's GDS, and was run by hand on R24's and R25's top GDS. It is not repeated by any make target, and no project script copies it.

## Using the repository

You need the tools of the build machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off and judges every check. Only a `SIGNOFF PASS` from it counts as signed off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model tests, the four-state reset check, bench, coverage and mutants through `signoff`, retrack's flow through detailed placement, the early sign-off of both levels, the floorplan check and the tests of the project's own scripts |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make layout` | builds both levels to GDS under `build/`, the partition first |
| `make ports` | setup and hold of the forwarded outputs and their registers, of the clear and launch paths, and into the ADC receiver and the range-gate queue, at each corner (`build/raintree/reports/ports.txt`) |
| `make signoff` | `make layout`, the full sign-off of the partition and then of the top, then the flow's routed timing, `make ports`, the scan shift simulation, the clock tree and flat timing scripts, the figures and the routing-layer check of both levels; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `make -j 2 signoff` builds both levels side by side and starts the sign-off runs, one at a time, once both stand to GDS. Start nothing else beside it, release runs and `make workload-gates` included |
| `make signoff-retrack`, `make signoff-raintree` | the sign-off of one level from what is built |
| `make timing-retrack`, `make timing-raintree` | the flow's routed timing of one level, one corner a session, with the capacitance read as sign-off reads it (`build/LEVEL/final/timing.txt`) |
| `make check_routing-retrack`, `make check_routing-raintree` | the routing-layer check of a routed level's final database (`scripts/check_routing.py`): no wire or via of a signal net above Metal5, and no signal pin there off its own pad; `make check_routing_test` runs it on the small cases in `tests/cases/check_floorplan` |
| `make partition-antennas` | the antenna check of the top's boundary nets to the partition, before the global router's repair and in the final layout, with the diodes on them |
| `make scan-shift`, `make clock-tree`, `make flat-timing`, `make figures` | the project's own checks on the final netlists and parasitics |
| `make pad-list PAD_DB=... PAD_RUN=...`, `make bond-diagram` | the hand-off pad list and bond diagram from a final database of the top (`doc/pads.rst`, `doc/bond.rst`) |
| `python3 tests/bench/run_bench.py` | runs the bench locally with Verilator |
| `make handoff`, `make handoff-test` | copies the integration views (GDS, LEF, Liberty, netlists, SPEF and SDC by corner) into `build/handoff` with a checksum list (see the integration notes) |
| `make workload-gates`, `make workload-gates-test` | runs the bench's workload on the final netlists of both levels with the kit's cell models in Verilator |

Make `build/` a link to a folder with room for the flow's databases before you start. The documents are in `doc/`: the plan (the specification), the interface, the design review, the budget sheet, verification and integration notes, the pad list and the bond diagram. Runs are recorded in `runs/`; `runs/signoff.csv` is the sign-off command's record of the main figures, which its `record` check compares against. It holds the figures of R25's sign-off runs of both levels, written by `--record`.
