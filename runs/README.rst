Runs
====

Each row is a run of the flow that decided something. Setup is at the slow corner (1.08 V, 125 C) in normal operation with 5% OCV and 0.25 ns of setup uncertainty. In the routed runs R1 to R4 the figures are the sign-off command's, each corner alone with extracted parasitics, hold is the worst over every corner and mode, overflow is the global router's and DRC is the kit's deck on the GDS. In the placed runs the figures come from placement parasitics with the core clock still ideal, so their hold column is not meaningful, and overflow is the global placer's density overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`route_first` (R1)
     - retrack
     - routed, GDS, sign-off
     - -0.31
     - -6.92
     - +0.021
     - 0
     - 0
     - 770,284
   * - :doc:`route_first` (R2)
     - raintree
     - routed, GDS, sign-off
     - -1.22
     - -10.00
     - -1.90 (shift)
     - 0
     - not reached
     - see R4
   * - :doc:`route_first` (R3)
     - retrack
     - ECO, GDS, sign-off
     - -0.27
     - -5.57
     - +0.054
     - 0
     - 0
     - 770,487
   * - :doc:`route_first` (R4)
     - raintree
     - ECO, GDS, sign-off
     - -1.33
     - -10.88
     - +0.021 (shift, fast)
     - 0
     - 2,065 markers in the decks that finished
     - not recorded
   * - :doc:`route_second` (R5)
     - retrack
     - final, no sign-off
     - -0.83 (flow)
     - not read
     - not read
     - 0
     - not run
     - not read
   * - :doc:`route_second` (R6)
     - retrack
     - ECO, GDS, sign-off
     - -0.094
     - -0.117
     - +0.042
     - 0
     - 0
     - 778,640
   * - :doc:`route_second` (R7)
     - raintree
     - ECO, GDS, sign-off
     - +0.137
     - 0
     - -0.19 (shift)
     - 0
     - density and SRAM pin grid, see record
     - 358,040
   * - :doc:`route_second` (R8)
     - retrack
     - ECO, GDS, sign-off
     - -0.094
     - -0.118
     - +0.042
     - 0
     - 0
     - 778,760
   * - :doc:`route_second` (R9)
     - raintree
     - ECO, GDS, sign-off
     - see record
     - see record
     - -0.06
     - 0
     - see record
     - see record
   * - :doc:`route_second` (R10)
     - raintree
     - ECO, GDS, part of sign-off
     - +0.14 (R9)
     - 0
     - -0.175
     - 0
     - not run, see R9
     - not read
   * - :doc:`route_third` (R11, first ECO)
     - retrack
     - ECO, GDS, sign-off
     - -0.252
     - not read
     - passes
     - 0
     - fill width and spacing, see record
     - not read
   * - :doc:`route_third` (R11)
     - retrack
     - two-pass ECO, GDS, sign-off
     - passes
     - 0
     - passes
     - 0
     - see record
     - not read
   * - :doc:`route_third` (R11)
     - raintree
     - two-pass ECO, GDS, sign-off
     - passes (func); -0.038 (shift output)
     - 0 (func)
     - passes
     - 0
     - fill spacing (MnFil.c), see record
     - not read
   * - :doc:`route_fourth` (R12)
     - retrack
     - ECO, GDS, sign-off
     - passes
     - 0
     - passes
     - 0
     - fill off the 5 nm grid (2,544), see record
     - not read
   * - :doc:`route_fourth` (R12)
     - raintree
     - ECO, GDS, DRC and LVS only
     - not run
     - not run
     - not run
     - 0
     - fill against chip wires (MnFil.c 923) and off the grid, see record
     - not read
   * - :doc:`route_fourth` (R13)
     - retrack
     - one-pass ECO, GDS, sign-off
     - +0.005
     - 0
     - +0.052
     - 0
     - 0, extra rule decks included; SIGNOFF PASS
     - 769,790
   * - :doc:`route_fourth` (R13)
     - raintree
     - two-pass ECO, GDS, sign-off
     - passes (+0.153; shift +0.894)
     - 0
     - +0.040 (fast)
     - 0
     - 0
     - not read
   * - :doc:`route_fifth` (R14)
     - retrack
     - one-pass ECO, GDS, sign-off
     - +0.043
     - 0
     - +0.029 (fast)
     - 0
     - 0, extra rule decks included; SIGNOFF PASS
     - 756,590
   * - :doc:`route_fifth` (R14)
     - raintree
     - two-pass ECO, GDS, sign-off
     - +0.139; shift +0.795
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 353,628
   * - :doc:`release_run` (R15)
     - retrack
     - one ``make signoff`` from an empty build folder; R14's layout again
     - +0.043
     - 0
     - +0.029 (fast)
     - 0
     - 0, extra rule decks included; SIGNOFF PASS
     - 756,590
   * - :doc:`release_run` (R15)
     - raintree
     - the same run; R14's layout again
     - +0.139; shift +0.795
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 353,628
   * - :doc:`route_sixth` (R16)
     - raintree
     - rebuilt from the floorplan with antenna areas on the partition's abstract and the test clocks out of functional paths; GDS, sign-off
     - not read
     - not read
     - -0.280 (shift, fast)
     - 0
     - 0
     - not read
   * - :doc:`route_sixth` (R17)
     - raintree
     - rebuilt from the floorplan with clk through the clock muxes; GDS, sign-off
     - +0.177; shift +0.893
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 347,440
   * - :doc:`release_run_r18` (R18)
     - retrack
     - release 1.1's ``make signoff`` from an empty build folder; R15's layout again
     - +0.043
     - 0
     - +0.029 (fast)
     - 0
     - 0, extra rule decks included; SIGNOFF PASS, and PASS at a release
     - 756,590
   * - :doc:`release_run_r18` (R18)
     - raintree
     - the same run; R17's layout again
     - +0.177; shift +0.892
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 347,439
   * - :doc:`patch_first` (P1 to P8)
     - raintree
     - functional ECO of the forwarded outputs on R18's routed top, from P1 (stopped) to P8 (routed, GDS, sign-off of a snapshot)
     - P5 -1.12; P8 +0.001 in the flow's report
     - not read
     - P8 +0.30 (fast, flow's report)
     - 0
     - 0
     - not read
   * - :doc:`release_run_r20` (R19)
     - retrack
     - release 1.2's ``make signoff`` at commit 0ed25a2, stopped when the partition's ``gatesim`` failed at power-up
     - not read
     - not read
     - not read
     - 0
     - not reached
     - 756,590
   * - :doc:`release_run_r20` (R20)
     - retrack
     - release 1.2's ``make signoff`` from an empty build folder; R18's layout again
     - +0.043
     - 0
     - +0.029 (fast)
     - 0
     - 0, extra rule decks included; SIGNOFF PASS, and PASS at a release
     - 756,590
   * - :doc:`release_run_r20` (R20)
     - raintree
     - the same run; R18's layout with the functional ECO (97 cells added)
     - +0.177; shift +0.808
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 348,514
   * - :doc:`release_run_r23` (R21)
     - retrack
     - release 1.2's partition rebuilt in the working build folder; GDS, no sign-off
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - :doc:`release_run_r23` (R21)
     - raintree
     - laid out again from release 1.3's RTL (commit 2dea83d); GDS, sign-off of the top alone, which named survivor 10 in the new queue
     - +0.089; shift +0.643
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 355,243
   * - :doc:`release_run_r23` (R22)
     - both
     - ``make signoff`` at commit 7bf3da6 from an empty build folder; R21's netlists and DEFs again, stopped in the partition's sign-off
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read
   * - :doc:`release_run_r23` (R23)
     - retrack
     - release 1.3's ``make signoff`` from an empty build folder; R21's layout again
     - +0.043
     - 0
     - +0.029 (fast)
     - 0
     - 0, extra rule decks included; SIGNOFF PASS, and PASS at a release
     - 756,590
   * - :doc:`release_run_r23` (R23)
     - raintree
     - the same run; R21's layout again
     - +0.089; shift +0.643
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 355,243
   * - :doc:`antenna_diodes` (R24)
     - retrack
     - antenna diodes at the SRAM inputs, from global routing; GDS, SIGNOFF PASS on the second invocation
     - +0.059
     - 0
     - +0.048 (fast)
     - 0
     - 0
     - 759,187
   * - :doc:`antenna_diodes` (R24)
     - raintree
     - antenna diodes at the partition's pins, its loads and the SRAM inputs, from global routing; GDS, sign-off failed ``electrical`` (slew 2.70 ns of 2.507 at slow) and was stopped
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read
   * - :doc:`antenna_diodes` (R25)
     - retrack
     - ``make layout`` and ``make signoff`` at commit 50effac from an empty build folder; R24's netlist and DEF again; SIGNOFF PASS on the third invocation
     - +0.059
     - 0
     - +0.048 (fast)
     - 0
     - 0, extra rule decks included
     - 759,187
   * - :doc:`antenna_diodes` (R25)
     - raintree
     - the same run, with the two slew buffers of commit 50effac; SIGNOFF OPEN on the ``tool:`` row
     - +0.143; shift +0.651
     - 0
     - +0.050 (shift, fast)
     - 0
     - 0
     - 363,417
   * - :doc:`placement_first`, before
     - retrack
     - detailed placement
     - -2.09
     - -16.74
     - -0.40
     - 0.194
     - not run
     - 729,204
   * - :doc:`placement_first`, after
     - retrack
     - detailed placement
     - -0.14
     - -1.14
     - -0.40
     - 0.194
     - not run
     - 697,392
   * - :doc:`placement_first`, before
     - raintree
     - detailed placement
     - -4.90
     - -1,693.48
     - -3.12
     - 0.099
     - not run
     - 305,625
   * - :doc:`placement_first`, after
     - raintree
     - detailed placement
     - -0.05
     - -0.05
     - -3.15
     - 0.099
     - not run
     - 299,009
   * - placement-scan-enable.rst (P1)
     - retrack
     - detailed placement
     - -33.95
     - -130,212
     - not judged
     - not read
     - not run
     - 659,077
   * - placement-solver-path.rst (P2)
     - retrack
     - detailed placement
     - -0.68
     - -6.53
     - -0.40
     - not read
     - not run
     - 704,036
   * - placement-solver-path.rst (P3)
     - retrack
     - detailed placement
     - -0.16
     - -2.62
     - -0.40
     - not read
     - not run
     - 697,392
   * - placement-solver-path.rst (P3)
     - raintree
     - detailed placement
     - -0.28
     - -0.41
     - -3.15
     - not read
     - not run
     - 299,009

Runs P1 to P3 were read in the flow's own sessions, with both corners loaded and the test inputs free, and the ``placement_first`` rows with the slow corner alone and the constraints of normal operation, as each record says. The records name the commits of the flow and the RTL behind each run.

The routed runs R1 to R4 were made from the RTL of commit a4d6c2f, R5 to R10 from that of commit 4f46178, R11 and R12 from that of commit cc7a57b, and R13 to R18 from that of commit 8bc46f4, each with the flow of the commit named in its record. R19 and R20 build the top's start from release 1.1's sources and the functional ECO from the RTL of commit fea1534 (R19 at commit 0ed25a2, R20 at commit 401084b). R20 is release 1.2's ``make signoff``. R21 to R23 lay the top out again from the RTL of commit 2dea83d, release 1.3's (R21 in the working build folder, R22 at commit 7bf3da6, stopped, and R23 at commit 6e70fc8), and R23 is release 1.3's ``make signoff``. R24 lays both levels out again from global routing with the antenna diodes of commit 18f77da, in the working build folder, and R25 builds both from an empty build folder at commit 50effac, whose top buffers two long nets more; :doc:`antenna_diodes` records both and the strict antenna reading of each top GDS. R15 is release 1.0's ``make signoff``, one uninterrupted run at commit 20b5617 from an empty build folder, which rebuilt R14's netlists and DEFs byte for byte. :doc:`clock_balance` records how the top's tree was balanced against the partition. :doc:`fill_density` records the fill of both levels' GDS against the kit's density rules. :doc:`mutant_proof_load` records why the partition's proof of mutant 19 fails under load and why the sign-off runs now wait for both layouts. :doc:`patch_first` records how the functional ECO of release 1.2 was built. ``bench_release_1_1.txt`` holds the chip bench's failing lines on release 1.1's sources, and ``bench_release_1_2.txt`` those of the tests of release 1.3 on release 1.2's RTL. :doc:`release_run_r23` also records the crossing check that fails on release 1.2's ADC receiver reset. Stage wall times of run R15, on eight threads, with the other level's stages or sign-off running beside each of them:

.. list-table::
   :header-rows: 1

   * - Stage
     - retrack (s)
     - raintree (s)
   * - synthesis
     - 279
     - 24
   * - floorplan, scan, grid
     - 4
     - 4
   * - global placement
     - 199
     - 30
   * - detailed placement
     - 43
     - 21
   * - clock tree
     - 77
     - 46
   * - global routing
     - 285
     - 193
   * - detailed routing
     - 818
     - 437
   * - ECO with rerouting
     - 554 (one pass)
     - 454 (two passes)
   * - final views and extraction
     - 41, and about 20 for each corner's views
     - 13
   * - GDS (top: with seal ring and metal fill)
     - 102
     - 91
   * - sign-off, whole run
     - about 1,960 (DRC 1,958)
     - about 1,390 (DRC 1,385)
   * - ``make signoff``, both levels and the project's own checks
     - 5,991 (1 h 40 min)
     - the same run

Pictures
--------

``pictures/raintree_placed.png`` and ``pictures/retrack_placed.png`` are the placed layouts of run P3, drawn by the flow's detailed placement stage. ``pictures/raintree_routed.png`` and ``pictures/retrack_routed.png`` are the routed layouts of run R25, drawn by the flow's final stage of each level.
