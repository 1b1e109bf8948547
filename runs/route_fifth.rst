Fifth routed pass: the partition's port budgets, and make signoff
=================================================================

Run R14 rebuilt both levels from a clean checkout with ``make -j 2 signoff JOBS=7`` (build folder under ``/var/cache``, eight flow threads, the top's layout beside the partition's sign-off). The RTL is that of commit 8bc46f4, as in R13. The pass had three aims: to give the partition's ports a budget that its structure keeps, which R13's flat timing had missed; to run ``make signoff`` from one clean checkout, the partition first; and to run the release bars on each level.

The partition's port budgets
----------------------------

R13's flat timing met setup and hold over the whole chip but found 78 of the partition's 85 outputs and 4 of its 233 inputs outside their 2.0 ns budget at slow. The partition registers every port, so inside it an output took at most 2.07 ns (clock-to-output and the wire to the pin), while the top took up to 4.95 ns behind it (``wave_req`` through the waveform buffers' address multiplexer, the fit results through the result link's byte selection and the tracker's error term). Commit 9f27a1b moves the split: outputs get 5.5 ns outside and hold 0.2 ns past the mean clock arrival, inputs 3.0 ns (Interface budgets, Partition boundary). Both changes tighten the partition's own constraints.

Three attempts
--------------

**First attempt (stopped in the partition's ECO).** The partition's global routing stage read -0.55 ns of setup (TNS -35.8 ns) on its outputs, against -0.10 ns in R13, and found 4,376 hold endpoints. The report showed why: the stage opened the tree's database before setting ``::clock_tree_built``, so the port budgets counted from an ideal clock edge there, 2.3 ns before the registers' clock arrives::

    -5.50    2.58   output external delay
    -3.13           data arrival time  (launch clock at fit_amp[14] 2.32 ns)
    -0.55           slack (VIOLATED)

Its repair had chased these false misses in every run so far: R13 put 289 hold buffers on the partition's inputs at global routing (``sigma_min_q[9]`` at -1.99 ns), and this attempt 320 and 600 upsized cells. Commit 4453d47 sets the flag in the global and detailed routing stages, as the tree, ECO and final stages already did. The top re-reads its constraints in its own hook there, so its database came out the same.

**Second attempt (stopped in the partition's sign-off).** Global routing now read -0.07 ns (TNS -0.59 ns) and 18 hold endpoints on the partition. Its sign-off failed one electrical item::

    lane[1].erf/u_macro/A_DIN[3]   limit 0.595200   slew 0.869946   -0.274746 (VIOLATED)

The ECO's repair session had put an ``sg13g2_buf_1`` (``load_slew21138``) in front of that pin and two loads 500 um away, sized on wires estimated from the placement. Commit 725d791 sources a level's ``after_changes.tcl`` once the change list is applied, and the partition's takes every buffer that the list adds in front of an SRAM input to ``sg13g2_buf_4``.

**Third attempt.** The partition passed its sign-off (below). The top's sign-off failed setup::

    fail setup/func/slow_1p08V_125C: -1.1741 ns (at least 0), u_core/u_cmd_rx/u_fifo/read_count[2]$_DFF_PN0_/Q
         to u_core/u_cmd_rx/u_fifo/word[27]$_DFF_P_/D; 26 of 5100 endpoints miss, by 11.79 ns in all

The new partition views had moved the top's placement. The top's second ECO pass had added five ``sg13g2_buf_1`` cells, among them ``wire5439`` on the command FIFO's read pointer, whose routed net carried 287 fF and gave a 1.8 ns edge. No later pass repairs from the extracted wires, so commit 13d15a8 takes the plain buffers of sizes 1 and 2 that the top's last pass adds, hold buffers aside, to ``sg13g2_buf_4``. The top's ECO, final and GDS stages were run again in the same checkout with ``make gds-raintree``, and its sign-off with ``make signoff-raintree``. The partition's database, GDS and views did not change, so its passing run stands.

Results
-------

Sign-off of the partition (``build/signoff/retrack``, under ``make signoff``)::

    PASS  electrical   19 of 19 items passed, 207 s
    PASS  slack        42 of 42 items passed, 207 s
    PASS  lvs          11 of 11 items passed, 531 s
    PASS  ir           2 of 2 items passed, 597 s
    PASS  mutants      2 of 2 items passed, 1132 s
    PASS  drc          3 of 3 items passed, 2305 s
    SIGNOFF PASS retrack: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Sign-off of the top (``build/signoff/raintree``, ``make signoff-raintree``). Its first run on the fixed layout passed every check but the record, whose ``excepted_endpoints`` had moved from R13's 1,753 to 1,741 with the new layout::

    PASS  slack        39 of 39 items passed, 75 s
    OPEN  routing      5 of 6 items passed, 368 s
    PASS  lvs          26 of 26 items passed, 963 s
    PASS  drc          3 of 3 items passed, 1731 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 1741, recorded as 1753 (within 0.02)
    SIGNOFF FAIL raintree (not signed off): 29 passed; failed: record; open: routing; not applicable: frozen, rebuilt, faults

The record was renewed from R14 by runs of both levels with ``--only design,size,bench,placement,parasitics,slack,constrained,exceptions,routing,power --record``, and the top's sign-off was run again on the same build, at commit 609ce63::

    OPEN  routing      5 of 6 items passed, 339 s
    PASS  lvs          26 of 26 items passed, 916 s
    PASS  drc          3 of 3 items passed, 1624 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN raintree (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults

The one open item is ``raintree:routing:top_layer``, the command's count of the bond pads' TopMetal2 pins as routing, again on version 1.6d.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R14
   * - ``retrack`` setup, normal operation, slow (ns)
     - +0.005
     - +0.043
   * - ``retrack`` hold, fast (ns)
     - +0.052
     - +0.029
   * - ``retrack`` cell area (um2)
     - 769,790
     - 756,590
   * - top setup, normal operation and shift, slow (ns)
     - +0.153, +0.894
     - +0.139, +0.795
   * - top hold, fast (ns)
     - +0.040
     - +0.051
   * - port registers' clock skew (ns)
     - 0.69
     - 0.66
   * - static drop, top and ``retrack``
     - 0.23%, 0.10%
     - 0.235%, 0.085%
   * - chip power in the workload (mW)
     - 64.5
     - 64.2
   * - clock insertion and skew, slow (ns)
     - 3.29, 0.48
     - 3.28, 0.47
   * - flat setup and hold, worst mode and corner (ns)
     - +0.01, +0.04
     - +0.04, +0.03
   * - partition ports outside their budget, slow
     - 78 outputs, 4 inputs (2.0 ns budgets)
     - none (5.5 and 3.0 ns budgets)

Own checks on R14's final netlists, with sign-off's extraction of each level:

* ``make scan-shift``: PASS, four chains of 1,549 and 1,550 flip-flops, 500 patterns each, no mismatch.
* ``make clock-tree``: PASS, insertion 3.281 ns and skew 0.472 ns at slow, 1.490 and 0.259 ns at fast; ``res_clk`` data valid 13.30 ns before the edge and held 2.83 ns, ``rg_clk`` 28.70 and 3.58 ns.
* ``make flat-timing``: exit 0, every row of the budget sheet agrees and every partition port lies inside its budget (latest output ``fit_tau[1]`` 4.92 ns, latest input ``tbl_wdata[31]`` 2.29 ns, earliest output ``scan_out[3]`` -0.08 ns in shift). The tables are in the budget sheet, Results on the reference build.
* ``make figures``: PASS, utilization 52.0% and 52.9%, drop shares within 2% and 1%, strap currents within the kit's limits.
* ``make workload-gates``: PASS, echo 5,474 cycles and latency 19,069 cycles (158.9 us) on both final netlists together, 1,762 s.

Release runs
------------

``signoff run signoff/retrack.toml --release`` (``build/release/retrack``) passed every check but the control mutants, which a release counts with the chip bench alone::

    FAIL  mutants      1 of 2 items passed, 748 s
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL retrack (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, goals, faults

``signoff run signoff/raintree.toml --release`` (``build/release/raintree``), beside the top's second sign-off run, fails on the open row, which a release does not allow, and on the partition's release run::

    FAIL  routing      5 of 6 items passed, 337 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail retrack: /var/cache/raintree/build-h/release/retrack/report.json says FAIL
    SIGNOFF FAIL raintree (not signed off): 29 passed; failed: routing, levels; not applicable: frozen, rebuilt, faults

``make handoff`` wrote 31 files (413.8 MB) with their checksums into ``build/handoff`` from R14's databases and sign-off runs, at commit 609ce63, with the verdicts OPEN for the top and PASS for ``retrack`` in its ``MANIFEST``. The pad list and bond diagram were regenerated from R14's top database; every pad stands where it stood in R13, and every bond wire passes.
