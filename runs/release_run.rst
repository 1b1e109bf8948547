Release run R15: one make signoff from an empty build folder
=============================================================

Run R15 is release 1.0's ``make signoff``. It ran once, without a stop or a resumed stage, in a fresh clone of commit 20b5617 with ``build`` linked to an empty folder under ``/var/cache``::

    make -j 2 signoff JOBS=7

The run took 1 h 40 min of wall time (07:07 to 08:47 UTC) and exited 0. Other runs shared the machine with it, as the list below says. Its aim was to show that the committed files rebuild release 1.0's databases and verdicts from nothing, since R14 had been updated in place three times after faults that it showed.

Reproduction
------------

Every stage ran on eight flow threads, as in R14, and R15 rebuilt R14's layout exactly. The final netlists and DEFs of both levels, the partition's three timing views, the flat timing summary and the figures summary are byte for byte those of R14. The GDS and SPEF files have the same sizes and differ only in their date fields: 3,090 bytes of the chip's GDS, all in the structures' time stamps. The partition's sign-off ran beside the top's ECO, final and GDS stages. In R15 the top reached its GDS first and waited for the partition's.

Results
-------

Sign-off of the partition (``build/signoff/retrack``)::

    PASS  mutants      2 of 2 items passed, 864 s
    PASS  drc          3 of 3 items passed, 1958 s
    SIGNOFF PASS retrack: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Sign-off of the top (``build/signoff/raintree``)::

    OPEN  routing      5 of 6 items passed, 569 s
    PASS  drc          3 of 3 items passed, 1385 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN raintree (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults

The one open item is still ``raintree:routing:top_layer``, the command's count of the bond pads' TopMetal2 pins as routing. It was tried again on version 1.6d, alone (``--only routing``) on R14's build and in R15's full run, and failed the same way both times. Both levels' figures equal R14's: setup +0.043 ns (``retrack``) and +0.139 ns (top) at slow in normal operation, shift +0.795 ns, hold +0.029 and +0.051 ns at fast, static drop 0.085% and 0.235%, power 18.0 and 64.2 mW.

The project's own checks ran inside ``make signoff`` (``make scan-shift clock-tree flat-timing figures``) and all passed:

* scan shift: four chains of 1,549 and 1,550 flip-flops, 500 patterns each (501 on chain 0), no mismatch;
* clock tree: insertion 3.281 ns and skew 0.472 ns at slow, 1.490 and 0.259 ns at fast; ``res_clk`` data valid 13.30 ns before the edge and held 2.83 ns, ``rg_clk`` 28.70 and 3.58 ns;
* flat timing: setup +0.04 ns and hold +0.03 ns over every mode and corner, every row of the budget sheet agrees, every partition port inside its budget;
* figures: utilization 52.0% and 52.9% at the floorplan, drop shares and strap currents within their limits.

After it, in the same checkout and build:

* ``make workload-gates``: PASS, echo 5,474 cycles and latency 19,069 cycles (158.9 us) on both final netlists together, 1,527 s wall on three threads. It ran beside the partition's sign-off.
* ``make handoff``: 31 files (413.8 MB) and ``MANIFEST``, from commit 20b5617, with the verdicts OPEN for the top and PASS for ``retrack``.
* the pad list and bond diagram were regenerated from R15's top database: every pad and every bond wire is as in R14.

Release runs
------------

``signoff run signoff/retrack.toml --release -j 7 --out build/release/retrack`` ran beside the partition's sign-off and failed on the control mutants alone, as in R14::

    FAIL  mutants      1 of 2 items passed, 633 s
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
    SIGNOFF FAIL retrack (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, goals, faults

``signoff run signoff/raintree.toml --release -j 6 --out build/release/raintree`` ran beside the top's sign-off and failed on the open row alone::

    FAIL  routing      5 of 6 items passed, 288 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL raintree (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

Its ``levels`` item read ``build/signoff/retrack/report.json`` (PASS), which the partition's sign-off had written five minutes after its release run. In R14 the same item read the release run, then the newer of the two, and failed. That the item passed here does not mean that the partition passes at a release: its release run above still fails.

Stricter antenna reading
------------------------

The command's antenna check passes on both levels, but it does not see nets across the partition's edge, whose abstract carries no antenna areas. ``scripts/antenna_strict.py`` (``make antenna-strict``, commit f5617de) builds a stricter copy of the kit's antenna deck at run time. That copy gives no credit to a diode that only a higher metal joins. The script ran on the chip's GDS of R14 and of R15, each taking about 24 minutes on one core, and gave the same answer both times:

.. list-table::
   :header-rows: 1

   * - Gate at (um)
     - Cell or net
     - Cumulative ratio
   * - 829.6, 1,237.1 and 1,238.8
     - ``input4116`` (``sg13g2_buf_1``) inside ``retrack``, on its input pin ``cfg_pivot_floor[13]``
     - 204.07 at Metal4
   * - 1,563.1, 1,063.2 and 1,065.2
     - ``hold5486`` (``sg13g2_dlygate4sd3_1``) on ``wave_addr[5]``
     - 202.23 at Metal3
   * - 1,031.3, 564.2 and 565.9
     - a gate inside the SRAM ``ibuf`` (its net not traced)
     - 200.10 at Metal4
   * - 592.6 to 593.1, 2,152.1 and 2,153.6
     - ``clkbuf_balance4482`` on the command FIFO's clock
     - 200.06 at Metal4

So nine gates on four nets lie above the kit's ratio of 200, by at most 2%, and none lies above the 220 that the script allows for this reading (``antenna: PASS, with 9 gates above 200 listed``). They are listed as a weakness. No diode was added, since that would mean another routing pass of the top.

The script was removed again for release 1.1, with its make targets and test cases, because it was a modified copy of a sign-off check, which the project does not write. The sign-off command's antenna check is the rule. The cause of the weakness, an abstract of the partition without antenna areas, is fixed in the flow instead (see "Release run R18").
