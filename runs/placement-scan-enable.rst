Placement with an unbuffered scan enable
========================================

The first placement of both levels after scan replacement reached detailed placement with setup slack far outside any cause in the RTL. Both levels were run through ``make place-raintree`` into a separate build folder, with the flow scripts as they stood before commit a9ff3bc and the RTL of commit 85bb369.

The worst paths all started at ``scan_en``. Scan replacement had joined the port to the scan enable of every flip-flop, and no stage buffered the net afterwards::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: lane[1].datapath/model_late[0]$_DFFE_PP_
      3815   25.25   39.41   34.18   36.18 ^ scan_en (in)
                     46.95    0.00   36.18 ^ lane[1].datapath/model_late[0]$_DFFE_PP_/SCE
                                    -33.95   slack (VIOLATED)

A second look at the retracker with ``scan_en`` held at 0 showed a control net with a fanout of 238 on a ``sg13g2_nand2_1`` (-18.7 ns), so the whole netlist after scan had gone without design repair.

The flow now runs ``repair_design`` in the global placement stage, after scan replacement, and setup repair in the detailed placement stage. The run after the fix is in the table of runs.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup slack before
     - Worst setup slack after
   * - ``retrack``
     - -33.95 ns
     - -0.68 ns
   * - ``raintree``
     - -46.36 ns
     - -3.81 ns (flow constraints), -0.24 ns in the ``clk`` group with the functional constraints

All figures are at the slow corner with ideal clocks, 5% derates and placement parasitics. Hold was not judged in this run.
