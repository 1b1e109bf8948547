First routed pass
=================

Both levels were taken from detailed placement through the clock tree, global and detailed routing, an ECO on the routed database, extraction and GDS, and each was run through the full sign-off. The RTL is that of commit a4d6c2f, the freeze. R3 was built by the flow of commit dc34e66 and R4 by that of commit c4a426e. The runs are R1 to R4 in the table of runs. Figures from the sign-off command are at each corner alone with its own parasitics; figures from the flow are from its sessions with both corners loaded, which read the forwarded outputs wrongly (see below).

The partition
-------------

R1 was the first sign-off of the routed partition. It routed clean (no router marker, no antenna violation, DRC and LVS passed), but the flow had read +0.85 ns of setup slack where sign-off read -0.31 ns. Two causes were found. The flow extracted with the platform's rules, which give the vias far less resistance than the kit's rules and its 20 ohm a cut, and its timer did not use the extracted parasitics at all until the SPEF was read back. With the kit's rules, the cut resistance and the SPEF read back, the flow's nominal figure came to -0.12 ns on the same database, against sign-off's -0.31 ns with the slow corner's 12% more wire capacitance.

The ECO stage then repaired with those parasitics and a setup margin of 0.2 ns. It clocked the divider's numerator sign bit two tree levels earlier, and put buffers beside two erf table inputs and one decay table output that sign-off had read over the SRAMs' own slew and load limits. Extraction had to move to a session of its own, since it rewrites the wires and the router then refuses them (DRT-1010).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow (ns)
     - TNS (ns)
     - Hold, fast (ns)
     - Electrical
     - Verdict
   * - R1, routed
     - -0.31
     - -6.92
     - +0.021
     - 3 SRAM pins over
     - FAIL
   * - R3, after the ECO
     - -0.27
     - -5.57
     - see runs table
     - pass
     - FAIL

What is left is one path family. Every failing endpoint is a bit of the divider's remainder, reached from the divider's operands or from the remainder itself through two restoring steps in one cycle::

    fail setup/func/slow_1p08V_125C: -0.27076 ns (at least 0), solver/divider.denominator[1]$_DFFE_PP_/Q
         to solver/divider.remainder[26]$_SDFFCE_PN0P_/D; 32 of 7886 endpoints miss, by 5.568 ns in all

Useful skew cannot close it, because the remainder feeds itself. The divider needs one restoring step a cycle, which costs 16 cycles a division and fits the latency margin. That is an RTL change after the freeze, with this report line as its reason, and it is left for the next pass.

The top
-------

The first tree at the top was built with the tree builder limited to the nets that drive clock pins, so that a hand-made trunk would stand. The builder then skipped the main clock net, and repair hung 224 sinks on one buffer. The flow now builds the tree from the pad as it does for the partition, and makes the trunk afterwards: a root buffer goes beside the southwest pad, and the nets from it to the tree's first branch carry a rule of twice the width and spacing. The test clocks at the ADC and command clock muxes are created only after the tree, since the builder stops on a second clock at a mux (CTS-0114).

With both corners loaded, the forwarded clocks took the slow corner's latency through their pads against the fast corner's data, and the flow read a hold miss of 3.6 ns on ``rg_data`` where the fast corner alone gives +2.1 ns. The flow therefore leaves the hold of the forwarded outputs to sign-off.

R2, the first sign-off of the routed top, found one trunk net open at a buffer's Metal1 pin, with minimum-area markers on Metal3, and shift-mode hold misses of up to 1.9 ns on the tester's inputs. The ECO now keeps the trunk rule on Metal3 to Metal5 and reroutes the trunk, and puts four delay cells behind each of the 19 tester inputs. The router was given no layer for the trunk, and the final DEF shows its two nets on Metal1 to Metal4 with no Metal5 segment, so the plan's Metal5 trunk is not yet built. R4 then ran clean of opens, with LVS, parasitics, electrical, IR, crossings, equivalence, rtl, gatesim and mutants passing. What it leaves is in ``signoff/pending``:

- setup at the slow corner from the FFT's span mask to the bank0 SRAM's address (-1.33 ns), since the tree clocks the SRAMs 0.7 ns or more before the registers
- port skew of the forwarded-output flip-flops at the pads (1.32 ns at slow)
- the range-gate outputs in shift mode (-0.09 ns)
- 2,065 DRC markers in the decks that had finished when this was written, from the chip's metal fill, its missing Activ fill and the fill near the pads::

    449 Pad.fR_M2, 90 Pad.fR_TM2, 66 Pad.fR_TM1 ...   (back end)
    986 M2.d, 167 M3.d, 47 M4.d, 18 M5.d              (minimum area)
    12 M3Fil.h, 10 M2Fil.h, 7 M4Fil.h, 7 AFil.g2 ...  (fill)

Two of the kit's decks had run for over 50 minutes and not finished when this record was written, so the run has no verdict here.

Left unchecked
--------------

The Activ and gate poly fill of the chip was not run, because the kit's script does not finish it on a die this size. The flow's own two-corner figures for the forwarded outputs are not used for any decision.
