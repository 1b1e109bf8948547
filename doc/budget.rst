Interface budgets
=================

raintree meets its board on four timed links, two asynchronous inputs and a status output, and in test on every signal pin. The ADC and the command link send their own clock with their data. The result link and the range-gate port forward clocks divided from ``clk`` through the same pads as their data. Every budget here is counted at the chip's pins against the pin of the clock that the data travels with, which is how the constraints count it.

The figures come from ``scripts/budget_sheet.py``. It reads the pad and cell delays from the kit's Liberty and the SRAM and pad sizes from the kit's LEF under ``$PDK_ROOT``, and the bond pad size and seal ring offset from the flow's platform settings under ``$FLOW_HOME``. Run it from the top of the checkout::

    python3 scripts/budget_sheet.py

It prints every table of this page down to the flat run. It exits with 1 when a margin is negative or a pad row is too short, and with 2 when a file, cell or timing arc cannot be read. If you change an assumption, change it in the script and copy the new figures here.

Three kinds of number are used. The specification's limits are those of the requirements and the raintree interface. The kit's figures are read at the slow corner (1.08 V, 125 C, pads at 3.0 V) and the fast corner (1.32 V, -40 C, pads at 3.6 V). Everything about the board, its neighbours and the on-chip clock structure is an assumption until the board design and the placed chip replace it. All times are in ns.

Kit delays
----------

The input pads are driven by ``sg13g2_buf_4``, the specification's board driver, which gives a 0.36 ns (slow) and 0.15 ns (fast) edge into the pad's 0.22 pF. Every on-chip wire is taken as 0.025 pF.

=========================================================  =====  =====
Figure                                                     Slow   Fast
=========================================================  =====  =====
``sg13g2_IOPadIn``, pad to core, rising                    0.13   0.05
``sg13g2_IOPadIn``, pad to core, falling                   0.76   0.32
``sg13g2_IOPadOut16mA`` into 10 pF, rising                 4.40   1.87
``sg13g2_IOPadOut16mA`` into 10 pF, falling                4.06   1.50
``sg13g2_sdfrbpq_1`` clock to Q into the output pad        0.63   0.29
``sg13g2_sdfrbpq_1`` setup of D                            0.36   0.15
``sg13g2_sdfrbpq_1`` hold of D                             -0.25  -0.11
``sg13g2_mux2_2`` test clock mux                           0.36   0.15
local tree, two ``sg13g2_buf_8`` into 0.15 pF (assumed)    0.46   0.20
``sg13g2_inv_4`` for a falling-edge clock                  0.23   0.12
``sg13g2_dlygate4sd3_1`` delay cell, faster edge           0.78   0.36
``clk`` tree after the pad, at the 3.5 ns insertion limit  3.37   1.69
=========================================================  =====  =====

The ``clk`` tree at the slow corner is the specification's insertion limit less the pad. The fast figure scales it by the ratio of the ``sg13g2_buf_8`` delays.

Note that the input pad passes a falling edge 0.63 ns later than a rising one at the slow corner. Inside the core the high phase of ``clk`` is therefore 4.80 ns and the low phase 3.54 ns, and a path from a falling-edge flip-flop to a rising-edge one gets the shorter half.

The 10 pF board load lies inside the output pad's delay tables (1 to 15 pF) but above its ``max_capacitance`` (2.1 pF slow, 6.5 pF fast). The sign-off configuration must therefore list the output pads' ``pad`` pins under ``[[timing.macro_pin]]``, which holds them to their table range instead, or the electrical check fails on every output.

Board and neighbours
--------------------

All of these are assumptions.

=================================  ===================================================================
Item                               Assumed figure
=================================  ===================================================================
trace delay                        6 to 7 ps/mm (FR-4 and polyimide), anywhere in that range on each trace
ADC traces                         30 mm, clock and data matched to 1 mm
command and result traces          80 mm, matched to 2 mm
range-gate traces                  60 mm, matched to 2 mm
ADC output delay and hold          9 ns and 2 ns at the ADC's pins, the specification's figures
tracker link, sending ``cmd_*``    2 to 15 ns after the rising edge of ``cmd_clk``
tracker link, receiving ``res_*``  setup 3.0 ns, hold 1.0 ns
range-gate receiver                setup 4.0 ns, hold 1.5 ns
tester in shift                    drives inputs 3 to 7 ns after the rising edge of ``clk``, strobes outputs 30 to 34 ns after it, calibrated to the pins
=================================  ===================================================================

The tracker link is the payload computer's end of the command and result links.

Port windows
------------

Because each link carries its own clock, only the difference between the clock's and the data's flight times counts. A pair of traces of L mm, matched to dL mm, lets the data arrive up to (L + dL) x 7 - (L - dL) x 6 ps later than the clock, and as much earlier. The board's window at the chip's pins follows from the neighbour's timing and that skew::

    input:   -max = sender's latest output + skew      -min = sender's earliest output - skew
    output:  -max = receiver's setup + skew             -min = -(receiver's hold + skew)

The constraints take whichever of the board's figure and the specification's is harder: the lower ``-min`` and the higher ``-max``. Every value in them is therefore within the specification's limit as sign-off reads it, with ``-min`` at most the limit's low figure and ``-max`` at least its high one.

========================  ==================  ======  =========  =========  =========  ===============  ===============
Ports                     Clock pin           Skew    Board min  Board max  Limit      Constraint -min  Constraint -max
========================  ==================  ======  =========  =========  =========  ===============  ===============
``adc_data``, frame       ``adc_clk``, both   0.04    1.96       9.04       2 to 9     1.96             9.04
``cmd_data``, valid       ``cmd_clk``, rise   0.11    1.89       15.11      0 to 18    0.00             18.00
``res_data``, valid       ``res_clk``         0.11    -1.11      3.11       0 to 7.5   -1.11            7.50
``rg_data``, strobe       ``rg_clk``          0.09    -1.59      4.09       0 to 13    -1.59            13.00
``adc_data[3:0]``, shift  ``clk``             tester  3.00       7.00       0 to 10    0.00             10.00
``res_data[3:0]``, shift  ``clk``             tester  6.00       10.00      0 to 10    0.00             10.00
========================  ==================  ======  =========  =========  =========  ===============  ===============

The command link and the tester lie inside the specification's windows, and their constraints are the specification's figures. The ADC window is wider than the specification's by the trace skew of 0.04 ns on each side, because the ADC's own figures are the specification's. The result and range-gate receivers need 1.11 and 1.59 ns of hold after their clock edge at the chip's pins, while a ``-min`` of 0 promises none. In those three cases the constraints use the board's figure. Setup on both outputs needs far less than the specification allows.

Every interface
---------------

The sheet gives each interface a row in each mode, and the flat run below times the same rows. A row's budget is the delay at the pin that the constraints hold the chip to. A window takes the harder of the board's figure and the specification's, as above. Three kinds of pin have a bound instead of a window:

- ``prf_sync`` and ``rst_n`` are asynchronous and enter through synchronizers. Their flight time (0.36 to 0.42 ns on a 60 mm trace, 0.48 to 0.56 ns on 80 mm) only moves the edge that a synchronizer resolves anyway, so it does not count. The bound is one ``clk`` period (8.333 ns) from the pin to the first flip-flop.
- ``status`` is a level that the host reads through its own synchronizer. Its flight time does not count either. The bound is one ``clk`` period from the clock pin of its flip-flop to the pin, and hold is checked against a ``-min`` of 0.
- In shift the tester holds ``rst_n`` high, and it is bounded to the tester's 10 ns.

The tester rows assume that the tester is calibrated at the chip's pins, so its drive and strobe times are already the delays at the pins and no flight time is added. Its own clock edge is the rising edge of ``clk`` at the pin. The inputs are ``adc_data[3:0]`` (scan-in) and the other pins that it drives (``adc_data[11:4]``, ``adc_frame``, ``cmd_data``, ``cmd_valid`` and ``prf_sync``). The outputs are ``res_data[3:0]`` (scan-out) and every other output.

==========================  =====  ===============================  =============  =============  ==============================  ===============================
Row                         Mode   Counted against                  At the pin     Budget         On-chip clock, slow             Assumed
==========================  =====  ===============================  =============  =============  ==============================  ===============================
ADC, I on the falling edge  func   ``adc_clk`` pin, rising launch   1.96 to 9.04   1.96 to 9.04   pad, mux, tree, inverter, 1.82  ADC figures, traces
ADC, Q on the rising edge   func   ``adc_clk`` pin, falling launch  1.96 to 9.04   1.96 to 9.04   pad, mux, tree, 0.95            ADC figures, traces
command link                func   ``cmd_clk`` pin                  1.89 to 15.11  0 to 18        pad, mux, tree, 0.95            tracker output, traces
PRF sync                    func   its synchronizer                 8.33 bound     8.33 bound     none                            trace length
reset                       func   the reset synchronizers          8.33 bound     8.33 bound     none                            trace length
result link                 func   ``res_clk`` pin                  -1.11 to 3.11  -1.11 to 7.5   pad and tree, 3.50              tracker setup and hold, traces
range-gate port             func   ``rg_clk`` pin                   -1.59 to 4.09  -1.59 to 13    pad and tree, 3.50              receiver setup and hold, traces
status                      func   clock pin of its flip-flop       0, 8.33 bound  0, 8.33 bound  none                            host synchronizer, trace length
tester, scan-in             shift  ``clk`` pin                      3 to 7         0 to 10        pad and tree, 3.50              tester drive, calibration
tester, other inputs        shift  ``clk`` pin                      3 to 7         0 to 10        pad, mux, tree, inverter, 1.82  tester drive, calibration
reset in shift              shift  none                             10 bound       10 bound       none                            ``rst_n`` held high
tester, scan-out            shift  ``clk`` pin                      6 to 10        0 to 10        falling pad and tree, 4.13      tester strobe, calibration
tester, other outputs       shift  ``clk`` pin                      6 to 10        0 to 10        falling pad and tree, 4.13      tester strobe, calibration
==========================  =====  ===============================  =============  =============  ==============================  ===============================

The delay at the pin of every windowed row is counted against the clock at the chip's own pin, so the on-chip clock path does not enter it. That path enters the sheet's margin instead. The table gives it at slow from the clock pin to the capture or launch flip-flop, built from the structures under Kit delays. For ``res_*`` and ``rg_*`` it lies on both sides, with an inverter in front of the data flip-flops. Only the ``status`` bound starts at a flip-flop's clock pin, so it leaves the tree out.

The sheet's own margins for the rows that the sections below do not cover are given here. A bound on an input counts the input pad and the flip-flop's setup with no credit for the clock tree. The status bound counts clock-to-Q and the output pad into 10 pF. The other tester inputs reach the ADC and command capture flip-flops, which ``clk`` clocks through the test clock mux in shift, with delay cells allotted for hold as under Input hold. The worst of the other tester outputs are the falling-edge ``rg_data`` flip-flops at the pads, which are the same case as scan-out.

=====================  =============  ============
Row                    Setup          Hold
=====================  =============  ============
PRF sync, reset        7.17, 7.85
status                 3.05, 6.06
tester, other inputs   7.76, 8.82     0.64, 0.31
reset in shift         8.84, 9.52
tester, other outputs  0.13, 5.38     28.30, 23.54
=====================  =============  ============

Each pair is slow, fast.

Forwarded outputs
-----------------

``res_clk`` and ``rg_clk`` leave divider flip-flops on the rising edge of ``clk``. The data flip-flops launch on the following falling edge, half a ``clk`` period later, which is a quarter of a ``res_clk`` period (4.17 ns) and an eighth of an ``rg_clk`` period. The slower falling arc of the clock pad and the inverter in front of the falling-edge flip-flops add 0.86 ns at slow and 0.39 ns at fast. Clock and data then pass the same clock-to-Q and the same 16 mA pad into 10 pF, and the pad delay cancels except for the difference between its rising and falling arcs and the 5% derate::

    setup = N T - T/2 - (-max) - 0.25 - (late data path - early clock path)
    hold  = T/2 + (-min) - 0.05 - (late clock path - early data path)

Here T is the ``clk`` period, N is 2 for ``res_clk`` and 4 for ``rg_clk``, and each path runs from the ``clk`` pin through the tree, the flip-flop and the pad.

=======  ======  ================  =====  =====
Port     Corner  Data after clock  Setup  Hold
=======  ======  ================  =====  =====
``res``  slow    5.03              2.99   2.63
``res``  fast    4.55              3.95   2.62
``rg``   slow    5.03              14.15  2.15
``rg``   fast    4.55              15.12  2.14
=======  ======  ================  =====  =====

Since the clock tree was balanced across the two levels, the data flip-flops hang on a net of their own from the trunk and are clocked at the same latency as the rest of the chip, so the 0.86 ns above is taken up in the tree. The flat clock report on runs R8 and R9 gives ``res_*`` 12.60 ns valid before the sampling edge and 3.48 ns held after the edge before it, and ``rg_*`` 28.11 and 3.58 ns.

A rising-edge launch does not close on ``res_*``. Launched one ``clk`` cycle before the capture edge it has -0.27 ns of setup at slow (0.19 at fast). Launched with the edge of ``res_clk`` it fails hold by 2.36 ns at slow (1.91 at fast), or by 1.25 ns with a ``-min`` of 0.

The margins take the 5% derate on the whole ``clk`` tree on both sides with no credit for the common path, which costs about 0.34 ns at slow. Skew from the tree between the data flip-flops and the divider is not included and comes off one of the two margins.

Input hold
----------

The capture flip-flops of ``adc_*`` and ``cmd_*`` are clocked through the input pad, the test clock mux and a local tree, and a falling-edge capture adds an inverter. The data passes the input pad alone, so the clock arrives later than the data launched with the next edge::

    hold = (-min) + early data path - late clock path - 0.05 - flip-flop hold

Delay cells (``sg13g2_dlygate4sd3_1``) are allotted until hold keeps 0.3 ns at both corners, which leaves room for the wires and the placed tree that the sheet does not model. The scan-in row places the first flip-flop of each chain at the full insertion delay of ``clk``, which is the worst case.

=============================  ==========  ==============  =====  ============  ==========
Input, capture                 Clock path  Hold, no delay  Cells  Setup         Hold
=============================  ==========  ==============  =====  ============  ==========
``adc_*`` I, falling edge      1.82, 0.79  0.38, 1.23      0      11.27, 10.98  0.38, 1.23
``adc_*`` Q, rising edge       0.95, 0.41  1.29, 1.64      0      10.45, 10.61  1.29, 1.64
``cmd_*``, rising edge         0.95, 0.41  -0.67, -0.32    2      19.79, 20.85  0.81, 0.37
``adc_data[3:0]``, shift       3.50, 1.74  -3.34, -1.72    6      26.80, 28.53  1.09, 0.34
``adc_*`` I, with six cells    1.82, 0.79  0.38, 1.23      6      6.15, 8.58    4.81, 3.29
=============================  ==========  ==============  =====  ============  ==========

Each pair is slow, fast. ``cmd_data`` and ``cmd_valid`` need two cells, 1.55 ns at slow and 0.72 ns at fast. The ADC pins need none in normal operation, because the 2 ns hold covers the clock path with 0.38 ns left at slow. In shift, ``adc_data[3:0]`` need six cells against a ``-min`` of 0, and with them the ADC capture still keeps 6.15 ns of setup at slow, so one set of cells serves both modes. The flow's hold repair places the real delay against the extracted clock. This allotment only shows that setup can take it.

Scan shift
----------

In shift ``clk`` runs at 25 MHz, and the tester's budget is 25% of the period (10 ns) on every scanned port. Scan-in is covered above. Scan-out leaves the falling-edge ``res_data[3:0]`` flip-flops that end the chains, half a period after the rising edge of ``clk``, and must reach the pad 10 ns before the next rising edge.

======  =====  =====
Corner  Setup  Hold
======  =====  =====
slow    0.13   28.30
fast    5.38   23.54
======  =====  =====

At the slow corner scan-out keeps only 0.13 ns with the ``res_data[3:0]`` flip-flops at the full 3.5 ns insertion delay, including their inverter. Every 0.1 ns by which their insertion stays under the limit adds about 0.1 ns of margin. Check this path first in the shift mode's timing.

Core and die
------------

The cell counts are the plan's estimates for each level at two lanes. The cell area of 20 um2 is a first estimate, which is replaced by the synthesized area when it exists (options ``--cell-area``, ``--cells-top`` and ``--cells-retrack``). The SRAM sizes come from the kit's LEF.

============  ======  ==========  =============================================  =========  =========
Level         Cells   Cell area   SRAMs                                          SRAM area  Sum
============  ======  ==========  =============================================  =========  =========
``raintree``  16,000  320,000     ``ibuf``, ``bank0``, ``bank1``, ``twiddle``,   458,555    778,555
                                  ``wave0``, ``wave1``
``retrack``   17,000  340,000     ``erf0``, ``erf1``, ``decay_even``,            215,694    555,694
                                  ``decay_odd``
both          33,000  660,000     ten                                            674,249    1,334,249
============  ======  ==========  =============================================  =========  =========

=====================================  =================
SRAM                                   Size (um)
=====================================  =================
``RM_IHPSG13_2P_512x32_c2_bm_bist``    685.49 x 219.77
``RM_IHPSG13_1P_256x32_c2_bm_bist``    416.64 x 118.78
``RM_IHPSG13_1P_512x32_c2_bm_bist``    416.64 x 191.34
``RM_IHPSG13_1P_256x16_c2_bm_bist``    236.80 x 118.78
=====================================  =================

``retrack`` takes its width from its SRAMs. The two erf tables sit side by side on the north edge, and the decay tables are turned and stacked on the east edge. With a 40 um halo after each erf table the strip is 2 x 416.64 + 118.78 + 2 x 40 = 1,032 um, and the outline is 1,040 um wide. Its content at 52% needs 1,068,642 um2, which sets the height at 1,030 um (51.9%).

Both levels at 52% need a core of 1,602 um of side. The top's own region is the core less the partition's outline and its 70 um clearance from the north and east edges, and it reaches 52% only at 1,649 um of side. The core is therefore 1,650 um square, and the core edge beside the partition is 540 um on the north and 550 um on the east.

=======================================================  ===============  ======================
Figure                                                   um               Source
=======================================================  ===============  ======================
core side                                                1,650            derived above
core edge to the pads (core power ring and pin escape)   70               assumption
pad depth, and pad width along the edge                  180, 80          kit LEF
corner cell                                              180 x 180        kit LEF
bond pad (``bondpad_70x70``)                             70               flow platform settings
seal ring offset                                         70               flow platform settings
die side, 1,650 + 2 x (70 + 180 + 70 + 70)               2,430            derived
pad row between the corners, 2,430 - 2 x (140 + 180)     1,790            derived
pads in one row                                          22               derived
=======================================================  ===============  ======================

The west and south edges need 19 pads each (15 signal pads and two supply pairs) and the north and east edges 14, so every edge fits in its row of 22.

What the sheet leaves out
-------------------------

The sheet is a first estimate, and the following are not in it:

- On-chip wires are modelled only as 0.025 pF of load. The flat pad-to-pad run with extracted parasitics is compared with the sheet below.
- The clock trees are the assumed structures above, not a placed tree. The typical corner is not computed.
- The board and neighbour figures are assumptions until the board design gives them.
- The cell area is an estimate until the first synthesis of both levels.

Partition boundary
------------------

The partition's ports are budgeted in its sign-off configuration and constraints, counted from the mean clock arrival at its registers. The partition registers every port, so inside it an output takes only clock-to-output and the wire to its pin, and an input only the wire to its register. At the top the fit results run through the result link's byte selection and the tracker's error term, ``wave_req`` runs through the waveform buffers' address multiplexer into the SRAMs' address pins, and the inputs come from the top's registers across the die. The split gives each side what its structure needs:

=======  ==========================  =============================  ==================================
Side     Outside the partition (ns)  Inside, slow, run R13 (ns)     Needed outside, slow, run R13 (ns)
=======  ==========================  =============================  ==================================
inputs   0.1 to 3.0                  the wire to a register         0.56 to 2.33 (``tbl_wdata[31]``)
outputs  -0.2 to 5.5                 at most 2.07 (``fit_tau[4]``)  -0.11 to 4.95 (both ``wave_req``)
=======  ==========================  =============================  ==================================

An output therefore has 8.333 - 0.25 - 5.5 = 2.58 ns inside at slow, and holds 0.2 ns past the mean clock arrival, since the top's capture registers are clocked up to 0.11 ns after the partition's mean at slow. Outputs held 0.23 ns inside at fast in R13, so the partition's hold repair adds little. Until run R14 the budget was 0.1 to 2.0 ns on inputs and 0 to 2.0 ns on outputs, which gave the partition 6 ns that its registered outputs never used, and the top 2 ns that 78 of its 85 output paths exceeded.

Flat timing against the budgets
-------------------------------

The budgets above are checked on the whole chip by two scripts of the project's own, which read the netlists of both levels into one OpenSTA session, with the partition's netlist in place of its abstract and each level's parasitics stitched at the partition's pins (the partition's are read with ``read_spef -path`` for its instance). Each mode and corner runs in a session of its own, because a session with several corners mixes their latencies on the forwarded clocks. Run them from the top of the checkout, after the sign-off of both levels::

    make clock-tree
    make flat-timing

By default they read the final netlists ``build/raintree/final/6_final.v`` and ``build/retrack/final/6_final.v`` and sign-off's extraction of each corner under ``build/signoff/raintree/parasitics`` and ``build/signoff/retrack/parasitics`` (``slow_1p08V_125C.spef``, ``fast_1p32V_m40C.spef``). You can point them elsewhere with ``FLAT_TOP_NETLIST``, ``FLAT_PARTITION_NETLIST``, ``FLAT_TOP_PARASITICS`` and ``FLAT_PARTITION_PARASITICS`` (the last two are folders). With ``FLAT_SOURCE=7_cts`` or ``FLAT_SOURCE=6_detail_place`` they read a copy of that stage's database of each level instead, with wires estimated from the placement, so you can follow the figures before routing. Before the tree is built the timing run uses ideal clocks. Figures and paths are written to ``build/flat`` (or ``FLAT_DIR``), and ``summary.txt`` there holds the comparison.

A session stops with an error when a loaded net inside the core has no parasitics or only part of them. On the reference build below, a session that read the top's SPEF in place of the partition's stopped with ``2779 drivers are only partly annotated``.

The clock tree report measures, in normal operation and without the derates, the latency of the active edge from the ``clk`` pad to every register and SRAM clock pin of both levels. The skew is the spread of those latencies over the ``clk`` domain, and ``adc_clk`` and ``cmd_clk`` are reported on their own. The limits are the specification's, 3.5 ns of insertion and 0.6 ns of skew. The report also times each forwarded clock against its data at the pads, against the receiver window of the raintree interface: data valid 7.5 ns (``res_*``) or 13 ns (``rg_*``) before the sampling edge, and held 1.5 ns after the edge before it.

The timing run reports setup and hold over the chip in each mode and corner, and for each row of this sheet the worst setup and hold path and the constraint that the path was timed against. It also reports the worst path of each side through every pin of the partition. The time that such a path spends outside the partition is counted from the mean clock arrival at the partition's registers, as the partition's own constraints count it. For an input it runs to the first pin inside, and for an output it runs from the last pin inside, so the whole wire of the crossing net is counted as outside. It must lie inside the partition's port budget of its sign-off configuration (Partition boundary above). Paths from or to a pad are held to the pad's own constraint instead. In shift the scan chains leave the partition at its ``scan_out`` pins and run on through flip-flops of the top, so the run also gives the hold and setup slack of each of those links.

Row by row
~~~~~~~~~~

The comparison (``scripts/flat/compare_budget.py``, run by ``make flat-timing``) turns each row's worst flat path into a figure at the pin. The flat figure is the value of the row's constraint at which that path would have no slack left. For setup it is the latest input arrival, or the largest setup of the receiver, that the chip still meets. For hold it is the earliest input arrival, or the lowest ``-min``, and for a bound it is the shortest bound. The margin is how far the flat figure lies beyond the budget, so it equals the flat slack while the constraints hold the sheet's figures. A row AGREES when its margin is at least 0 and is a MISS otherwise. It is also a MISS when the flat run read a constraint that differs from the sheet's by more than 5 ps, or of another kind. A row of the sheet that the flat run gives no figure for, or a figure that no row asks for, fails the comparison with exit 2, and a miss fails it with exit 1. The printed table also gives the sheet's own margin beside each row.

``make flat-timing-test``, which CI runs, checks the comparison on the written cases in ``tests/cases/flat``. It must pass figures inside every budget, report the result link's hold as a MISS when its slack is -0.2 ns, refuse the same figures against a partition budget of 0.2 ns, and fail with exit 2 on a set of figures that has no ``status`` setup path.

Results on the reference build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from run R23, release 1.3's ``make signoff`` at commit 6e70fc8 from an empty build folder: the final netlists of both levels and sign-off's extraction of each, read in the build folder of that checkout by the targets that ``make signoff`` runs after both levels' sign-off::

    make scan-shift clock-tree flat-timing

The comparison ended with exit 0: every row agrees and every path across the partition's boundary lies inside its budget.

The tree meets both limits at both corners, and the forwarded outputs keep their windows.

====================================  =========  =========  =====
Figure (ns)                           Slow       Fast       Limit
====================================  =========  =========  =====
``clk`` insertion, latest pin         3.29       1.53       3.5
``clk`` insertion, earliest pin       2.80       1.26
``clk`` skew                          0.49       0.27       0.6
``raintree`` pins                     2.92-3.29  1.26-1.53
``retrack`` pins                      2.80-3.09  1.26-1.39
SRAM clock pins (10)                  3.07-3.25  1.36-1.39
falling-edge pins (23)                2.96-3.10  1.26-1.32
``res_*`` data valid before the edge  12.89      12.71      7.5
``res_*`` data held after the edge    3.23       3.50       1.5
``rg_*`` data valid before the edge   28.53      29.09      13.0
``rg_*`` data held after the edge     3.62       3.62       1.5
====================================  =========  =========  =====

The whole chip meets setup and hold in both modes at both corners.

=========  =========  =========  ==========  ==========
Chip (ns)  Func slow  Func fast  Shift slow  Shift fast
=========  =========  =========  ==========  ==========
setup WNS  0.04       2.50       0.64        6.00
setup TNS  0.00       0.00       0.00        0.00
hold WNS   0.13       0.03       0.13        0.03
hold TNS   0.00       0.00       0.00        0.00
=========  =========  =========  ==========  ==========

Every row of the sheet agrees with the flat run at both corners, and every constraint that the flat run read is the sheet's. The tightest are the tester's other inputs in shift for hold (0.69 ns at slow, 0.19 ns at fast) and the tester's other outputs in shift for setup (0.64 ns at slow). The sheet is optimistic on the ADC setup, where the delay cells of the tester's inputs take about 4.5 ns, and on scan-in, whose worst flat path ends on a falling-edge ADC capture flip-flop at half a period instead of on the first flip-flop of a chain. It is pessimistic on the result link and scan-out, whose falling-edge flip-flops are clocked earlier than the sheet's assumed clock paths.

==============================  =====  ======  ==========  ============  ==========  ============  =====  =======
Row                             Check  Budget  Flat, slow  Margin, slow  Flat, fast  Margin, fast  Sheet  Verdict
==============================  =====  ======  ==========  ============  ==========  ============  =====  =======
ADC, I on the falling edge      setup  9.04    14.70       5.66          17.76       8.71          11.27  AGREES
ADC, I on the falling edge      hold   1.96    -1.20       3.16          -0.48       2.43          0.38   AGREES
ADC, Q on the rising edge       setup  9.04    13.98       4.94          17.45       8.41          10.45  AGREES
ADC, Q on the rising edge       hold   1.96    -3.49       5.45          -1.44       3.40          1.29   AGREES
command link                    setup  18.00   33.71       15.71         37.46       19.46         19.79  AGREES
command link                    hold   0.00    -3.28       3.28          -1.37       1.37          0.81   AGREES
PRF sync                        setup  8.33    2.78        5.56          1.19        7.15          7.17   AGREES
reset                           setup  8.33    2.78        5.55          1.10        7.24          7.17   AGREES
result link                     setup  7.50    11.96       4.46          12.16       4.66          2.99   AGREES
result link                     hold   -1.11   -2.52       1.41          -3.17       2.06          2.63   AGREES
range-gate port                 setup  13.00   27.57       14.57         28.53       15.53         14.15  AGREES
range-gate port                 hold   -1.59   -2.91       1.32          -3.30       1.71          2.15   AGREES
status                          setup  8.33    5.93        2.40          2.48        5.85          3.05   AGREES
status                          hold   0.00    -7.88       7.88          -3.12       3.12                 AGREES
tester, scan-in adc_data[3:0]   setup  10.00   15.15       5.15          17.93       7.93          26.80  AGREES
tester, scan-in adc_data[3:0]   hold   0.00    -2.55       2.55          -0.85       0.85          1.09   AGREES
tester, other inputs            setup  10.00   15.00       5.00          17.87       7.87          7.76   AGREES
tester, other inputs            hold   0.00    -0.69       0.69          -0.19       0.19          0.64   AGREES
reset in shift                  setup  10.00   4.56        5.44          1.73        8.27          8.84   AGREES
tester, scan-out res_data[3:0]  setup  10.00   11.55       1.55          16.26       6.26          0.13   AGREES
tester, scan-out res_data[3:0]  hold   0.00    -27.00      27.00         -22.74      22.74         28.30  AGREES
tester, other outputs           setup  10.00   10.64       0.64          16.00       6.00          0.13   AGREES
tester, other outputs           hold   0.00    -7.37       7.37          -2.94       2.94          28.30  AGREES
==============================  =====  ======  ==========  ============  ==========  ============  =====  =======

The sheet column is the sheet's margin at slow.

The scan links across the boundary keep at least 20.60 ns of hold and 16.35 ns of setup in shift, because the first flip-flop of each chain outside the partition (``adc_rx`` I capture or ``rg_tx`` data) captures on the falling edge of ``clk``, half a period after the partition's last flip-flop launches.

===============  ==========  ==========  ===========  ===========
Pin              Hold, slow  Hold, fast  Setup, slow  Setup, fast
===============  ==========  ==========  ===========  ===========
``scan_out[3]``  22.05       20.80       16.78        18.55
``scan_out[2]``  22.52       21.02       16.35        18.33
``scan_out[1]``  21.39       20.60       17.44        18.76
``scan_out[0]``  21.84       20.71       16.87        18.58
===============  ==========  ==========  ===========  ===========

At the boundary every path meets its timing and keeps the partition's port budget (Partition boundary above). The latest output is ``wave_req`` at 5.06 ns outside, 0.44 ns inside its 5.5 ns, and the latest input ``cfg_tau_min[6]`` at 1.91 ns, 1.09 ns inside its 3.0 ns. On the hold side the earliest output is ``wave_req`` at -0.10 ns, 0.10 ns inside the -0.2 ns that the partition holds.

=====  ======  =====  =============  ==========================================================  ====================================================  =============================
Mode   Side    Paths  Budget         Earliest outside, slow and fast                             Latest outside, slow and fast                         Outside budget, slow and fast
=====  ======  =====  =============  ==========================================================  ====================================================  =============================
func   input   233    0.10 to 3.00   0.55 (``cfg_conv_sigma[0]``), 0.20 (``cfg_conv_sigma[0]``)  1.91 (``cfg_tau_min[6]``), 0.71 (``cfg_tau_min[6]``)  0, 0
func   output  85     -0.20 to 5.50  -0.10 (``wave_req``), -0.07 (``wave_addr[7]``)              5.06 (``wave_req``), 1.95 (``fit_tau[1]``)            0, 0
shift  input   233    0.10 to 3.00   0.55 (``cfg_conv_sigma[0]``), 0.20 (``cfg_conv_sigma[0]``)  1.91 (``cfg_tau_min[6]``), 0.71 (``cfg_tau_min[6]``)  0, 0
shift  output  85     -0.20 to 5.50  -0.10 (``wave_req``), -0.07 (``wave_addr[7]``)              5.06 (``wave_req``), 1.95 (``fit_tau[1]``)            0, 0
=====  ======  =====  =============  ==========================================================  ====================================================  =============================

The top's constraints bound the ADC pins into the partition's scan inputs at a partition pin, which is a hierarchical pin in the flat netlist and no endpoint. The timing run therefore sets the same 20 ns bound through those pins. Not run: the typical corner, and the stage databases (``FLAT_SOURCE``) with these scripts. The sheet's margins are estimates from the assumed structures above, so a row can agree with the flat run while its sheet margin differs from the flat one by several nanoseconds.

Earlier runs are recorded in the runs records.
