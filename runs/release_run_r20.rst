Release runs R19 and R20: make signoff of release 1.2
=====================================================

Run R20 is release 1.2's ``make signoff``, in a fresh clone of commit 401084b with ``build`` linked to an empty folder under ``/var/cache``, with nothing else of its own on the machine::

    make -j 2 signoff JOBS=14 SIGNOFF_FLAGS=--record

It was followed in the same checkout by ``signoff run --release`` on each level, ``make workload-gates`` and ``make handoff``. ``.ci/run`` ran beside its layout stages on a clean clone of the same commit with an empty HOME.

R19, stopped
------------

R19 was the same command at commit 0ed25a2. It built both levels and the patched top, and the partition's sign-off then failed ``gatesim`` on all 24 runs:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 160 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: raintree_tb.sv:3321: Assertion failed
           in raintree_tb.res_setup_window: res_data or res_valid changed at 4.167 ns, inside the setup window from
           0.000 ns to the res_clk rise at 520.875 ns

The partition's gate-level runs put its netlist in the top's RTL and start from random states. At power-up ``rst_n`` starts low with no fall, and the RTL's registers with an asynchronous reset take it only at their first clock edge, so the outputs and ``res_clk`` moved at the first ``clk`` edges. The bench judged them from time 0. Commit 401084b makes the bench judge nothing before the second rising ``clk`` edge and take the release of the power-up reset as a launch edge (review row H3). R19 was stopped, and its partition's ``gatesim`` rerun on the fixed bench passed 24 of 24. The layout stages of R19 are those of R20.

Layout and the ECO
------------------

``make -j 2 signoff`` built both levels from synthesis to GDS on eight flow threads a level, the top from release 1.1's sources, then the top's functional ECO, from 00:47 to about 01:45 UTC. The start's final netlist and DEF carry R18's checksums, so R20 rebuilt release 1.1's top byte for byte:

.. code-block:: text

   ed14739cbc88a4bb6eaaebd0fcdcb03c845e8fc20a0e317f6c46ea14614e7785  build/raintree/final/6_final.v
   64ce3721e78a888bc38dec55087916f7f147c419c69837271e33b82d327345b5  build/raintree/final/6_final.def

The patch (334 s, and 14 s for its second session) repeated run P8 byte for byte in its netlist and DEF. Its log:

.. code-block:: text

   patch: 81 cells from the plan
   patch: 21 cells of the old cones removed
   patch: 70 cells beside their single load
   patch: core_res_clk tapped beside its driver for 4 loads
   patch: core_rg_clk tapped beside its driver for 2 loads
   patch: u_core/clk_rst_n reaches 2068 um, 3 groups of at most 7 loads and 5 on a strong buffer
   patch: 97 cells added, 21 removed
   patch: 369 fill cells removed, 5 added
   patch: 153 nets to route
   patch: 5 clock trunks moved by the router, routed again: net4370 clk_pads4381 net4383 net4384 ...
   patch: antenna round 1, 6 nets

It added 11 diodes after routing, and the detailed router left no violation and no antenna.

Sign-off
--------

Both sign-off runs ran one after the other with nothing else of the run beside them, and the partition's proved mutant 19 (26 of 30). The command ended with exit 0 after 7,300 s:

.. code-block:: text

   SIGNOFF PASS retrack: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  frozen       7 of 7 items passed, 105 s
           note: placement: frozen.except allows 21 changes
           note: clock_tree: frozen.except allows 1 changes
   OPEN  routing      5 of 6 items passed, 514 s
   SIGNOFF OPEN raintree (not signed off): 30 passed; open: routing; not applicable: rebuilt, faults, record

``record`` is not applicable in a ``--record`` run, which wrote ``runs/signoff.csv``. For the top it renewed the cell area (348,514 um2), the excepted endpoints (1,831 against R14's 1,741), setup (+0.177 ns), hold (+0.051 ns), power (64.3 mW), the synthesized cells (16,874), the timed endpoints (11,608) and the wire length. The partition's rows stayed within their rounding.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``retrack``
     - ``raintree``, patched
   * - Setup, slow (functional / shift)
     - +0.043 ns
     - +0.177 ns / +0.808 ns
   * - Hold, fast
     - +0.029 ns
     - +0.051 ns
   * - Static drop
     - 0.085%
     - 0.238%
   * - Power
     - 18.0 mW
     - 64.3 mW for the chip
   * - Coverage, lines and branches
     - 99.6% and 98.4%
     - 99.8% and 99.3%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - ECO (``frozen`` figures)
     - none
     - 97 cells added, 21 removed, none resized or moved, 284 nets rerouted
   * - Port registers' clock skew
     - 
     - 1.09 ns

The top's worst setup and hold paths are release 1.1's, outside the patch. ``make ports``, in the flow's constraints with ``test_mode`` free, gives the patch's paths at each corner:

.. code-block:: text

   endpoint, setup and hold                            start slow         start typ        start fast        patch slow         patch typ        patch fast
   res_data[0]                                        4.829 1.140       4.811 1.656       4.807 1.959       4.876 1.075       4.845 1.610       4.832 1.927
   rg_data[2]                                        15.011 1.488      15.404 1.658      15.643 1.764      15.205 1.306      15.523 1.549      15.715 1.696
   u_core/u_res_tx/res_data[7]$_DFF_N_/D              2.210 5.124       2.847 4.740       3.181 4.555       0.059 0.875       1.520 0.527       2.297 0.326
   u_core/u_rg_tx/last_word$_DFFE_NN0P_/D                     - -               - -               - -       0.013 1.146       1.514 0.643       2.334 0.384
   u_core/u_rg_tx/rg_data[7]$_DFF_N_/D                1.823 5.410       2.651 4.886       3.082 4.620       0.001 1.045       1.492 0.610       2.282 0.368
   from:reset_flag                                            - -               - -               - -       0.001 6.065       1.492 5.368       2.282 4.981
   from:synchronized_reset                                    - -               - -               - -       0.466 6.264       1.768 5.491       2.461 5.048
   from:res_clk_divider                               3.659 3.041       5.465 1.754       6.457 1.051       0.339 1.531       1.726 0.923       2.442 0.581
   from:rg_clk_divider                                5.039 1.722       6.258 0.991       6.943 0.597       0.774 0.939       1.987 0.569       2.622 0.349

The clear paths from the reset flag and the synchronized reset take half a ``clk`` cycle, from the rising edge to the output registers' falling edge, and close to both pad rows without a copy of the flag. Their worst, +0.001 ns to ``rg_data[7]``, runs through the test-mode multiplexer of the synchronized reset, which sign-off's functional mode holds still. At the output pins every figure stays within 0.2 ns of release 1.1's, with at least 4.82 ns of setup and 0.98 ns of hold.

The project's checks
--------------------

* ``make ports``, ``make scan-shift`` (four chains, ``last_word`` listed off them), ``make clock-tree``, ``make flat-timing`` and ``make figures`` passed inside ``make signoff``.
* Clock insertion 3.250 ns and skew 0.456 ns at slow, 1.506 and 0.269 ns at fast. ``res_clk``'s data is valid 13.30 ns before its edge and held 2.83 ns after at slow, ``rg_clk``'s 28.82 and 3.49 ns.
* Flat timing: setup +0.04 ns and hold +0.03 ns, every budget row agreeing (the result link's and range-gate port's rows are in the budget sheet).

Release runs and after
----------------------

Once ``make signoff`` had ended, the release runs (outside the build folder, so that the top's ``levels`` item reads only the partition's sign-off), ``make workload-gates`` and ``make handoff`` ran side by side in the same checkout:

.. code-block:: text

   signoff run signoff/retrack.toml --release -j 8 --out /var/cache/raintree/release-r20/retrack
   PASS  mutants      2 of 2 items passed, 739 s
   SIGNOFF PASS retrack: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

   signoff run signoff/raintree.toml --release -j 6 --out /var/cache/raintree/release-r20/raintree
   PASS  frozen       7 of 7 items passed, 112 s
   FAIL  routing      5 of 6 items passed, 347 s
   PASS  mutants      2 of 2 items passed, 1060 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL raintree (not signed off): 31 passed; failed: routing; not applicable: rebuilt, faults

The partition's release run, with the chip bench alone, caught 26 of 30 mutants over all modules and 14 of 20 in control, and proved mutant 19 beside the top's release run and the workload on gates. The top's release run failed on the open ``tool:`` row alone, and its ``record`` item passed against the figures that the sign-off run had just written.

* ``make workload-gates``: PASS, echo 5,474 cycles and latency 19,069 cycles (158.9 us) on both final netlists together, the patched top's included, 1,712 s wall on three threads.
* ``make handoff``: 31 files (413.1 MB) and ``MANIFEST``, with the verdicts OPEN for the top and PASS for ``retrack``.
* The pad list written from the patched database equals the committed one apart from its source line, so the pad list and the bond diagram were not regenerated.
