Release run R18: make signoff of release 1.1
============================================

Run R18 is release 1.1's ``make signoff``, in a fresh clone of commit daff5b1 with ``build`` linked to an empty folder under ``/var/cache``::

    make -j 2 signoff JOBS=7

Layout
------

The first invocation (16:37 to 18:01 UTC) built both levels from synthesis to GDS on eight flow threads. It rebuilt the partition of R15 (release 1.0) and the top of R17 byte for byte: the final netlists and DEFs of both levels are those of those runs. ``make workload-gates`` ran beside it once both final netlists stood.

Sign-off of the partition, and a proof under load
-------------------------------------------------

The partition's sign-off in the first invocation failed one item:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1069 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Mutant 19 holds ``count[2]`` of the initial estimate at 0 in ``count >= 16``, which cannot change the compare. Sign-off proves it equivalent within a time limit, and the verification notes record that it runs out of that limit on a loaded machine. Here the partition's sign-off shared the machine with its release run, ``make workload-gates`` and the top's GDS stage, and the proof stayed undecided, so the mutant counted as a survivor. ``make`` then stopped ahead of the top's sign-off. The partition's first release run, started at 17:34 beside it, failed the same way.

``make -j 2 signoff JOBS=7`` was started again in the same checkout at 18:01. Every stage of the flow was up to date by content, so it went straight to the partition's sign-off, which ran beside the partition's release run and failed the same way (1,038 s). It was stopped once its verdict was settled. The partition's second release run, started at 18:05 beside it, proved the mutant and passed (below). A third ``make -j 2 signoff JOBS=14`` ran from 18:31 with nothing else on the machine:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 394 s
   PASS  drc          3 of 3 items passed, 2346 s
   SIGNOFF PASS retrack: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   OPEN  routing      5 of 6 items passed, 342 s
   PASS  drc          3 of 3 items passed, 1635 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN raintree (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, faults

It took 4,289 s and exited 0. The open item is ``raintree:routing:top_layer`` on version 1.6d, as before. Setup at slow is +0.043 ns in the partition and +0.177 ns at the top (shift +0.892 ns), hold at fast +0.029 and +0.051 ns, static drop 0.085% and 0.222%, and power 18.0 and 64.1 mW. The project's checks inside it all passed: scan shift on four chains, clock insertion 3.250 ns and skew 0.455 ns at slow (1.505 and 0.270 ns at fast), forwarded clocks with ``res_clk`` data valid 12.85 ns before the edge and held 3.37 ns, flat timing at +0.043 ns setup and +0.033 ns hold with every budget row agreeing, and the figures at 52.0% and 52.9%.

So the layout comes from one uninterrupted build, and the sign-off runs and the project's checks from the third invocation in the same checkout. Nothing was edited between the invocations.

Release runs
------------

``signoff run signoff/retrack.toml --release -j 7 --out /var/cache/raintree/release-r18/retrack`` (outside the build folder, so that the top's ``levels`` item reads only the partition's sign-off) passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 765 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS retrack: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The chip bench alone caught 26 of 30 mutants over all modules (survivors 0, 8, 17 and 28) and 14 of 20 in control logic (survivors 96, 98, 99, 104, 110 and 111), against bars of 26 and 14. Mutant 109, which R15's release run let through, is now caught by the fit timing check.

``signoff run signoff/raintree.toml --release -j 7 --out /var/cache/raintree/release-r18/raintree``, beside the top's sign-off, failed on the open row alone:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 344 s
   SIGNOFF FAIL raintree (not signed off): 30 passed; failed: routing; not applicable: frozen, rebuilt, faults

After the runs
--------------

* ``make workload-gates``: PASS, echo 5,474 cycles and latency 19,069 cycles (158.9 us) on both final netlists together, with the bench's fit timing check in force, 1,793 s wall on three threads.
* ``make handoff``: 31 files (412.4 MB) and ``MANIFEST``, from commit daff5b1, with the verdicts OPEN for the top and PASS for ``retrack``.
* The pad list was written again from R18's top database into a scratch file and compared with the committed one: every pad, position and bond point is the same, so the pad list and the bond diagram were not regenerated.
