First placement of both levels
==============================

Both levels were taken from the RTL at commit ``a4d6c2f`` (with the retracker edits then in the working tree) through synthesis, floorplan, scan replacement and stitching, power grid, global placement and detailed placement with ``make place``, on 8 threads. The placed partition's abstract then went into the top. The slow-corner figures were read with ``make report-retrack report-raintree``, which loads the slow corner alone and the constraints of normal operation.

Repair strung buffers along the worst paths
-------------------------------------------

The first detailed placement of ``retrack`` ended at -2.09 ns. Its worst path ran from ``solver/pc[1]`` to ``solver/total[0]`` through 49 single-load buffers in series, each about 0.12 ns::

    1    0.01    0.08    0.16    3.32 ^ solver/rebuffer28288/X (sg13g2_buf_1)
    1    0.01    0.07    0.15    3.47 ^ solver/rebuffer28287/X (sg13g2_buf_1)
    ...
    1    0.00    0.03    0.10    9.05 ^ solver/rebuffer28240/X (sg13g2_buf_1)
                                 -2.09   slack (VIOLATED)

The detailed placement stage now removes every run of four or more such buffers before and after each timing repair, and its second repair runs without the buffering move. A later run then lost the ``scan_en`` tree of 3,815 loads (-33.95 ns), because ``remove_buffers`` was given names that failed to match and took every buffer in the design (``Removed 5677 buffers`` where 21 were meant). The stage now hands over the cells themselves and stops on a name that matches no cell.

The top's crossings and test inputs
-----------------------------------

At the top, timing-driven global placement stopped on an assertion in OpenSTA's required times (``Assertion '__n < this->size()' failed``, in ``rsz::Rebuffer::fullyRebuffer``). Exclusive clock groups between each port clock and its test clock behind the clock mux also crashed the resizer, and false paths between the two now stand in for them in the flow's constraints. Timing-driven placement stays off at the top, and repair follows placement.

The remaining violations at -4.90 ns were all of the flow's own making: ``scan_en`` timed into the command clock at a 0.01 ns edge spacing, the ADC pins timed into the partition's ``scan_in``, and the forwarded clocks left ideal, so that their pad delay was missing from the capture edge. The flow now gives ``scan_en`` four clk periods and no path into the port clocks, the partition's scan inputs are not timed from the ADC pins in normal operation, and the forwarded clocks are propagated from the start. The scan chains' links into the command domain are bounded like the other crossings.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - retrack before
     - retrack after
     - raintree before
     - raintree after
   * - WNS, slow corner (ns)
     - -2.09
     - -0.14
     - -4.90
     - -0.05
   * - TNS, slow corner (ns)
     - -16.74
     - -1.14
     - -1,693.48
     - -0.05
   * - placed cells
     - 58,585
     - 54,451
     - 20,193
     - 20,098
   * - scan flip-flops on four chains
     - 3,691
     - 3,832
     - 2,299
     - 2,299

The "before" figures come from the flow's own sessions, with both corners loaded and the test inputs free. There the top reads -0.41 ns. Its worst path runs from ``datapath_reset_active`` through the reset synchronizer's test bypass into the partition's ``rst_n``, which normal operation never uses, and the forwarded clock's pad is timed at the fast corner (1.90 ns into 10 pF against 6.01 ns for the data).

The partition's timing view still carries 3.63 ns of clock delay from its unbuffered clock net, which the top takes off every setup check into it. That will shrink once the partition has a tree.

The remaining worst paths are these:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Slack (ns)
   * - retrack
     - ``lane[1].datapath/error_right``
     - ``lane[1].datapath/error_product``
     - -0.14
   * - retrack
     - ``solver/divider.numerator``
     - ``solver/divider.remainder``
     - -0.13
   * - retrack
     - ``solver/product``
     - ``solver/difference_late``
     - -0.11
   * - retrack
     - ``solver/sum_select``
     - ``solver/high_part``
     - -0.10
   * - raintree
     - ``u_clock_reset/u_datapath_reset/stage``
     - ``u_retrack/rst_n``
     - -0.05
   * - raintree
     - ``u_echo/u_butterfly/coefficient``
     - ``u_echo/u_butterfly/u_real/low``
     - 0.12

Sizes and times
---------------

The partition came out at 1,281.6 x 1,220.9 um against the plan's 1,100 x 1,050 um, because it holds about twice the planned cells. The top's core is then set by the SRAM column on the west edge beside it (1,928 um), not by the utilization (1,754 um), and is 1,935.4 um square in a die of 2,721.6 um. Cells and macros of both levels fill 40.7% of that core. The partition is at 53.9% after its floorplan and 60.4% after placement, with scan flip-flops and repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - retrack (s)
     - raintree (s)
   * - synthesis
     - 479
     - 20
   * - floorplan
     - 1.9
     - 1.7
   * - scan
     - 1.0
     - 0.7
   * - power grid
     - 1.7
     - 1.2
   * - global placement
     - 157
     - 36
   * - detailed placement and repair
     - 76
     - 19
   * - abstract, three corners
     - 16
     -

Not run or not checked
----------------------

No level has a clock tree, so hold, clock skew and the port budgets that count from the mean clock arrival are not yet judged. The partition's density overflow stopped at 0.194, above the placer's target of 0.1. The top's routability estimate marked 26.6% of its tiles as overflowed, much of it over the partition and the pad ring, and no global route has been run to confirm or clear that.
