Runs R21 to R23: release 1.3
============================

Release 1.3 mends three faults of the core's RTL (review rows K1 to K3) and lays the top out again from that RTL, with no ECO. Run R21 built both levels in the working build folder and signed off the top there. Run R22 was ``make signoff`` from an empty build folder and was stopped once R21's mutants showed a survivor in the new code. Run R23 is release 1.3's ``make signoff``.

The failing tests
-----------------

``runs/bench_release_1_2.txt`` holds the chip bench on release 1.2's RTL (commit 097f175) with the two new tests. ``gates_back_to_back`` fails with 17 errors (``echo count 1, expected 4`` and every bin of two periods wrong) and ``gate_meets_fit`` with 6, in five of its 21 rounds:

.. code-block:: text

   round  cycle      updates seen
   4      17 or 18   one, the GATE's values with the loop step
   6      21         two, both with the GATE's values
   7      19         one, the GATE's values, while the fit record reports the loop's gate
   12     20         two, both with the GATE's values
   13     17         one, the GATE's values with the loop step

Both pass on the RTL of commit 2dea83d and later, with every other run of the chip bench.

The receiver reset's crossing has no zero-delay simulation that shows it, so its failing test is sign-off's ``crossings`` check. It was run on a database of each release's synthesized top, written by OpenROAD with ``read_lef`` (the kit's, the pads', the SRAMs' and the partition's abstract), ``read_verilog``, ``link_design raintree`` and ``write_db``, under a copy of the top's configuration that reads that database and the partition's final views. The copy for release 1.2 has the reset row without the ADC reset flag, ``from = ["rst_n"]``:

.. code-block:: text

   release 1.2 (commit 097f175)
   FAIL  crossings    9 of 11 items passed, 6 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core.u_clock_reset.adc_reset_active (clk)
           to u_core.u_clock_reset.u_adc_rx_reset.stage (adc_clk). Mend the design, or list them
           scheme = "reset"; from = ["u_core.u_clock_reset.adc_reset_active"]

   release 1.3 (commit 2dea83d), with the committed crossing rows
   FAIL  crossings    11 of 12 items passed, 6 s

On release 1.3 the functional mode passes, with the flag's synchronizer row. The one item that fails on both, ``unlisted/shift`` from ``adc_data`` to the ADC capture flip-flops, comes from the synthesized netlists, which have no scan chains yet, so the check searches the shift mode as a functional one. On the routed top, where the chains stand, the check leaves that mode out (``mode shift only shifts scan chains, and was not searched``) and passes 10 of 10 in R21 and in R23.

Run R21
-------

R21 built both levels from synthesis to GDS in the working build folder, on eight flow threads a level, from the RTL and flow of commit 2dea83d. The top's detailed routing left no violation and no antenna. Its closure ECO found the period queue's fit registers up to 1.06 ns late on the extracted parasitics, from the partition's outputs, and mended them in its first pass (``fit_emax[1]`` +0.250 ns after). With both corners in one session the ECO's report also gives the result link's output pins at -0.144 ns, which is the mixed latency of the forwarded clock that sign-off avoids by timing one corner a session. The flow's final report, one corner a session, gives +0.09 ns of setup at slow and +0.05 ns of hold at fast.

Stage wall times, with the other level's stages beside them:

.. list-table::
   :header-rows: 1

   * - Stage
     - retrack (s)
     - raintree (s)
   * - synthesis
     - 346
     - 39
   * - global placement
     - 211
     - 106
   * - clock tree
     - 101
     - 69
   * - global routing
     - 408
     - 304
   * - detailed routing
     - 1,058
     - 618
   * - ECO with rerouting
     - 687
     - 674
   * - GDS
     - 124
     - 117

The top's sign-off in R21 (``signoff run signoff/raintree.toml -j 6``) passed every check that does not need the partition's own sign-off: slack at +0.089 ns of setup and +0.049 ns of hold, ``crossings``, ``equiv``, DRC, coverage at 99.8% and 99.3%, and mutants at 26 of 30 and 17 of 20. ``routing`` stayed open on the ``tool:`` row. ``lvs`` and ``levels`` failed, because no run of the partition's own had judged its GDS in that folder, and ``record`` failed against release 1.2's figures. Its mutants check named a survivor in the new range-gate queue::

   note: survivor 10 (all): rtl/core/rg_tx.sv:50: bit 14 of the value after 'if (send) begin' stuck at 0,
   in the logic of u_core.u_rg_tx.tail_delay (Yosys's $mux, pin Y, bit 14 of 24)

Only two rounds of ``gate_meets_fit`` left an update waiting in the queue's second entry, and both had that bit at 0. Commit 6e70fc8 gives each round values that alternate between a pattern and its complement with one bit swept, steers rounds into the second entry until every bit of both entries has been sent at 1 and at 0, and fails the run when that coverage is not reached. The hand-made fault (bit 14 held at 0 where the entry loads) and four other bit faults of both entries then fail the test. ``signoff run --only design,bench`` passed with 31.4 s of simulation against the limit of 40 s.

Run R22, stopped
----------------

R22 was ``make -j 2 signoff JOBS=14 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 7bf3da6 with an empty build folder. Both levels' final netlists and DEFs equal R21's (SHA-256 ``99d8d43c...`` and ``bd35a714...`` for the top, ``fc29432d...`` and ``8c594879...`` for the partition). It was stopped in the partition's sign-off to take the bench of commit 6e70fc8, since the sign-off of both levels reads that bench.

Run R23
-------

R23 is release 1.3's ``make signoff``, in a fresh clone of commit 6e70fc8 with ``build`` linked to an empty folder under ``/var/cache``::

    make -j 2 signoff JOBS=14 SIGNOFF_FLAGS=--record

``.ci/run`` ran beside its layout stages on a clean clone of the same commit with an empty HOME and passed in 1,485 s. The command ended with exit 0 after 7,061 s. Both levels' final netlists and DEFs have R21's SHA-256 checksums:

.. code-block:: text

   99d8d43cbd160324996f884ecae60eedd1b59792e8e6b118c8a7b747b70f2da0  build/raintree/final/6_final.v
   bd35a71475c84bf6240d127384a573847a00455641bba7c9a0ea1f97871cb7bb  build/raintree/final/6_final.def
   fc29432ddd8fafbba3a41e2ddfe121335d225a577d05e97b27d6eeb0f776211b  build/retrack/final/6_final.v
   8c5948797d393d2e8f9003839abacd7a7f5e4492176a246053a2b2b84ffd64a0  build/retrack/final/6_final.def

The partition's routed picture equals the one committed from run R14 byte for byte. Both sign-off runs ran one after the other with nothing else of the run beside them, and the partition's proved mutant 19:

.. code-block:: text

   SIGNOFF PASS retrack: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  crossings    10 of 10 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 524 s
   OPEN  routing      5 of 6 items passed, 280 s
           fail top_layer: 50 nets above Metal5: adc_clk on TopMetal2 at 105.000 391.000 um, ...
   SIGNOFF OPEN raintree (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``retrack``
     - ``raintree``
   * - Setup, slow (functional / shift)
     - +0.043 ns
     - +0.089 ns / +0.643 ns
   * - Hold, fast
     - +0.029 ns
     - +0.049 ns
   * - Static drop
     - 0.085%
     - 0.215%
   * - Power
     - 18.0 mW
     - 64.6 mW for the chip
   * - Coverage, lines and branches
     - 99.6% and 98.4%
     - 99.8% and 99.3%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Cells after synthesis
     - 49,361
     - 17,210
   * - Cell area
     - 756,590 um2
     - 355,243 um2
   * - Port registers' clock skew
     -
     - 1.10 ns

The top's survivors are 8, 14 and 26 over all modules and 97, 100 and 103 in control, the six of release 1.2's draw that no pin-level test catches (see the verification notes, Mutants). The queue's fault of R21 is caught. The top's worst setup path is the release of the ``clk`` domain's reset synchronizer into the ``res_data`` registers, a recovery check half a cycle long at slow (+0.089 ns). ``record`` wrote ``runs/signoff.csv``: against release 1.2's figures the top's cell area rose from 348,514 to 355,243 um2, the synthesized cells from 16,874 to 17,210, the timed endpoints from 11,608 to 11,852, the excepted endpoints fell from 1,831 to 1,815, and setup fell from +0.177 to +0.089 ns. The partition's rows stayed within their rounding.

``make ports``, in the flow's constraints with ``test_mode`` free, gives the forwarded outputs and the changed units at each corner (setup, then hold, in ns; an excerpt):

.. code-block:: text

   endpoint, setup and hold                                          slow               typ              fast
   res_data[5]                                                4.457 1.529       4.574 1.900       4.661 2.109
   rg_data[10]                                               15.313 1.318      15.576 1.564      15.739 1.708
   u_core/u_res_tx/res_data[7]$_DFFE_NN0P_/D                  0.173 1.403       1.623 0.822       2.387 0.498
   u_core/u_rg_tx/last_word$_DFFE_NN0P_/D                     0.729 1.004       1.911 0.577       2.525 0.345
   from:reset_flag                                            0.173 5.818       1.623 5.190       2.387 4.879
   to:adc_rx:437_pins                                        31.323 0.619      32.009 0.353      32.393 0.216
   to:adc_rx_clear:8_pins                                    31.837 1.028      32.327 0.598      32.595 0.367
   to:rg_tx_queue:8_pins                                      4.663 1.858       6.041 1.083       6.831 0.659
   to:rg_tx_entries:192_pins                                  1.417 0.309       4.075 0.181       5.547 0.102
   to:rg_tx_gains:48_pins                                     2.114 0.283       4.523 0.160       5.842 0.086

The project's checks
--------------------

* ``make ports``, ``make scan-shift``, ``make clock-tree``, ``make flat-timing`` and ``make figures`` passed inside ``make signoff``. Scan shifts four chains of 1,565, 1,565, 1,565 and 1,566 flip-flops, every flip-flop of both levels on a chain.
* Clock insertion 3.287 ns and skew 0.487 ns at slow, 1.535 and 0.273 ns at fast. ``res_clk``'s data is valid 12.89 ns before its edge and held 3.23 ns after at slow, ``rg_clk``'s 28.53 and 3.62 ns.
* Flat timing: setup +0.04 ns and hold +0.03 ns, every budget row agreeing, every partition port inside its budget.
* Utilization at the floorplan: ``retrack`` 52.0% of its core, the top 53.1% of its region.
* The top's closure ECO left 635 hold cells in the top, 200 chains of them in the command FIFO (``scripts/hold_cells.tcl``), against 171 in R17.

``make signoff`` printed ``Nothing to be done`` for ``check_routing-retrack`` and ``check_routing-raintree``. They were written as one pattern rule, and make applies no pattern rule to a phony target, so the routing-layer check did not run inside R23. Commit be772e2 gives each level its own rule. In R23's checkout, after it took that commit, ``make check_routing-retrack check_routing-raintree`` ran on the final databases, which the commit does not touch, and passed::

   check_routing: retrack PASS (no signal wire, via or pin above Metal5 outside the pads)
   check_routing: raintree, build/raintree/final/6_final.odb
   signal wires by layer: Metal2 80560, Metal3 42629, Metal4 7057, Metal5 2416
   supply wires by layer: Metal1 830, Metal5 2986, TopMetal1 94, TopMetal2 51
   signal pins above Metal5: 50, 50 on their own pads
   check_routing: raintree PASS (no signal wire, via or pin above Metal5 outside the pads)

Release runs and after
----------------------

``make workload-gates`` started in the same checkout while the top's sign-off ran its LVS and DRC, after its mutants check had passed. Once ``make signoff`` had ended, the release runs (outside the build folder, so that the top's ``levels`` item reads only the partition's sign-off) and ``make handoff`` followed beside it:

.. code-block:: text

   signoff run signoff/retrack.toml --release -j 6 --out /var/cache/raintree/release-r23/retrack
   PASS  mutants      2 of 2 items passed, 962 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS retrack: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

   signoff run signoff/raintree.toml --release -j 6 --out /var/cache/raintree/release-r23/raintree
   FAIL  routing      5 of 6 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 1156 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL raintree (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

The partition's release run, with the chip bench alone, caught 26 of 30 mutants over all modules and 14 of 20 in control, and proved mutant 19 beside the top's release run and the workload on gates. The top's release run failed on the open ``tool:`` row alone, and its ``record`` item passed against the figures that the sign-off run had just written.

* ``make workload-gates``: PASS, echo 5,474 cycles and latency 19,069 cycles (158.9 us) on both final netlists together, 1,760 s wall on three threads.
* ``make handoff``: 31 files (414.6 MB) and ``MANIFEST``, with the verdicts OPEN for the top and PASS for ``retrack``.
* The pad list written from the top's final database equals the committed one apart from its source line, so the pad list and the bond diagram were not regenerated.

Not run: a ``make signoff`` at commit be772e2 itself, and the kit's extra rule decks on the top, which its configuration leaves out above 10,000 cells.
