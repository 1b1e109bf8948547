Runs
====

Each row is a run of the flow that decided something. Timing is at the slow corner (1.08 V, 125 C) in normal operation with 5% OCV and 0.25 ns of setup uncertainty, from placement parasitics with the core clock still ideal, so the hold column is not yet meaningful. Overflow is the global placer's density overflow, since no run has been routed, and no run has reached DRC.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`placement_first`, before
     - retrack
     - detailed placement
     - -2.09
     - -16.74
     - -0.40
     - 0.194
     - not run
     - 729,204
   * - :doc:`placement_first`, after
     - retrack
     - detailed placement
     - -0.14
     - -1.14
     - -0.40
     - 0.194
     - not run
     - 697,392
   * - :doc:`placement_first`, before
     - raintree
     - detailed placement
     - -4.90
     - -1,693.48
     - -3.12
     - 0.099
     - not run
     - 305,625
   * - :doc:`placement_first`, after
     - raintree
     - detailed placement
     - -0.05
     - -0.05
     - -3.15
     - 0.099
     - not run
     - 299,009
   * - placement-scan-enable.rst (P1)
     - retrack
     - detailed placement
     - -33.95
     - -130,212
     - not judged
     - not read
     - not run
     - 659,077
   * - placement-solver-path.rst (P2)
     - retrack
     - detailed placement
     - -0.68
     - -6.53
     - -0.40
     - not read
     - not run
     - 704,036
   * - placement-solver-path.rst (P3)
     - retrack
     - detailed placement
     - -0.16
     - -2.62
     - -0.40
     - not read
     - not run
     - 697,392
   * - placement-solver-path.rst (P3)
     - raintree
     - detailed placement
     - -0.28
     - -0.41
     - -3.15
     - not read
     - not run
     - 299,009

Runs P1 to P3 were read in the flow's own sessions, with both corners loaded and the test inputs free, and the ``placement_first`` rows with the slow corner alone and the constraints of normal operation, as each record says. The records name the commits of the flow and the RTL behind each run.

Pictures
--------

``pictures/raintree_placed.png`` and ``pictures/retrack_placed.png`` are the placed layouts of run P3, drawn by the flow's detailed placement stage.
