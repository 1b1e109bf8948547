Fourth routed pass: clock balance, fill and the solver's target
===============================================================

This pass rebuilt both levels on a new machine, in two runs. Run R12 took the RTL of commit cc7a57b with the tree and fill changes below, and served to judge them. Run R13 took the RTL of commit 8bc46f4, with the fixes that R12 showed, and is the pass that sign-off reads.

The solver's multiply target
----------------------------

The partition's random-start comparison (``rtl``) failed in R11 with 35 differences in 64 runs, all bits of ``solver.difference`` at cycle 0. The multiply target had no reset, so Yosys folded it into the register file's read port for the multiply base (``merged address FF to cell``) and rebuilt it there as four unnamed flip-flops, beside the named register that still fed the range check and ``write_target``. From a random start the two copies disagree until the first multiply loads both. An Icarus bench of the solver alone against its netlist, from 2,000 equal random starts, found 293 starts that differ with the copies independent and none with the copy held equal to the register. With a reset on the target (commit 8bc46f4) Yosys keeps one register (3,900 flip-flops, none unnamed, against 3,904), and the check on a netlist synthesized from it reads::

    random: 0 differences from the RTL in 64 random runs of 20000 cycles

The chip bench and the partition's unit bench pass on the new RTL, with the same echo time (5,475 cycles) and latency (19,070 cycles).

The ADC clock tree
------------------

R11 failed the top's fanout limit on the ADC tree's root buffer (16 loads) and the port skew in shift mode (1.50 ns against 1.2 ns). The test clock muxes' ``clk`` inputs hung on a leaf of the register tree, so in shift mode the ADC capture flip-flops saw the whole register tree and then their own. The tree stage now:

* feeds each test clock mux from the end of the trunk behind a buffer, and delays it in the balance to the same target as the register tree, measured with the mux held in test mode and from the rising or falling arrival at its driver as each flip-flop needs, since the clock pad's falling arc is 0.7 ns slower at slow;
* splits every clock net of more than 8 loads into groups along its longer side, each behind a buffer;
* sizes the flip-flops that drive output pads up to ``sg13g2_sdfrbpq_2``.

At the tree stage, with placement parasitics and the shift constraints at slow:

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 tree, sign-off
     - R12 tree stage
   * - port registers, clock arrival
     - 3.0 to 4.68 ns (mean 3.18)
     - 2.58 to 3.37 ns (mean 3.23)
   * - ADC tree root, loads
     - 16
     - 2
   * - ``rg_data[0]`` shift output slack
     - -0.038 ns (sign-off)
     - +0.64 ns before the sizing, +1.09 ns after

A first try measured the ADC flip-flops from the test clock that the flow's constraints create at the mux input, and so added 4.8 ns of delay in two passes (ADC capture at 6.98 ns). The balance now adds the arrival at the mux's driver.

Fill
----

R11 failed the fill width and spacing rules on the partition (MnFil.a1 and MnFil.b, 2,058 markers) and, on the chip, fill against drawn metal (MnFil.c, 1,257 markers), with a short of the pad ring's supplies in LVS. The metal fill script now checks its gap pieces for width and spacing, cuts the markers out and opens the pieces again, and drops what still breaks a rule. An instance longer than 50 um on either side counts as a macro, so the I/O fillers of the east and west edges, only 2 to 10 um tall, get no fill.

R12 showed two more faults, and R13 has the fixes:

* The cut round the markers left vertices off the 5 nm grid (partition: ``metal2_filler_Offgrid`` 1,693, Metal3 692, Metal4 145, Metal5 14). The markers are now cut as boxes on the grid, and the script refuses a vertex off it.
* The chip routes in the partition's band between its core and die edge, about 10 um wide, where the partition's fill stood (chip: M2Fil.c 384, M4Fil.c 534, M3Fil.c 5, first at a chip wire 0.06 um from a fill bar at 2,098.9 um, 1,614.0 um). The partition's fill now keeps 12 um inside its die edge.

R12's sign-off of the partition passed every fill width and spacing rule of the extra decks. The chip's DRC and LVS alone on R12 found the supply short and the I/O filler faults gone, and the main, FEOL, well and density decks clean.

The partition's second ECO pass
-------------------------------

In R13 the second pass's repair session on the partition crashed at its first move::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

It crashed the same way with the guides cleared from the database, with the scan enable's paths excluded, and without ``repair_design``, while the first pass's session on the detailed route ran clean and plain ``swapMaster`` calls on the same database did not crash. That session's extraction read::

    eco: before max solver_gate.u_cell/SCE                                         -0.028
    eco: before max lane[0].gate.u_cell/SCE                                        -0.021
    eco: before max lane[0].datapath/error_product[34]$_DFF_P_/D                    0.005

The two misses run from ``scan_en`` into the clock gates' test enables, which sign-off holds constant in both modes, so the partition now takes one pass (``flow/retrack/eco/settings.tcl``). The top keeps two.

The top's last ECO edits
------------------------

The first sign-off of R13's top failed two items, which the top's ECO then took as edits (flow of commit d5ae65b), and the top's ECO, final and GDS stages were run again in a copy of the build folder::

    fail hold/shift/fast_1p32V_m40C: -0.052901 ns (at least 0), prf_sync to u_core/u_prf_counter/u_prf_sync/meta$_DFF_PN0_/D
    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core/u_echo/u_detect/u_add/_1535_/B 2.707 ns (at most 2.507)

``prf_sync`` takes a sixth tester delay cell, and a buffer beside the arbiter's ``o21ai_1`` drives the long ``det_rdata[11]`` net, since the kit has no larger ``o21ai``. The repair of both passes had left that net, and its antenna diode, over the limit.

The partition's mutants
-----------------------

Four sign-off runs of the partition on the same RTL and benches read 26, 25, 26 and 26 of 30 mutants caught. The first three ran at a patience of 3, and the third was stopped during its DRC once the cause below was found. The difference is mutant 19 (``count[2]`` held at 0 in ``count >= 16`` of the initial estimate, which cannot change the compare). Its proof runs under a CPU limit of 20 s, which the configuration's patience of 3 sets. In the third run it read::

    Networks are equivalent.  Time =     9.99 sec

and in the second, which shared the machine with the top's sign-off, flat timing and a gate-level simulation, it stopped undecided, so the mutant counted as a survivor. The partition's patience is now 6, which the fourth run took.

Results
-------

Sign-off of the partition (``build/signoff/retrack``, patience 6)::

    PASS  slack        42 of 42 items passed, 231 s
    PASS  mutants      2 of 2 items passed, 678 s
    PASS  drc          3 of 3 items passed, 2151 s
    SIGNOFF PASS retrack: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

with setup +0.005 ns at slow and hold +0.052 ns at fast in normal operation, 99.6% of lines and 98.4% of branches covered, 26 of 30 mutants and 16 of 20 in control caught, static drop 0.10%, and no DRC marker with the kit's extra rule decks.

Sign-off of the top, run from a second checkout on a copy of the build folder with the partition's passing run copied in (``build/signoff/raintree``)::

    PASS  slack        39 of 39 items passed, 66 s
    PASS  electrical   19 of 19 items passed, 66 s
    PASS  clocks       16 of 16 items passed, 90 s
    OPEN  routing      5 of 6 items passed, 310 s
    PASS  lvs          26 of 26 items passed, 859 s
    PASS  drc          3 of 3 items passed, 1478 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN raintree (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

The one open item is the bond pads' pins on TopMetal2, which the command counts as routing above Metal5 (``raintree:routing:top_layer``). The DRC counted no marker, with 803 markers inside the kit's pad cells where a bond pad meets its I/O cell left out by the command. With the partition's run counted, the chip's power is 64.5 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R13
   * - top setup, normal operation, slow (ns)
     - passes
     - +0.153
   * - top setup, shift, slow (ns)
     - -0.038 (``rg_data[0]``)
     - +0.894
   * - top hold, worst corner and mode (ns)
     - passes
     - +0.040 (fast)
   * - port registers' clock skew, shift, slow (ns)
     - 1.497
     - 0.689
   * - largest clock fanout
     - 16
     - 8 or less
   * - top DRC markers (fill)
     - 1,257
     - 0
   * - top LVS
     - supply short, I/O filler faults
     - clean
   * - partition DRC markers (fill)
     - 2,058
     - 0
   * - partition random RTL comparison
     - 35 of 64 differ
     - 0 of 64
   * - clock insertion and skew, slow (ns)
     - 3.14, 0.41
     - 3.29, 0.48
   * - flat setup, normal operation, slow (ns)
     - +0.07
     - +0.01

``make clock-tree``, ``make flat-timing``, ``make scan-shift``, ``make workload-gates`` and ``make figures`` ran on the final netlists and databases of R13 with sign-off's extraction. The workload passed on both final netlists together in 1,690 s (echo 5,474 cycles, latency 19,069 cycles), and the figures give 52.0% for the partition and 52.9% for the top at the floorplan. Flat timing meets setup and hold in both modes at both corners, and all 46 rows of the budget sheet agree. It still reports 78 partition outputs and 4 inputs that take more than their 2 ns port budget outside the partition at slow (``wave_req`` 4.95 ns, ``tbl_wdata[31]`` 2.33 ns).
