# raintree

raintree is the echo processor and range tracker of a Ka-band deramp radar altimeter, in IHP SG13G2 at 120 MHz. It captures deramped I and Q samples from the ADC, windows and transforms each echo with a 512-point FFT in block floating point, averages 4 to 128 power spectra into a waveform, fits the Brown model to the waveform by maximum likelihood in at most ten Newton steps, and sends the new range gate and gain on the range-gate port. Waveforms and fits leave on the result link, and configuration and tables arrive on the command link. The chip has 66 pads and 10 SRAMs and is built as two levels: the top `raintree` and the hardened retracker partition `retrack`.

![raintree placed](runs/pictures/raintree_placed.png)

**Status: not signed off.** Both levels are synthesized and placed (see the table). Clock trees, routing, GDS and the full sign-off runs are still to come, so no figure here is a sign-off figure.

## Targets and results

The bench figures come from `signoff run signoff/raintree.toml --only lock,design,bench,mutants` on commit 86d7bcd, whose RTL is that of commit a4d6c2f. The layout figures are placed, not routed, and come from run P3 in `runs/README.rst` (flow of commit a9ff3bc, RTL of commit 568e5d8), at the slow corner with ideal clocks and placement parasitics.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Echo processing time | at most 6,000 cycles | 5,475 cycles | bench `workload` |
| Last sample to new gate on the pads | at most 24,000 cycles | 19,002 cycles (ten-step fits); 11,526 (four-step fits) | bench `workload` |
| FFT cycle count | at most 4,608 | 4,415 | assertion in `fft`, echo unit bench |
| Bench runs | all pass | 12 of 12 | `signoff ... --only bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff ... --only mutants` |
| Cells | about 33,000 in all | 65,556 after synthesis: 16,856 top (pads and macros included) and 48,700 `retrack` (3,713 buffers included) | run P3 |
| `LANES` | 2 to 4 | 2 | |
| Placed setup slack, slow corner, ideal clocks | about -0.42 ns or better | `retrack` -0.16 ns (TNS -2.62), `raintree` -0.28 ns (TNS -0.41); with the slow corner alone and the functional constraints, -0.14 ns and -0.05 ns | run P3; `runs/placement_first.rst` |
| Core utilization at start | 52% | `retrack` 53.9% of its core at the floorplan; the top 60.7% with the partition as one macro, which is 40.4% for the cells and SRAMs of both levels; 60.4% and 62.0% after scan and repair; die 2,722 um and core 1,935 um square | run P3 |
| Setup and hold at slow and fast with parasitics | no violation | not run | |
| Clock insertion 3.5 ns, skew 0.6 ns | | not run | |
| Static IR drop 2% top, 1% retrack | | not run | |
| DRC and LVS | no violation | not run | |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the reference model and its vectors, the RTL of both levels at full size, the self-checking top-level testbench with its twelve runs, the four-state reset check, the constraints of both modes, the budget sheet, and the flow through detailed placement on the designed floorplan.

Open: the clock trees, routing, GDS, lockup latches and a shift simulation of the four stitched scan chains, the flat pad-to-pad timing run, coverage, and every layout, timing and deck check of the sign-off command. The retracker is about twice the planned size at two lanes (see the plan, "Levels and units"), so the chip holds more cells than the requirements' estimate of 33,000. Fits of speckled waveforms at four looks often fail (tests/cases/README.rst, "Known misses").

## Using the repository

You need the tools of the build machine: Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off and judges every check. Only a `SIGNOFF PASS` from it counts as signed off.

| Command | What it does |
| --- | --- |
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | model tests, the four-state reset check, bench and mutants through `signoff`, retrack's flow through global placement, the early sign-off of both levels and the floorplan check |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make place` | synthesizes and places both levels under `build/` |
| `python3 tests/bench/run_bench.py` | runs the bench locally with Verilator |

Make `build/` a link to a folder with room for the flow's databases before you start. The documents are in `doc/`: the plan (the specification), the interface, the design review, the budget sheet, verification and integration notes. Runs are recorded in `runs/`.
