raintree integration notes
==========================

raintree is delivered as one chip with its own pad ring, so integration means fitting it to the payload board and reusing its views. This page tells you what the repository builds for that, and what is not built yet.

Levels and views
----------------

The chip has two levels. ``retrack`` is placed and, in later runs, routed on its own, and the top ``raintree`` places it as a hard macro from its abstract. The flow writes the abstract of the placed partition into ``build/retrack/views``: one LEF and one Liberty file for each of the slow, typical and fast corners. Each Liberty file is written in an OpenROAD session of its own, because a session with several corners loaded gives the fast view the slow corner's clock-to-output delays. The top's design file still lists the partition's RTL, so that the bench and the equivalence checks see the whole design.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - State
   * - synthesized netlists
     - ``make synth``
     - built
   * - placed databases
     - ``make place``
     - built
   * - partition abstract (LEF, Liberty by corner)
     - ``make views``
     - built from the placed partition
   * - routed databases, GDS, SPEF, final netlists
     - not yet
     - open
   * - SDC by mode
     - ``constraints/``
     - committed

Constraints
-----------

Each level has a file for each mode: ``constraints/raintree_func.sdc``, ``raintree_shift.sdc``, ``retrack_func.sdc`` and ``retrack_shift.sdc``. A mode file sets the case analysis of ``test_mode`` and ``scan_en`` and then reads the level's clock and interface constraints. The flow reads the flow SDC, which leaves both test pins free so that shift paths are repaired as well. The port delays come from the budget sheet, and every exception carries its reason beside it.

Pads and board
--------------

The pad order on each edge is in ``flow/raintree/pads.txt``. ``clk`` is the southmost pad of the west edge, next to the southwest corner. Every edge has one ``VDD``/``VSS`` pair and one ``IOVDD``/``IOVSS`` pair. Outputs use ``sg13g2_IOPadOut16mA``, including the forwarded clocks, so that clock and data see the same pad delay into the board's 10 pF.

Tables after power-up
---------------------

The twiddle, erf and decay tables have no defined content after power-up and survive every reset. The host must load all three, each between a ``RESERVE`` and a ``RELEASE``, before it sets ``run`` in ``CTRL``. The reference model (``model/raintree_model/tables.py``) computes the contents that verification uses.

Known limits
------------

* Speckled waveforms averaged over four echoes often fail to fit, because the initial edge estimate lands on speckle. Use 16 echoes or more a period for ocean returns.
* The retracker is about twice the cell count that the plan expected at two lanes, so the core is larger than the requirements' estimate.
* Four scan chains are stitched by location in each level, without lockup latches, and no shift simulation has run yet. Routed views are still open.
