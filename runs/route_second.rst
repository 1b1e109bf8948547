Second routed pass
==================

This pass takes the two RTL changes that the first pass called for (the divider's two quotient bits from three comparisons side by side, and the lanes' valid bits cleared on load, commit 4f46178), the balanced clock tree of the top (see :doc:`clock_balance`) and the chip's Activ fill, through both levels again.

R5: the partition with the new divider
--------------------------------------

The divider's paths were gone, and the flow's final report, on its own nominal extraction, read a new worst path on the lane multiplier::

    worst slack max -0.83
    Startpoint: lane[0].datapath/model_right[7]$_DFFE_PP_
    Endpoint: lane[0].datapath/model_product[31]$_DFF_P_

After the tree the same path had read +0.02 ns with placement parasitics, so the tree stage had nothing to repair. The ECO stage failed first on its useful-skew edit of the divider, which named a flip-flop that the new divider no longer has, and the edit was removed. The tree stage of the partition now repairs setup with 0.5 ns of margin (``CTS_SETUP_MARGIN``).

R6: the partition with the margin
---------------------------------

Global routing read -0.53 ns (was -1.18), detailed routing -0.41 ns, and the flow's final report +0.17 ns. Sign-off::

    fail setup/func/slow_1p08V_125C: -0.094203 ns (at least 0), lane[0].datapath/model_right[6]$_DFFE_PP_/Q
        to lane[0].datapath/model_product[31]$_DFF_P_/D; 2 of 7954 endpoints miss
    fail slew/func/slow_1p08V_125C: 2 pins over; worst decay_odd/u_macro/A_DIN[13] 0.6393 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst decay_odd/u_macro/A_DOUT[12] 77.96 fF (at most 64)
    SIGNOFF FAIL retrack (not signed off): 25 passed; failed: electrical; open: rtl, slack

Hold +0.042 ns, DRC, LVS, IR, gatesim and coverage pass, and the mutants pass with the partition's unit bench as an extra bench (control 15 of 20). The ECO's list of SRAM pins to buffer came from R3 and no longer matched, so the ECO now finds every SRAM pin above 85% of the kit's slew or load limit from its own timing. The ECO's setup repair reads wire load models once the incremental router runs (EST-0027), and it saw +0.205 ns where the extraction read -0.41 ns. Repairing before the router started worked at the top but broke two nets of a lane in the partition's detailed route (DRT-0206, run aborted), so the partition keeps the late repair and its setup miss stays open.

R7: the top with the balanced tree
----------------------------------

The flat clock report on the final netlists and extracted parasitics of R6 and R7 (``make clock-tree``)::

    clk insertion_max 3.166 at u_core/u_echo/u_detect/u_add/sum_word[6]$_SDFF_PP1_/CLK
    clk skew 0.555
    clk raintree pins 1885 insertion 2.691 to 3.166
    clk retrack pins 3908 insertion 2.611 to 3.004
    PASS clk insertion 3.166 ns, max 3.500 ns
    PASS clk skew 0.555 ns, max 0.600 ns

At fast, insertion 1.54 ns and skew 0.30 ns. Sign-off passed setup in normal operation (+0.137 ns, was -1.33 ns), shift output setup, port skew and clock slew, whose pending rows were removed. It failed shift-mode input hold (-0.19 ns on ``adc_data[3]``), three electrical items (a partition output net at 2.77 ns of slew, 304 fF on one command register, a fanout of 11 on the pad flip-flops' new clock net) and the status port's missing ``-max`` output delay. LVS and levels failed because the partition's own run had not finished when the top's checks read it. With the extra rule decks left out, the DRC run took 22 minutes. The minimum-area markers of R4 are gone, and 803 Pad.fR markers at the kit's bond pads are noted and not counted. What is left is density (M1Fil.h to M5Fil.h in 800 um windows over the partition, GFil.g) and 1,536 ``metal1_pin_Offgrid`` markers inside an SRAM of the partition.

Density over the partition is real. A KLayout count of the final GDS gives, in the window from (1200, 1200) to (2000, 2000) um, 11% Metal2 drawn and 1% Metal2 fill, against 11% and 23% in a window over the top's own logic. The kit's fill patterns find no room between the partition's wires, and the partition's GDS has no fill of its own.

R8: the partition with the SRAM pins buffered
---------------------------------------------

The ECO found twelve SRAM pins above 85% of the kit's limits and put a buffer beside each, and kept its setup repair after the router starts (a repair before it broke two lane nets, DRT-0206, in an aborted attempt). Sign-off::

    fail setup/func/slow_1p08V_125C: -0.094308 ns (at least 0), lane[0].datapath/model_right[6]$_DFFE_PP_/Q
        to lane[0].datapath/model_product[31]$_DFF_P_/D; 2 of 7954 endpoints miss
    fail random: 34 differences from the RTL in 64 random runs of 20000 cycles: solver.difference[10] in cycle 1, ...
    SIGNOFF OPEN retrack (not signed off): 26 passed; open: rtl, slack

Electrical passes now, with hold +0.042 ns, IR, DRC with the extra rule decks, LVS, gatesim 24 of 24 and coverage 99.6% and 98.7%. The flat clock report on R8 with the top's R9::

    PASS clk insertion 3.164 ns, max 3.500 ns
    PASS clk skew 0.554 ns, max 0.600 ns

and at fast 1.53 ns and 0.29 ns. Flat timing (``make flat-timing``) reads +0.17 ns of setup at slow in normal operation, and -0.11 ns of hold at slow (-0.05 ns at fast) on the path from the command decoder's table data into the twiddle SRAM, which sign-off also reports.

R9 and R10: the top with the ECO's repair moved and moved back
--------------------------------------------------------------

In R9 the top's ECO repaired slew, load and setup before its incremental router started, so that the repair could read the extracted parasitics. The cells and nets that it made were left unrouted::

    fail slow_1p08V_125C: 7 of 22484 loaded nets have no or partial parasitics (unrouted or open?): net5754, ...
    fail opens: 7 opens: net5754 is in 9 pieces, ...
    SIGNOFF FAIL raintree (not signed off): 23 passed; failed: routing, lvs, parasitics, slack, electrical; open: drc, levels

Setup in normal operation, shift output setup, port skew, clock slew, the status constraint and the shift-mode input hold (five delay cells) all passed in R9. The repair was moved back after the router starts (flow of commit 49fce2b) and the top's ECO, final and GDS stages were run again as R10. Only part of the sign-off was run on R10 (``--only parasitics,routing,antenna,electrical,slack,clocks,sdc``): every net is annotated, routing has only the bond-pad item of ``signoff/pending``, and clocks and sdc pass. Hold misses by 0.175 ns at slow (0.098 ns at fast) on one path into the twiddle SRAM, and the partition output ``wave_addr[0]`` has 2.78 ns of slew against 2.51 ns; neither is repaired by the ECO, whose resizer reads no parasitics once its router runs.

R9's DRC ran without the extra rule decks in 22 minutes. Its markers are the metal density over the partition, the GatPoly density and the SRAM pin grid given in R7, which R10 does not change. Its LVS reported, besides the seven opens, that nothing showed the partition clean, and levels that no run of the partition had judged its GDS, though run R8 had passed drc and lvs on that GDS; this was not resolved. The layout picture of the top is R10's.
