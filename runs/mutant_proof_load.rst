Mutant 19's proof under load
============================

Mutant 19 of the partition's draw holds ``count[2]`` of the initial estimate at 0 in ``count >= 16``, which cannot change the compare. Sign-off replaces such a mutant once a proof shows that it changes no output, and counts it as a survivor when the proof stays undecided. The partition catches 26 of 30 over all modules only when that proof succeeds, and 26 is the bar, so one undecided proof fails the partition's sign-off. In run R18 this happened in two sign-off runs and one release run of the partition, and release 1.1 took three invocations of ``make -j 2 signoff``.

Cause
-----

Every proof log on record starts the prover with the same limit::

    prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof19.blif; strash; miter proof.aig; scleanup;
        &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The limit is 20 s of processor time for the whole ABC process. It was 20 s at a patience of 3 in R13 and at a patience of 6 in R18, because the sign-off command (version 1.6d) fixes it in its own code, and patience multiplies only the wall-clock time-outs of its tools. The raise of patience from 3 to 6 after R13 therefore gave the proof nothing.

The last line of a passing proof log (``Networks are equivalent.  Time =    11.09 sec`` in R18's third invocation) times the ``dprove`` step alone. Repeated by hand from R18's proof model, with mutant 19 switched on as the command does it, the whole process took this long on a nearly idle machine:

.. list-table::
   :header-rows: 1

   * - Step
     - CPU time (s)
   * - ``read_blif``, ``strash``, ``miter``, ``scleanup``
     - 0.6
   * - ``&lcorr``, ``&scl``
     - 1.2
   * - ``&scorr``, ``&put``
     - 5.6
   * - ``dprove``
     - 9.4
   * - whole process
     - 16.8

Eight such runs with the load average under 2 took 15.6 to 20.7 s, so the proof fills the limit even with the machine to itself, and one run in eight would have been cut off. Another 64 runs beside the loaded runs below took 15.3 to 22.4 s. Six of them passed 20 s, all at load averages of 8.8 to 10, while none of the 19 runs at 12 to 17.6 did, so the load average alone does not predict the outcome.

R18's logs show what ran beside the partition's sign-off. Its failed runs' folders were emptied by the runs after them, so the time of each proof is known only for the runs that passed.

.. list-table::
   :header-rows: 1

   * - Partition's run (UTC)
     - Beside it
     - Mutants
   * - sign-off, from 17:21, ``-j 7``
     - the top's GDS step (17:21 to 17:23), started by ``make -j 2``, then the Verilator build of ``make workload-gates`` on three threads (17:33 to 17:39) and its simulation (to 18:03), and the first release run from 17:34
     - 25 of 30 at 1,069 s
   * - first release run, from 17:34, ``-j 7``
     - the sign-off above and ``make workload-gates``
     - 25 of 30
   * - sign-off, from 18:01, ``-j 7``
     - the end of the simulation of ``make workload-gates``, and the second release run from 18:05
     - 25 of 30 at 1,038 s
   * - second release run, from 18:05, ``-j 7``
     - the sign-off above. Mutant 19 was proved at 18:16 (``dprove`` 9.94 s).
     - 26 of 30
   * - sign-off, from 18:31, ``-j 14``
     - nothing. Mutant 19 was proved at 18:36 (``dprove`` 11.09 s).
     - 26 of 30 at 394 s

Only the top's GDS step was started by ``make`` itself, and it had ended 16 minutes before the first sign-off's mutants check did. The rest was started by hand beside ``make signoff``.

Fix
---

No setting of the configuration gives the proof more time, and the tool is not changed, so the fix keeps other work off the machine while a level signs off:

* ``make signoff`` starts the partition's sign-off only once both levels stand to GDS, and the top's sign-off after it. With ``make -j 2`` the two levels' layouts still run side by side, but nothing of ``make``'s runs beside a sign-off.
* The release runs and ``make workload-gates`` start after ``make signoff`` has ended, as the README now says.
* ``patience`` in the partition's configuration stays at 6, since it scales the tools' wall-clock time-outs on a loaded machine, with a comment that says what it scales and that it does not reach the proofs.

The order was checked under ``make -j 2 signoff`` in a scratch copy of the targets, with each recipe replaced by a timed message. The partition's sign-off started after the top's GDS step ended, and the top's sign-off after the partition's.

Loaded runs
-----------

``signoff run signoff/retrack.toml --only mutants -j 4 --out build/mutants-loaded`` ran at commit 4f5a98e, whose RTL is release 1.1's, with the configuration of this change, beside other runs of the same check and ``make workload-gates`` on R18's final netlists. Other sessions' runs shared the machine too. The load averages over 1, 5 and 15 minutes came from ``uptime`` and, during the runs, from a sample every 20 s:

.. code-block:: text

   21:31:04  0.79, 1.07, 0.61    before any load of this record
   21:46:51  9.36, 6.84, 4.89    start of build/mutants-loaded, 45 to 75 s after three more runs
   21:49:45  17.56, 11.76, 7.13  last sample before its proof of mutant 19 began (21:49:59)
   21:53:46  5.83, 10.45, 7.84   after

It passed. Its proof of mutant 19 ran from 21:49:59 to 21:50:21:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 378 s
   Networks are equivalent.  Time =    11.84 sec

The first run of that command, at a lower load, failed (its folder is now ``build/mutants-loaded-first``):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 364 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Each run below is ``--only mutants -j 4`` on the same RTL. The load average is the last one-minute sample before the proof of mutant 19 started.

.. list-table::
   :header-rows: 1

   * - Run
     - Load average
     - Mutant 19
     - ``dprove`` (s)
     - All modules
     - Control
     - Check
   * - ``build/mutants-load2``
     - 9.3
     - survivor
     - not finished
     - 25 of 30
     - 17 of 20
     - FAIL, 357 s
   * - ``build/mutants-loaded-first``
     - 9.8
     - survivor
     - not finished
     - 25 of 30
     - 17 of 20
     - FAIL, 364 s
   * - ``build/mutants-load3``
     - 8.4
     - proved
     - 10.31
     - 26 of 30
     - 17 of 20
     - PASS, 327 s
   * - ``build/mutants-loadA``
     - 16.0
     - proved
     - 9.85
     - 26 of 30
     - 17 of 20
     - PASS, 364 s
   * - ``build/mutants-loadB``
     - 16.6
     - proved
     - 11.89
     - 26 of 30
     - 17 of 20
     - PASS, 386 s
   * - ``build/mutants-loadC``
     - 17.0
     - proved
     - 10.72
     - 26 of 30
     - 17 of 20
     - PASS, 389 s
   * - ``build/mutants-loaded``
     - 17.6
     - proved
     - 11.84
     - 26 of 30
     - 17 of 20
     - PASS, 378 s

Control counts the unit bench too, and the survivors over all modules are 0, 8, 17 and 28 in every run, with 19 besides where it was not proved. Two of seven loaded runs lost the proof, against three of R18's five runs of the partition. A loaded run can pass, but it cannot show the fix, which is the absence of load. What it shows is that the verdict under load is a matter of chance.

Not tried, and open
-------------------

* No ``make signoff`` was run with the new order, so the fix has not yet carried a release.
* With the machine to itself the proof took 20.7 s in one run of eight, so even a sign-off with nothing beside it can lose it, and the sign-off's own checks run beside it on ``JOBS`` threads. Only a margin in the count removes that, and no test can give one. Mutant 28 (``solver.running`` never reset) and the other survivors 0, 8 and 17 were later compared port by port with an unmutated copy of the partition, over datapath resets spread through whole fits, and none of them changes a port (see raintree verification, Mutants).
* At commit 2e2fdc6 the check cannot run at all: ``with no mutant on, run test=test_mode of raintree_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: 4 errors in test test_mode, after: [  149.358 us] ERROR rg_data changed to 000 between updates``. The loaded runs therefore used the RTL of release 1.1.
* The sign-off runs log only the ``dprove`` time of a proof. The whole process's CPU time comes from the runs by hand.
