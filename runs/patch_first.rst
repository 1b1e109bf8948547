Runs P1 to P8: the functional ECO of the forwarded outputs
==========================================================

Release 1.2 loads the ``res_*`` and ``rg_*`` output registers only at their launch edges and takes the datapath reset there as a clear (see the interface, "Outputs in a reset"). The change reaches the routed top of release 1.1 as a functional ECO, the stage ``flow/raintree/patch``, and the runs P1 to P8 built that stage on one build folder under /var/cache, each from the start below. P8 is the patch of commit 0ed25a2, which runs R19 and R20 repeat (the later commits change the bench and the documents).

The start
---------

The top's layout is built from release 1.1's sources of the four changed files, kept in ``designs/release-1.1`` and listed in ``designs/raintree_start.json``. Only the synthesized netlist's source attributes differ from R18's, and the floorplan database came out byte for byte as R18's, so every later stage was taken from R18 unchanged. The start's final netlist and DEF carry R18's checksums:

.. code-block:: text

   ed14739cbc88a4bb6eaaebd0fcdcb03c845e8fc20a0e317f6c46ea14614e7785  build/raintree/final/6_final.v
   64ce3721e78a888bc38dec55087916f7f147c419c69837271e33b82d327345b5  build/raintree/final/6_final.def

The patch
---------

``flow/patch_cones.py`` flattens the new RTL's netlist, synthesized by the flow's own synthesis, and walks back from the D and RESET_B pins of the registers that ``flow/raintree/patch/registers.txt`` names to registers, macros, pads and two kept nets (``clk_rst_n`` and ``datapath_rst_n`` of the top). The mapper's buffers are left out. The cones hold 80 cells and one new register, ``last_word``. ``flow/raintree/patch/patch.tcl`` then works on a copy of the final database:

1. It creates the cells and nets, reconnects only D and RESET_B of the 23 kept registers, and removes what the old cones leave unloaded: the 20 tie cells that held the data registers' RESET_B high and one buffer of the old datapath reset to ``rg_strobe``.
2. It places every cell that drives one load beside that load and the rest at the mean of the cells that they join, taps the forwarded clocks' divider nets through a buffer beside the divider, and buffers the nets above the fanout limit in groups along the pad rows. It stops before routing above 100 added cells.
3. It puts each new cell in the nearest run of fill wide enough for it, so no start cell moves, and routes the changed nets with the incremental global router and the detailed router.
4. It puts an antenna diode in fill beside the first violating pin of each net that ``check_antennas`` names and routes again, and routes again whole any clock trunk that the router moved.
5. A second session drops the nets that the removed cells left empty and writes the database, netlist, DEF and parasitics to ``build/raintree/patch``.

What each run decided
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause and change
   * - P1
     - stopped (signal 6) after the cone copy
     - Nets dropped while the incremental router ran. They now go in a session of their own after routing.
   * - P2
     - stopped in ``repair_antennas`` (DPL-0036)
     - The repair's legalizer finds no room among the fill. Diodes are now put in fill by the patch itself.
   * - P3
     - routed, 104 cells; sign-off: two clock trunks open, setup -3.03 ns, slew 3.09 ns
     - Inputs were taken from the nearest buffer copy of every net, so the clear came through the reset tree's last buffers. Only static inputs (``test_mode``) and reset pins do that now. The router moved two clock trunks beside new cells and left them open.
   * - P4
     - routed; sign-off: recovery -2.97 ns, setup -2.75 ns, capacitance 379 fF
     - The output registers' RESET_B came from the chip reset tree's last buffers, a half cycle too late. They now take the tree's root through buffers of their own.
   * - P5
     - routed; sign-off: setup -1.12 ns, every other check that ran passed (opens gone)
     - Trunks that the router moves are routed again whole. The o21ai cells in front of the output registers sat at the mean of their inputs and drove up to 0.14 pF of wire at 1.7 to 2.2 ns slew.
   * - P6
     - routed; setup -1.18 ns in the flow's report
     - Cells that drive one load now sit beside it. The launch logic loaded the ``res_clk`` divider far from it, whose edge slowed to 2.4 ns.
   * - P7
     - routed; setup -1.29 ns in the flow's report
     - The divider nets feed the patch through a buffer beside the divider, and a far driver is upsized where the kit has a stronger cell. The upsized ``nand2b`` cells then drove 0.16 to 0.17 pF of wire to the group buffers at 0.8 to 0.9 ns slew.
   * - P8
     - routed, 97 cells and 11 diodes; setup +0.001 ns in the flow's report, hold +0.30 ns at fast; sign-off of a snapshot passed every check that it reached
     - A far group hangs behind a ``buf_16`` beside its driver, which drives as many loads directly as its fanout allows, and the dividers are tapped with a ``buf_16``. ``nor2b`` of the ``rg_clk`` launch was upsized.

P5's sign-off (of a snapshot of its database) passed ``frozen`` (``cells_added`` 88, ``cells_moved`` 0), ``equiv``, ``rtl``, ``structure``, ``crossings``, ``electrical``, ``parasitics``, ``antenna``, ``placement``, ``grid``, ``ir``, ``power``, ``bench``, ``gatesim``, ``coverage`` and ``mutants``. Its ``lvs`` stopped on the partition's GDS, which the build folder had rebuilt without a sign-off of its own, and it was stopped before ``routing`` and ``drc``. The sign-off command counts neither the diodes nor the fill in ``cells_added``.

P8's sign-off, again of a snapshot, passed ``lock``, ``design``, ``size``, ``structure``, ``crossings``, ``equiv``, ``bench``, ``antenna``, ``coverage``, ``frozen``, ``parasitics``, ``electrical``, ``slack``, ``corners``, ``placement``, ``constrained``, ``clocks``, ``exceptions``, ``sdc``, ``power``, ``grid``, ``macros``, ``ir`` and ``gatesim`` before it was stopped for the release run. The flow's report of P8 (``make ports``, flow constraints with ``test_mode`` free) gives the output registers' D pins +0.001 to +0.36 ns of setup at slow and +0.30 ns of hold at fast or more. The worst path runs from the reset flag through the test-mode multiplexer of the synchronized reset, which sign-off's functional mode holds still. ``make scan-shift`` passed on P8's netlists with ``last_word`` named, and failed without the name.
