The solver's borrowed multiplier
===============================

Runs P2 and P3 took both levels through detailed placement on the designed floorplan, once the scan enable was buffered (see placement-scan-enable.rst). P3 ran from commit a9ff3bc with the retracker RTL of commit 568e5d8, with ``make place-raintree`` and six threads. Its stage times were 500 s for the retracker's synthesis, 146 s for its global placement and 68 s for its detailed placement, and under 2 minutes for the whole top level.

In P2 the retracker missed by 0.68 ns. Its worst paths ran from the solver's step counter through the operand select of a lane multiplier that the solver borrowed between passes, and back into the solver's adder::

    Startpoint: solver/pc[0]$_DFFE_PN0P_
    Endpoint: solver/total[41]$_DFF_P_
         3    0.02    0.13    0.36    0.36 ^ solver/pc[0]$_DFFE_PN0P_/Q
         5    0.08    0.08    0.21    1.57 ^ rebuffer20765/X (sg13g2_buf_8)
         4    0.03    0.21    0.34    1.91 ^ lane[1].datapath/_24116_/Y (sg13g2_nor2b_2)
                                    -0.68   slack (VIOLATED)

Commit 568e5d8 registered the lane-sum select, split its add over two cycles, restored the input registers of the pair and error multipliers, and gave the divider two restoring steps a cycle. P3 then met the plan's bound of about -0.42 ns at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - P2 WNS / TNS (ns)
     - P3 WNS / TNS (ns)
     - P3 worst path
   * - ``retrack``
     - -0.68 / -6.53
     - -0.16 / -2.62
     - lane error multiplier, ``error_right`` to ``error_product``
   * - ``raintree``
     - -3.81 / -140.15
     - -0.28 / -0.41
     - ``res_data[7]`` against ``res_clk``, ideal ``clk`` against the propagated forwarded clock

These figures use ideal clocks and placement parasitics, so they are estimates until the clock trees and routing exist. Hold is not repaired before the clock tree. The top's worst hold figure (-3.15 ns) runs from the partition's outputs into ``track``, through a partition view written from a database without a clock tree, and was not analysed further. The retracker's hold misses (-0.40 ns) sit on the table write data into ``erf0``.
