Design review
=============

The plan of raintree was reviewed twice before any RTL was written, against the requirements alone. Each review worked concrete cases through the plan step by step (area and pad counts against the floorplan, timing budgets across boundaries and corners, the clock, reset and test plans, and the design's own hazards) and kept only faults that a case could show. Rows R1 to R12 come from the review of the first plan. Rows S1 to S4 come from the review of the revised plan, and two of them replace an earlier fix (S1 replaces the fix of R7, S3 the gain rule of R4). Every fix below is in the specification now.

Severity is high where the chip would give wrong results in normal operation or could not be built, medium where a reachable case would give wrong results or lose throughput, and low where a budget was wrong without a functional fault.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix in the specification
     - Covered by
   * - R1
     - high
     - A reset of ``adc_rx`` alone took its Gray echo count from 5 to 0 while the FFT's read count stayed at 5. Three bits changed at once, and the FFT could then transform phantom echoes while ``adc_rx`` overwrote the half being read. A datapath reset alone failed the same way from the read side.
     - Only ``rst_n`` resets the echo counts, the command FIFO pointers and their synchronizers. An ADC receiver reset drops the echo in progress without advancing the count, and the end of a datapath reset loads the read count from the synchronized write count (raintree interface, Resets).
     - ``reset_adc``, ``reset_datapath``, ``reset_chip``
   * - R2
     - high
     - In shift, the reset synchronizers and the command reset bits were on the chains. A 0 shifted into the last stage of a synchronizer cleared its domain in mid-shift, and every chain unloaded zeros.
     - In test mode every domain reset follows ``rst_n`` directly and the command resets are masked. ``rst_n`` is held high during shift (raintree interface, Resets).
     - ``test_mode`` for the masked command resets, and the scan shift simulation of every chain on the final netlist of the full sign-off run of each level (listed miss until it passes)
   * - R3
     - medium
     - A twiddle load takes about 9,800 cycles and an erf load about 19,700, while the FFT and the fit hold those tables most of the time. Words refused during a job had no way back to the host, and the units ran on mixed tables.
     - A table is written only after its owner has finished its job and granted a reservation (raintree interface, Table loads).
     - ``table_reload``, ``commands``
   * - R4
     - medium
     - A zero waveform gave zero amplitude and noise, a singular 3x3 system and divisions by zero, yet the epoch still went to ``track`` and moved the gate off the echo for good. Ten steps without convergence ended the same way.
     - A fit ends with status 1, 2 or 3 on a pivot below ``PIVOT_FLOOR``, a step out of bounds or ten steps without convergence (raintree plan, Update and ending). After a failed fit the delay is kept, and ``ACQ_FAILS`` failures in a row step it by ``ACQ_STEP`` (raintree interface, Range and gain loop). The gain rule is that of S3.
     - ``fits``, and the ten-step fits of ``workload``
   * - R5
     - medium
     - A full-scale tone through the window reaches about 2^36 in one bin after alignment and 2^43 after 128 echoes, which wraps a 32-bit word. A fixed shift that prevents this rounds one ADC LSB of noise to 0 in every echo.
     - Each bin is a saturating floating-point word with a 6-bit exponent and a 26-bit mantissa, and the detector adds in that format (raintree plan, Detection and averaging).
     - ``tone``, ``noise``
   * - R6
     - medium
     - A fixed even/odd split of the fitted buffer gave ``retrack`` half the cycles. At three lanes an iteration took 1,024 cycles instead of 683, and at four lanes ``res_tx`` got no read during a pass.
     - ``retrack`` is served on every cycle that it asks for. ``res_tx`` reads in the free cycles and holds ``res_valid`` low while it waits (raintree interface, Result link and Meeting requests).
     - ``workload``, which compares every result byte while the retracker reads the same buffer. At ``LANES`` = 2 the retracker leaves every second cycle free, so ``res_valid`` never falls inside a record and the wait is a listed miss
   * - R7
     - medium
     - At one echo every 6,000 cycles and four echoes a period, the new gate reached the pads during the next period. That waveform mixed two gate delays, and ``track`` corrected the same error twice.
     - A period closes early at a gate change, is flagged ``closed_early`` and is not fitted. The point at which it closes was moved by S1 (raintree interface, Range-gate port).
     - ``gate_timing``, ``workload``
   * - R8
     - low
     - With the bank chosen by the even/odd address, both words of 2,048 of the 2,304 butterflies fell in one bank, and a butterfly could not read in one cycle and write in the next. The FFT was also budgeted at 4,700 cycles against the 4,608 required.
     - The bank is the XOR of address bits 8 to 0, and stage 1 writes both outputs of one butterfly a cycle (raintree plan, Cycle budgets).
     - FFT cycle-count assertion in the RTL, ``workload``
   * - R9
     - high
     - ``retrack`` placed against the north and east core edges left no room beside it for 8 of the 10 north signal pads, and none on the east edge for its I/O supply pair.
     - ``retrack`` stands about 70 um clear of the north and east core edges, and the nets of the pads over it run in that channel (raintree plan, Floorplan).
     - the floorplan check of each placed level in CI, and the full sign-off run of each level (listed miss until it passes)
   * - R10
     - high
     - ``retrack`` filled 66% of a 1,000 x 900 um outline with cells and SRAMs. With the halos its cells sat at about 76% before the clock tree and repair added 15 to 20%, and at four lanes it overflowed.
     - The partition is sized at 52% like the rest of the core, about 1,040 x 1,030 um at two lanes, and more lanes need a larger core (Interface budgets, Core and die).
     - the cell counts of the first synthesis (raintree plan, Size), the floorplan check of each placed level in CI, and the full sign-off run of each level (listed miss until it passes)
   * - R11
     - high
     - ``res_*`` launched on the rising edge of ``clk`` left 0.09 ns of setup against 7.5 ns into 10 pF. Launched with the forwarded clock's edge, they failed hold by about 0.5 ns.
     - ``res_*`` and ``rg_*`` leave from flip-flops on the falling edge of ``clk``, through the same 16 mA pad as their clock, and sit with the dividers at the pads (raintree plan, Clocks, and Interface budgets, Forwarded outputs).
     - ``res_setup_window``, ``res_hold_window``, ``rg_setup_window`` and ``rg_hold_window`` in every bench run, which show that the outputs change only at the launch edge that the multicycle paths assume, in a datapath reset too. Timing of ``res_*`` and ``rg_*`` at both corners and the flat pad-to-pad timing in the full sign-off run of each level (listed miss until it passes)
   * - R12
     - low
     - The input clock path through the pad, the test clock mux and the tree is about 1 ns longer than the data path. ``cmd_*`` failed hold by about 0.8 ns at a ``-min`` of 0, and the ADC's falling-edge capture kept only about 0.3 ns of its 2 ns hold.
     - Delay on ``cmd_*`` data is allotted, and ``adc_rx`` writes ``ibuf`` one register stage after its capture flip-flops (Interface budgets, Input hold).
     - every bench run, which drives ``adc_*`` and ``cmd_*`` only inside their budgeted windows. Hold of ``cmd_*`` and ``adc_*`` at both corners and the flat pad-to-pad timing in the full sign-off run of each level (listed miss until it passes)
   * - S1
     - high
     - Closing a period at the ``prf_sync`` pulse put an echo of the old gate, still in the FFT at that pulse, into the first waveform of the new gate.
     - Each echo is tagged at capture with the gate generation, and the period closes when the first echo with a new tag reaches the detector (raintree interface, Range-gate port).
     - ``gate_timing``, ``workload``
   * - S2
     - high
     - A table packet that arrived during a fit had nowhere to go. The command link has no flow control, and about 360 words arrive during one fit.
     - A load is ``RESERVE``, a wait for ``status``, ``TABLE`` and ``RELEASE``. A ``TABLE`` packet without a grant writes nothing and sets ``table_refused`` (raintree interface, Table loads).
     - ``commands``, ``table_reload``
   * - S3
     - medium
     - Raising the gain after every failed fit drove a saturated receiver deeper into saturation, and the loop could not acquire the echo again.
     - Every waveform carries a clipped flag. After a failed fit the gain falls if the period clipped and rises only if the waveform exponent is below ``AGC_TARGET`` (raintree interface, Range and gain loop).
     - ``tone``, ``fits``
   * - S4
     - medium
     - "I on the rising edge" did not say whether the ADC launches I or the chip captures it on that edge, so the capture edges, the sample pairing and the constraints could each be built either way.
     - The ADC launches I on the rising edge and Q on the falling edge, the chip captures each on the opposite edge, and a sample is an I with the Q launched 20 ns after it (raintree interface, ADC link).
     - every bench run, since the bench drives the launch edges with the budgeted windows, and timing of ``adc_*`` in the full sign-off run of each level (listed miss until it passes)

The twelve bench runs named here pass on the RTL of commit 4f46178 under sign-off's bench, coverage and mutant checks, and the FFT cycle-count assertion and the four output window assertions hold in every run. The floorplan check passes on the placed partition of run P3. The full sign-off run of each level has been made on the routed layouts of the second pass (runs R8 and R9) and has not passed, so every row that names it stays a listed miss, with its open items in ``signoff/pending``. On the final netlists of R8 and R9 the clock tree meets the specification's insertion and skew limits, the forwarded clocks meet their receivers' windows, and the flat pad-to-pad run meets setup but misses hold by 0.11 ns on one path into an SRAM (the verification notes and the budget sheet give the figures). The scan shift simulation passed on the netlists of the first pass and has not been rerun. The budgets in Interface budgets are computed from the kit's views and assumed board figures and are not a timing run.

Review of the first full pass
-----------------------------

The first full pass (runs R8 to R10) was read case by case from its routed pictures, flow scripts and sign-off reports. Rows C1 to C10 are its findings. The new floorplan that C1 to C3 called for was then reviewed against the requirements and the plan's Floorplan section alone, working concrete cases through it (pad rows against the new die, the tree from the south-west clock pad to every SRAM and the partition, and port budgets across the boundary). Rows F1 to F8 are that review's findings that called for a change or a statement. Its other cases held: every edge's pads fit, the channels carry their nets, the partition's port groups have under 0.9 mm of wire at the top, and the latency holds at ``LANES`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - The top core was 1,935.4 um, set by the west SRAM column, and both levels' cells and SRAMs filled 40.7% of it. The floorplan check and the utilization script passed any figure below the target, so neither could fail on an oversized die.
     - Each level is sized by area at 52% (Floorplan), and both scripts hold each level to 52% within 2 points on both sides. Each is seen to fail on an oversized and an undersized core.
     - ``check_floorplan_core_test`` and ``figures-test`` in CI, and the floorplan of run R11
   * - C2
     - high
     - ``wave0`` and ``wave1`` stood in the west column, far from the partition's pins, so 47 partition outputs and 1 input took more than 2 ns outside it and ``wave_addr[0]`` missed slew.
     - The waveform buffers stand under the partition with their pins facing its waveform pins across a 140 um band, and every partition pin faces the logic it talks to (Floorplan). That cut the top's share but left 78 outputs over 2 ns in R13, because the fit results and ``wave_req`` run through logic at the top (up to 4.95 ns) while the partition's registered outputs took at most 2.07 ns inside. The port budget is now split as the structure needs: 5.5 ns outside for outputs and 3.0 ns for inputs, with outputs held 0.2 ns past the mean clock arrival (Interface budgets, Partition boundary).
     - run R11 (slew in the top's sign-off), and run R14 (flat timing: every boundary path inside its budget, latest output 4.92 ns, latest input 2.29 ns)
   * - C3
     - high
     - Regions south and east of the partition and north-west of ``wave1`` held almost no cells, while the band beside the SRAM column was packed.
     - The partition is wide and low along the north edge, and the top's SRAMs stand in two rows below it (Floorplan). Rows F1 to F8 are the review of this floorplan.
     - the routed picture of run R11
   * - C4
     - high
     - The ECO's repair read no parasitics once the incremental router ran (EST-0027), and a repair before it left seven nets unrouted (R9).
     - A session of its own repairs on the extracted parasitics and writes a change list, which the routed session applies after the incremental router starts (runs record of R11).
     - the ECO stage of run R11, with the worst endpoints before and after in its log
   * - C5
     - high
     - A 4-bit multiply target read past the end of the solver's 11-entry register file from a random start, and RTL and netlist disagreed in 34 of 64 random-start runs.
     - A target past the file reads zero (commit cc7a57b). The differences stayed (R11), and came from a second, unreset copy of the target that synthesis built in the register file's read port, so the target now has a reset (commit 8bc46f4).
     - the partition's random-start comparison in its sign-off run
   * - C6
     - medium
     - The lane multiplier missed setup by 0.094 ns (``model_right[6]`` to ``model_product[31]``), through 45 cells and 7.2 ns of cell delay.
     - See the runs record of R11: the ECO sizes the path, and the synthesis choices that shorten the multiplier were measured.
     - the partition's sign-off run
   * - C7
     - medium
     - The partition's GDS had no fill, so the chip failed metal density in windows over it; the chip had no GatPoly fill; 1,536 ``metal1_pin_Offgrid`` markers lay inside the partition's SRAMs.
     - Both levels' GDS get fill by the kit's rules. The off-grid markers come from the kit's SRAM driver cell, whose Metal1 pin shape is 1 nm off the grid in every placement, so the GDS step snaps that shape.
     - the DRC of both levels' sign-off runs
   * - C8
     - medium
     - The top's run found no run of the partition's own that had judged the GDS that it merged.
     - ``make signoff`` runs the partition's sign-off on the GDS and views that the top then reads, ahead of the top's.
     - ``make signoff``; run R15 ran it once from an empty build folder, and the partition's sign-off (PASS) finished before the top's began
   * - C9
     - medium
     - The chip bench alone caught 12 of the partition's 20 control mutants, against a bar of 14.
     - Tests through the chip's pins are added to the chip bench (Verification, Mutants), last the timing of every fit at the pins against the exact fit length and crossing window of the specification. The chip bench alone now catches 14 of 20. The control faults that it still misses were each traced to the pins, and none changes what the pins show.
     - the partition's release runs of R14 and R15 (SIGNOFF FAIL on this bar alone, 13 of 20), and its release run of R18 (SIGNOFF PASS, 14 of 20)
   * - C10
     - medium
     - The scan shift simulation, the clock tree report and flat timing had run on older netlists, and flat timing had no shift-mode hold across the boundary.
     - ``make signoff`` runs all three on the netlists that it signs off, and the flat run checks the scan links from the partition into the top in shift mode.
     - ``make signoff``
   * - F1
     - medium
     - Four of the ten result pads stood beside the partition, up to 1.5 mm from ``res_tx``, which risks the forwarded clock's alignment with its data.
     - The result pads come first from the south end of the east edge, and the supplies follow them; the output flip-flops are fixed in front of their pads.
     - the forwarded-clock report of ``make clock-tree``
   * - F2
     - minor
     - The command pads stood over the partition, with nets of up to 3.5 mm to ``cmd_rx``.
     - The command pads come first from the west end of the north edge.
     - command input timing in the top's sign-off
   * - F3
     - minor
     - The input buffer filled the core corner beside the clock pad, so the root buffer could not stand beside it.
     - The clock pad is the fourth on the west edge, in front of the free band between ``ibuf`` and ``twiddle``.
     - the clock tree report
   * - F4
     - medium
     - 19 pads on the west and south edges would not bond to a 17-lead side of the 68-lead flat pack at a usable angle.
     - The west I/O supply pair moves to the north edge and the south core pair to the east edge (17, 17, 16 and 16 pads).
     - ``make bond-diagram``
   * - F5
     - medium
     - The top is sized at 53%, not 52%.
     - At 52% the die would be 2,573.8 um, over its area goal, so the sizing figure is a point above the target, and the floorplan lands at 52.8%, inside the 52 within 2 points that the checks hold (Floorplan).
     - ``check_floorplan`` and ``make figures``
   * - F6
     - moderate
     - ``twiddle`` stands 0.5 to 1.6 mm from a butterfly over the banks.
     - The twiddle word goes from the register at the SRAM's pins to the multiplier's input register, a path with no logic, so it has a whole cycle for the wire. No change.
     - the top's setup in sign-off
   * - F7
     - minor
     - ``scan_en`` and ``test_mode`` run about 3 mm from the north pads to the partition's scan pins.
     - Both are held by case analysis in normal operation, and in shift mode they are timed at the 40 ns shift period. No change.
     - shift mode in both levels' sign-off
   * - F8
     - minor
     - More than two lanes do not fit along the partition's north edge, and its SRAMs stand 10 um apart.
     - ``LANES`` stays 2. The 40 um halo keeps cells from an SRAM's edges; two SRAMs side by side need no routing between them, since their pins are on the south edge.
     - none

Review of release 1.0
---------------------

Release 1.0 (run R15) was reviewed against the requirements, the sign-off reports and the flow's own reports. Rows G1 to G4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - With the solver's ``running`` flag inverted between programs (mutant 109 of the partition's draw), the solver issues at most every second cycle, so each Newton step takes 1,268 cycles instead of 1,253 and a ten-step fit 150 cycles more. Neither bench noticed, since neither held a fit's length to a figure, and the workload's latency and echo bounds still held.
     - The plan gives the exact fit length for every step count and ending (Cycle budgets, Fit length), and the interface gives the window in which the fit record and the gate update must leave after the period's last sample (Fit timing). The reference model predicts each fit's length, the chip bench times every predictable fit at the pins against that window, and the unit bench holds each fit and each step to its count.
     - mutant 109 fails both benches (``fit record of period 0: first byte 19207.68 cycles after the last sample, expected 19057.60 to 19059.60``). The partition's release run of R18 counts 14 of 20 control mutants with the chip bench alone and passes.
   * - G2
     - serious
     - The partition's abstract carried no antenna areas, so the top's check and repair saw no gate behind the partition's inputs, and an integrator routing to the partition from its LEF would be as blind. The top stood a diode beside every partition pin instead (370 in R15).
     - The flow gives each input pin of the abstract the gate area that it drives inside the partition, and each pin the diffusion area of its drivers and diodes, summed from the kit's cell views. The top's blanket diodes are gone, and its own check and repair protect the boundary nets.
     - ``make partition-antennas`` on R15 and R17 (Runs R16 and R17), and the sign-off antenna check of R18. The top again stands a diode beside each partition pin, and beside each gate that the partition drives, since row L1.
   * - G3
     - serious
     - A project script judged the chip's antennas with a modified copy of the kit's antenna deck, which copies a sign-off check.
     - The script, its make targets, its test cases and its place in ``make ci`` are removed. The sign-off command's antenna check is the rule, and G2 answers the weakness at its cause.
     - the sign-off antenna check of both levels in R18
   * - G4
     - moderate
     - The flow timed clk behind the ADC and command clock muxes as clocks generated at the muxes' inputs. With both corners loaded, these took the slow corner's latency at the fast corner too, about 0.9 ns late. Hold repair then padded false misses into the muxed flip-flops and left real ones out of them. R16 showed both: its flow found no miss where sign-off's shift mode found three (-0.28 ns into the ADC echo count's synchronizers).
     - clk reaches the muxed flip-flops as clk itself, as in shift, where every flip-flop runs on clk. Paths between clk there and the port clock that it replaces are false, and paths on clk to and from those flip-flops get the 40 ns shift period as four clk periods. Each level's final report is timed one corner a session, with the capacitance read as sign-off reads it, and agrees with sign-off's worst paths within 10 ps. Sign-off's shift mode holds every flip-flop's data pin to hold on clk, so the command FIFO's read paths do exist in a mode. Hold chains on them fell from 243 to 171 in the FIFO, and those left come from the tree stage's placement estimate (Runs R16 and R17).
     - R17 and R18: the flow's final report against sign-off, and the hold chains of the top counted by ``scripts/hold_cells.tcl``

Review of release 1.1
---------------------

Release 1.1 (run R18) left two findings, H1 and H2, and release 1.2's first run R19 a third, H3. Release 1.2 carries a functional change into its routed top as an ECO, and rows E1 to E5 are the hazards of that plan, each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - A release run that its own load stops. In R18 the partition's sign-off ran beside the top's GDS step, which ``make -j 2 signoff`` started, and beside the partition's release run and ``make workload-gates``, which were started by hand. The proof that mutant 19 is equivalent then ran past its limit, the mutant counted as a survivor (25 of 30 against 26), and ``make signoff`` needed three invocations. The limit is a fixed 20 s of CPU time that patience does not scale, so the raise of patience to 6 after R13 had not helped, and the proof needs 15.6 to 20.7 s of it with the machine to itself.
     - ``make signoff`` starts the partition's sign-off only once both levels stand to GDS, and the top's after it, so nothing of its own runs beside a sign-off. The release runs and ``make workload-gates`` start after it ends. Patience stays at 6, with a comment that it scales only wall-clock time-outs. The proof still fills its limit, so a margin in the count needs one more caught survivor.
     - runs record "Mutant 19's proof under load": ``build/mutants-loaded`` passed at a load average of 17.6 (26 of 30, mutant 19 proved), and two of seven loaded runs lost the proof (25 of 30). No ``make signoff`` has run with the new order yet.
   * - H2
     - moderate
     - A stale sign-off record. ``runs/signoff.csv``, which the release runs and CI compare against, held R14's figures through releases 1.0 and 1.1.
     - The record is renewed with ``--record`` from release 1.2's sign-off run of each level, after the ECO, and the README names the run that it holds.
     - release run record of R20
   * - E1
     - serious
     - A start built from the new RTL makes an empty ECO, and an ECO that writes the start's database leaves nothing to compare.
     - The top's layout is built from release 1.1's sources, kept in ``designs/release-1.1`` and listed in ``designs/raintree_start.json``, and its final netlist and DEF are checked against R18's by their checksums. The ECO writes ``build/raintree/11_patch.odb`` and ``build/raintree/patch/``, and never the final database, which sign-off's ``[frozen]`` takes as the start.
     - run records "Runs P1 to P8: the functional ECO of the forwarded outputs" (checksums of the start, ``frozen`` figures) and "Release runs R19 and R20"
   * - E2
     - serious
     - A clear through an asynchronous arc is not timed, so the outputs could be cleared late or early without a report.
     - The clear is a data path from two flip-flop outputs, the reset flag and the synchronized reset, into the output registers' D pins. Their setup and hold at each corner are in the run record, and the chip bench starts a datapath reset in each ``clk`` cycle of a byte and of a gate update.
     - ``make ports``, ``reset_datapath`` of the chip bench
   * - E3
     - serious
     - A reset up to the ``rg_clk`` rise that samples an update's last word leaves that word on the pins, the board applies the gate, and the chip's gate generation does not follow.
     - ``last_word`` loads and clears with the ``rg_*`` outputs, and ``update_sent`` rises at the ``rg_clk`` rise that samples it, in a register that only the chip reset clears.
     - ``reset_datapath`` (resets in each of the 12 cycles of an update, with the tags of later records checked), the unit bench's 12-cycle sweep
   * - E4
     - moderate
     - A cone copy that replaces the chain-end flip-flops drops the scan chains without a failing check.
     - Registers keep their instances, cell types and scan pins, and only D and RESET_B are reconnected. ``last_word`` is a plain flip-flop off the chains, listed with its untested faults in the verification notes and named to the scan shift check, which fails on any other flip-flop without scan.
     - ``make scan-shift``, ``make clock-tree`` and ``make flat-timing`` on the patched top
   * - E5
     - moderate
     - The closure ECO's edit scripts cannot be reused (they add the tester's delay cells and the trunk rule again and repair the whole top), and the new nets exceed the fanout limit of 8.
     - The patch is its own stage that sources none of them. It takes each input from the nearest buffer copy of its net that can drive one more load, splits every net above 8 loads behind buffers of its own, and stops before routing above 100 added cells.
     - the patch log of cells added per step, sign-off's ``electrical`` and ``frozen`` items
   * - H3
     - serious
     - The chip bench judged the forwarded outputs from time 0. At power-up ``rst_n`` starts low with no fall, and the RTL's registers with an asynchronous reset take it only at their first clock edge, so from a random start ``res_clk`` rose and ``res_data`` changed at the first ``clk`` edges. The partition's sign-off of run R19 runs the chip bench on its netlist with the top as RTL from random starts, and failed all 24 gate-level runs. The top's own gate-level runs, on its netlists, passed.
     - The bench judges nothing until the second rising ``clk`` edge, and the release of the power-up reset counts as a launch edge for the window checks.
     - the partition's ``gatesim`` (24 of 24 on the fixed bench, and in R20)

Review of release 1.2
---------------------

Release 1.2 had three faults in the core's RTL, each shown by a case worked through the interface's rules, and two checks weaker than the requirements ask. Release 1.3 mends them in a new layout of the top. Rows K1 to K5 give each one with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - serious
     - A gate that starts in the sample after the previous gate's last one. The ADC receiver counted the finished echo one ``adc_clk`` cycle after its last word, but took the write half and the free-half test from the count, so the new gate's first word went to word 0 of the previous echo's half and the buffer was judged one echo short of full. The waveform record matched no sum of the echoes, a stale tag closed periods early, and a third gate overwrote an echo that the FFT had not taken.
     - The write half and the free-half test take the count that includes the echo being counted, as the Gray count already did.
     - ``gates_back_to_back`` of the chip bench (in the run ``buffers_full,gates_back_to_back``), which fails on release 1.2's RTL (``runs/bench_release_1_2.txt``)
   * - K2
     - serious
     - A ``GATE`` decoded within a few cycles of a fit's update. The range-gate port kept one pending bit for any number of sends and read the tracker's live gate and gain when it started, so two updates became one, a send in the cycle of a start sent the started update twice with the newer values, and a fit record could report values that never reached the pins.
     - The port queues each send with its own gate and gain, two entries behind the update in progress, so every update leaves once, with its own values, in the order sent.
     - ``gate_meets_fit`` of the chip bench (in the run ``gate_timing,gate_meets_fit``), a sweep of the decode over 8 to 22 cycles after ``fit_done``, which fails on release 1.2's RTL (``runs/bench_release_1_2.txt``)
   * - K3
     - serious
     - An ADC receiver reset that falls inside the window of the ``adc_clk`` edge that counts an echo. The reset was asserted asynchronously, a gate delay after a ``clk`` edge, into ``echo_written``, one flip-flop ahead of the echo count and its Gray copy, which only ``rst_n`` clears, so the count could take the increment in part. The crossing row of the reset named the ADC reset flag, with a reason that covered only the release.
     - The reset flag reaches ``adc_clk`` through a two-stage synchronizer and clears the receiver synchronously. It has a synchronizer row of its own, and the reset row names ``rst_n`` alone, with a reason that covers its assertion.
     - sign-off's ``crossings`` on the synthesized top of release 1.2 with ``rst_n`` alone in the reset row, which fails on the flag's path, and of release 1.3, where that path passes (run record "Runs R21 to R23: release 1.3"); the whole check on the routed top of R21 and R23
   * - K4
     - moderate
     - CI's early sign-off of the top read the synthesized netlist of release 1.1's sources, from which the patched top's start was built, not the RTL that shipped.
     - The top is laid out from its own RTL again, and the early run reads that synthesis.
     - ``make early`` in CI
   * - K5
     - moderate
     - The routing-layer rule of the top had no working check. The sign-off command's routing check fails on the bond pads' pins, and the project's stand-in read settings and a placed database, outside ``make signoff``.
     - ``scripts/check_routing.py`` reads each level's final database and fails on any wire or via of a non-supply net above Metal5, and on a signal pin there off its own pad. ``make signoff`` runs it on both levels.
     - ``make check_routing_test`` in CI (eight small cases) and ``make check_routing-raintree`` in ``make signoff``


Review of release 1.3
---------------------

Release 1.3's layout had nets over the antenna ratio that neither the flow's check nor the sign-off command's antenna check sees, since both read the database. Row L1 gives the case and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - Nets across the partition's edge, read on the chip's GDS with the macros' metal and gates in it, by the kit's antenna deck changed to count a diode or driver only from the metal that joins it. On release 1.3's GDS (commit 5bde050) five nets lay over the technology LEF's ratio of 200 on Metal4: the partition output ``wave_addr[5]`` at the arbiter's hold buffer ``hold5495`` (1,589), and the partition inputs ``pivot_floor[12]`` (252), ``wave_data[13]`` (240), ``table_wdata[10]`` (231) and ``table_wdata[25]`` (230). The partition's abstract gives its pins gate and diffusion areas but none of its metal, nor the layer at which a driver inside it joins a net. These figures are the ones reported for that GDS; the reading was not repeated on it here.
     - The flow stands an ``sg13g2_antennanp`` beside each signal input of the partition, each gate at the top that a partition output drives, and each SRAM input at both levels (``flow/diodes.tcl``), after timing repair at global routing and again after each ECO pass's edits, ahead of the router's own antenna repair. The partition's abstract keeps its antenna areas.
     - the strict reading of the top's GDS of runs R24 and R25, run by hand (run record "Runs R24 and R25: antenna diodes at the macros' pins"): in both no gate over 200 but one cell inside the partition, the input buffer of ``cfg_pivot_floor[13]`` at 206.1 on Metal4, within the 220 that may stand and listed as a weakness. Neither ``make signoff`` nor CI runs this reading.
