Interface budgets
=================

raintree meets its board on four timed links and, in test, on its scan pins. The ADC and the command link send their own clock with their data. The result link and the range-gate port forward clocks divided from ``clk`` through the same pads as their data. Every budget here is counted at the chip's pins against the pin of the clock that the data travels with, which is how the constraints count it.

The figures come from ``scripts/budget_sheet.py``. It reads the pad and cell delays from the kit's Liberty and the SRAM and pad sizes from the kit's LEF under ``$PDK_ROOT``, and the bond pad size and seal ring offset from the flow's platform settings under ``$FLOW_HOME``. Run it from the top of the checkout::

    python3 scripts/budget_sheet.py

It prints every table of this page. It exits with 1 when a margin is negative or a pad row is too short, and with 2 when a file, cell or timing arc cannot be read. If you change an assumption, change it in the script and copy the new figures here.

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
``sg13g2_dlygate4sd3_1`` delay cell, faster edge          0.78   0.36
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

Flat timing against the budgets
-------------------------------

The budgets above are checked on the whole chip by two scripts of the project's own, which read the netlists of both levels into one OpenSTA session, with the partition's netlist in place of its abstract and each level's parasitics stitched at the partition's pins. Each mode and corner runs in a session of its own, because a session with several corners mixes their latencies on the forwarded clocks. Run them from the top of the checkout::

    make clock-tree
    make flat-timing

Both read the final netlists and extracted parasitics of each level by default. With ``FLAT_SOURCE=7_cts`` or ``FLAT_SOURCE=6_detail_place`` they read a copy of that stage's database of each level instead, with wires estimated from the placement, so you can follow the figures before routing. Before the tree is built the timing run uses ideal clocks. Figures and paths are written to ``build/flat`` (or ``build/flat/<stage>``), and ``summary.txt`` there holds the comparison. Each script exits with 1 when a limit or budget is missed, and the comparison exits with 2 when a file or a line of figures cannot be read. ``make clock-tree-test`` and ``make flat-timing-test`` show each of them refusing a bad input.

The clock tree report measures, in normal operation and without the derates, the latency of the active edge from the ``clk`` pad to every register and SRAM clock pin of both levels. The skew is the spread of those latencies over the ``clk`` domain, and ``adc_clk`` and ``cmd_clk`` are reported on their own. The limits are the specification's, 3.5 ns of insertion and 0.6 ns of skew. The report also times each forwarded clock against its data at the pads, against the receiver window of the raintree interface: data valid 7.5 ns (``res_*``) or 13 ns (``rg_*``) before the sampling edge, and held 1.5 ns after the edge before it.

The timing run reports setup and hold over the chip in both modes at the slow and fast corners, the pad paths in the groups of this sheet, and the worst path of each side through every pin of the partition. The time that such a path spends outside the partition is counted from the mean clock arrival at the partition's registers, as the partition's own constraints count it. For an input it runs to the first pin inside, and for an output it runs from the last pin inside, so the whole wire of the crossing net is counted as outside. It must lie inside the partition's port budget of its sign-off configuration, 0.1 to 2.0 ns on inputs and 0 to 2.0 ns on outputs. Paths from or to a pad are held to the pad's own constraint instead.

The figures below come from the final netlists of both levels and their extracted parasitics, after the ECO of runs R3 and R4 (flow of commit c4a426e, RTL of commit a4d6c2f). The flow writes one nominal SPEF for each level, so the slow and fast sessions share its wires.

=====================================  =========  =========  =====
Figure (ns)                            Slow       Fast       Limit
=====================================  =========  =========  =====
``clk`` insertion, latest pin          3.76       1.82       3.5
``clk`` insertion, earliest pin        1.28       0.61
``clk`` skew                           2.48       1.22       0.6
``raintree`` register pins             1.98-3.76  0.94-1.82
``retrack`` pins                       3.03-3.45  1.48-1.68
falling-edge pins (22)                 3.21-3.76  1.45-1.82
``res_*`` data valid before the edge   11.09      11.77      7.5
``res_*`` data held after the edge     4.57       4.09       1.5
``rg_*`` data valid before the edge    27.64      28.57      13.0
``rg_*`` data held after the edge      4.18       3.93       1.5
=====================================  =========  =========  =====

The tree misses both limits. The earliest pins are the top's SRAMs (``wave1`` at 1.28 ns), which are clocked about 0.7 ns before the earliest of the top's registers, more than the 0.3 ns that the plan allows. The partition's registers arrive 1.0 to 1.5 ns after the top's, so the top's tree does not yet allow for the partition's own insertion. The latest pins are the falling-edge ``res_data`` flip-flops at the pads, which pay for the slower falling arc of the clock pad and their inverter. The forwarded outputs keep their windows at both corners.

Every pad path keeps positive slack at both corners in both modes. The flat setup margins lie about 4 ns under this sheet's on the ADC inputs, where the delay cells of the tester's inputs take part of them, and 2.6 ns under it on the command inputs. Scan-in differs most, because its worst setup path in the flat run is the data input of the falling-edge ADC capture flip-flops, which the shift mode times at half a period. The other groups lie within 0.5 ns of the sheet.

==============  ======  ============  ============  ===========  ==========
Pads            Corner  Sheet setup   Flat setup    Sheet hold   Flat hold
==============  ======  ============  ============  ===========  ==========
``adc_*`` I     slow    11.27         7.26          0.38         2.74
``adc_*`` Q     slow    10.45         6.54          1.29         3.54
``cmd_*``       slow    19.79         17.22         0.81         2.61
``res_*``       slow    2.99          2.71          2.63         2.94
``rg_*``        slow    14.15         13.74         2.15         2.03
``res_*``       fast    3.95          3.74          2.62         2.74
``rg_*``        fast    15.12         15.03         2.14         2.08
scan-in         slow    26.80         7.17          1.09         0.62
scan-out        slow    0.13          1.21          28.30        27.22
``status``      slow                  0.14                       6.83
==============  ======  ============  ============  ===========  ==========

At the boundary every path meets its timing, but the partition's port budgets are not kept: 83 of the 85 outputs need more than the 2.0 ns outside at the slow corner (``wave_req`` 6.87 ns), and 4 inputs need more than 2.0 ns (``wave_data[29]`` 2.15 ns). The partition's late clock and the crossing of the die to ``echo_proc`` and ``track`` cause both.

=======================  =========  =========  ===========  ===========
Chip (ns)                Func slow  Func fast  Shift slow   Shift fast
=======================  =========  =========  ===========  ===========
setup WNS                -0.98      2.56       0.09         5.58
setup TNS                -6.47      0.00       0.00         0.00
hold WNS                 0.15       0.04       0.15         0.02
hold TNS                 0.00       0.00       0.00         0.00
=======================  =========  =========  ===========  ===========

The top's constraints bound the ADC pins into the partition's scan inputs at a partition pin, which is a hierarchical pin in the flat netlist and no endpoint. The timing run therefore sets the same 20 ns bound through those pins. Not run: the typical corner, and a parasitic extraction by corner.
