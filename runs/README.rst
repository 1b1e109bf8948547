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
