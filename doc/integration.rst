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

The pad list (edge, order, coordinates, port, drive and supply of every pad) is in the raintree pad list, and the lead of every pad in the 68-lead flat pack is in the raintree bond diagram. Regenerate both with ``make pad-list`` and ``make bond-diagram`` from each new final database. The bond check fails on the current ring, because the west and south edges hold 19 pads each against 17 leads a side.

Tables after power-up
---------------------

The twiddle, erf and decay tables have no defined content after power-up and survive every reset. The host must load all three, each between a ``RESERVE`` and a ``RELEASE``, before it sets ``run`` in ``CTRL``. The reference model (``model/raintree_model/tables.py``) computes the contents that verification uses.

Figures outside sign-off
------------------------

Four figures of the requirements are not judged by the sign-off command, and the repository measures them with its own scripts. Run them from the top of the checkout after ``make signoff``::

    make figures

The target copies each level's floorplan database and its final database (the detailed placement while no final database exists) into ``build/figures``, runs the four scripts and writes ``build/figures/summary.txt``. Each script prints a ``PASS`` or ``FAIL`` line for every judged figure and exits with 0 when all pass, 1 on a miss, and 2 when an input is missing, unreadable or from another run. ``make figures-test`` runs each script on the inputs in ``tests/cases/figures``, once on a good input and at least once on a bad one, and expects the exit status and the line that names the fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - Script
     - Reads
     - Limit
   * - utilization of each level
     - ``scripts/utilization.py``
     - both levels' floorplan databases, and their final databases for information
     - 52% within 2 points (50.0% to 54.0%) for each level
   * - static drop
     - ``scripts/ir_share.py``
     - ``report.json`` and ``ir/NET.voltage.csv`` of both sign-off runs
     - 2% of the supply at the top, 1% in ``retrack``, 3% for the two added
   * - strap and via current
     - ``scripts/strap_current.py``
     - ``ir/NET.current.csv`` of each run, the database that the run read, the technology LEF
     - ``DCCURRENTDENSITY`` of each layer
   * - echo time and latency
     - ``scripts/performance.py``
     - the workload's bench log
     - the goals of ``signoff/raintree.limits.toml``, 6,000 and 24,000 cycles

Utilization
~~~~~~~~~~~

Each level is held to the utilization at its floorplan, where its core is sized. Cell area counts every standard cell except fill and decap cells, and macro area counts the SRAMs. Pad, corner and filler cells and bond pads are not counted, and an instance of any other class stops the script.

.. list-table::
   :header-rows: 1

   * - Level
     - Content
     - Area
   * - ``retrack``
     - its cells and SRAMs
     - its own core
   * - ``raintree``
     - its own cells and SRAMs, without ``retrack``
     - its core less the partition's footprint

The footprint is the outline of ``retrack`` extended to the north and east core edges where it stands within ``PARTITION_CLEARANCE`` plus 4 um of them (a row, since its corner is rounded to the row grid), because those channels are kept free for the pad nets beside the partition. The clearance and both targets (``CORE_UTILIZATION``) are read from each level's ``physical.mk``. A figure is rounded to one decimal before it is compared, so 50.0% and 54.0% pass and 49.9% and 54.1% fail. The ``core size`` line of ``scripts/check_floorplan.py`` holds the same rule, and you can run it alone on a database or DEF::

    scripts/check_floorplan.py raintree --core-size-only --floorplan build/raintree/2_floorplan.odb

The chip figure counts the cells and macros of both levels, ``retrack`` by its own content, over the top's core. It is printed but not held, because the clearance channel and the partition's margin around its own core hold no cells. The script prints both areas and the points that they take at the target. With ``--top-final`` and ``--partition-final`` it also prints each level's figure on its final database over the same area, which grows by scan, the clock tree and repair.

The floorplan databases in ``build`` (``build/retrack/2_floorplan.odb`` and ``build/raintree/2_floorplan.odb``, made with the floorplan scripts and settings of commit cc7a57b) and the final databases beside them (``build/LEVEL/final/6_final.odb``) give the figures below.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (um2)
     - Macros (um2)
     - Area (um2)
     - Floorplan
     - Final
   * - ``retrack``
     - 600,606
     - 215,694
     - 1,517,455
     - 53.8%, pass
     - 65.0%
   * - ``raintree``
     - 250,757
     - 458,555
     - 2,089,013
     - 34.0%, fail
     - 39.2%
   * - chip
     - 851,363
     - 674,249
     - 3,745,618
     - 40.7%, not held
     -

The top's core of that commit is set by the SRAM column on the west edge (1,929.2 um of side against 1,755.4 um for the area, in the floorplan log), so its own region is far below the target. ``retrack`` stands 70.08 um from the east core edge and 71.82 um from the north edge, because its lower left corner is rounded down to the row grid. The footprint therefore reaches only the east edge, and the 71.82 um channel on the north counts as the top's area.

Note that the top's floorplan script measures its content before the tie cells are added, and that database holds 2,463 tie cells of 17,875 um2. A top core sized for exactly 52% therefore reads about 53.3% in this check.

Static drop
~~~~~~~~~~~

Each level's sign-off run analyses its own grid with ideal sources, the partition at its pins on TopMetal1 and the top at its supply pads. The drops therefore add. The script takes the worst drop of every supply net in each run, and then adds the top's worst drop at the supply pins of ``u_core/u_retrack`` to the partition's worst drop on the net of the same name. A power net is measured from the supply and a ground net from 0 V. The supply is the one that the run analysed, which the script derives from the run's ``ir_drop_mv`` and ``ir_drop_pct`` figures, and both runs must agree on it.

Strap current
~~~~~~~~~~~~~

Every segment of ``NET.current.csv`` is found in the database. A segment on one layer is divided by the width of the wire across its current and held to the layer's limit in mA/um. A segment between two layers is divided by the cut count of the via on each cut layer that it crosses and held to that layer's limit in mA per cut. The worst ratio of each layer is reported. Segments inside the supply pins of cells and macros are reported on ``NOTE`` lines but not judged, since those pins follow the cell views' own rules. The database must have the digest that the run recorded among its inputs. A segment that lies on no wire, pin or via of its net stops the script, so nothing is skipped silently.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The bench prints ``FIGURE echo_cycles`` and ``FIGURE latency_cycles`` in its sustained workload. The script reads the log of the sign-off run (``build/signoff/raintree/bench/run.test=workload.log``), else that of ``make bench``, else that of the bench runner, and only from a run that ended in ``BENCH PASS``. It converts cycles to time with the period of ``clk`` in the limits file, and it also prints the highest echo rate that the echo time sustains. At 8.333 ns the goals are 50 us an echo (20 kHz) and 200 us of latency. The measured cycle counts are listed under Results in the raintree verification document.

What has not run
~~~~~~~~~~~~~~~~

No level has a routed database or a sign-off run of the ir check yet, so the static drop and the strap current have run only on the cases in ``tests/cases/figures``, and ``make figures`` fails on them until those runs exist.

Known limits
------------

* Speckled waveforms averaged over four echoes often fail to fit, because the initial edge estimate lands on speckle. Use 16 echoes or more a period for ocean returns.
* The retracker is about twice the cell count that the plan expected at two lanes, so the core is larger than the requirements' estimate.
* Four scan chains are stitched by location in each level, without lockup latches, and no shift simulation has run yet. Routed views are still open.
