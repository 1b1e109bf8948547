Fill and density
================

The chip failed the kit's density rules in R9 and R10 (see :doc:`route_second`): Metal1 to Metal5 in 800 um windows (M1Fil.h 1, M2Fil.h 11, M3Fil.h 10, M4Fil.h 7, M5Fil.h 5) and global GatPoly (GFil.g, 8.72% against 15%). The partition's GDS had no fill of its own, and the kit's metal fill, run on the chip only, fits its 1 um squares at 1.5 to 2 um spacing into few gaps of a routed core. Nothing placed GatPoly fill.

Fix
---

Fill is now placed by the project's own scripts in ``flow/gds.sh``, at both levels:

- ``flow/fill_activ.py`` places the 3.4 um Activ squares as before, now also inside a partition's die area, and lays a GatPoly bar of 4.0 x 2.4 um across each square (0.3 um past it at each end, against the 0.18 um end cap). The kit's own 1.4 um bar would leave the chip at about 14% GatPoly.
- ``flow/fill_metal.py`` fills inside the partition's die area or the chip's seal ring. Areas that hold a 6 um square get bars of 2 x 5 um at 1 um spacing along the preferred direction. The gaps between wires, kept 0.42 um off drawn metal, are cut into pieces of 1 to 4.5 um on a 5 um grid. SRAMs, the partition and the pads are kept clear up to their own top metal. TopMetal1 and TopMetal2 get 5 x 10 um bars at 3.05 um spacing.

The partition is filled on Metal1 to TopMetal1, since the chip's grid runs on TopMetal2 above it. The chip fills its own area on every metal and no longer runs the kit's ``filler.py``. A missing outline (no DEF die area and no seal ring) or a missing layer stops either script with an error and no output, which was seen on four bad inputs (a partition GDS without ``--die-area``, a DEF without DIEAREA, a GDS without Metal4, and ``fill_activ.py`` on a partition without its DEF).

Runs
----

The inputs are copies of the reference GDS in ``/var/cache/raintree/build-b``: ``retrack/final/6_final.gds`` and ``raintree/final/6_final.gds``, with the DEF files beside them. The checks are the kit's deck, run by its ``run_drc.py`` in ``/work/h4/build/drc`` at commit 309cdbc of the fill scripts::

    # partition, main deck and density, before and after
    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/ref/retrack.gds \
        --topcell=retrack --run_dir=build/drc/retrack_before --mp=1 --density_thr=3 --disable_extra_rules
    $PYTHON_EXE flow/fill_activ.py build/ref/retrack.gds build/try/retrack_activ.gds RETRACK_DEF
    $PYTHON_EXE flow/fill_metal.py build/try/retrack_activ.gds build/try/retrack_fill.gds \
        --die-area RETRACK_DEF --layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    python3 .../run_drc.py --path=build/try/retrack_fill.gds --topcell=retrack \
        --run_dir=build/drc/retrack_after --mp=1 --density_thr=2 --disable_extra_rules

    # chip, merged with the filled partition by the flow's own GDS step
    FLOW_BUILD=build/flow flow/gds.sh raintree LEFS...
    python3 .../run_drc.py --path=build/flow/raintree/final/6_final.gds --topcell=raintree \
        --run_dir=build/drc/raintree_after_density --density_only --density_thr=3

``flow/gds.sh retrack`` was also run from the partition's DEF (``build/flow2``), and placed the same fill as the script on the reference copy.

Partition
^^^^^^^^^

Every marker of the main deck and the density deck, with the extra rule decks left out:

.. list-table::
   :header-rows: 1

   * - Rule
     - Before
     - After
   * - M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h
     - 9 each
     - 0
   * - M1.j, M2.j, M3.j, M4.j, M5.j (global, 35%)
     - 1 each
     - 0
   * - AFil.g (global Activ, 35%)
     - 1
     - 0
   * - TM1.c (global TopMetal1, 25%)
     - 1
     - 0
   * - TM2.c (global TopMetal2, 25%)
     - 1
     - 1
   * - metal1_pin_Offgrid (inside an SRAM)
     - 8
     - 8
   * - all rules
     - 52
     - 9

No spacing, width, area, off-grid or angle marker was added. TM2.c stays, because TopMetal2 over the partition belongs to the chip's grid and fill. Densities from the deck's log:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before (%)
     - After (%)
   * - Activ
     - 32.34
     - 35.15
   * - GatPoly
     - 16.96
     - 19.29
   * - Metal1
     - 28.46
     - 43.81
   * - Metal2
     - 14.13
     - 36.25
   * - Metal3
     - 16.58
     - 38.39
   * - Metal4
     - 12.87
     - 40.50
   * - Metal5
     - 6.89
     - 47.78
   * - TopMetal1
     - 5.81
     - 35.77

Activ passes by 0.15 points only, since the partition has 0.118 mm2 free of cells (3,856 squares). The fill took 6 s (Activ and GatPoly) and 81 s (metal). The deck took 1,733 s before and 1,526 s after.

Chip
^^^^

The chip was merged by ``flow/gds.sh`` from the reference DEF and the filled partition, and its whole GDS step took 98 s, of which the metal fill took 67 s (345 s in the routed pass with the kit's metal fill). It placed 61,653 Activ squares with their GatPoly bars. The density deck found no marker. The before column is the kit's density deck as the sign-off command ran it on the reference chip (``signoff/raintree/drc/density.lyrdb`` in ``build-b``), since the repeat of the same deck on the copy in ``build/drc/raintree_before_density`` was stopped by a SIGTERM after M2Fil.k. Up to there it gave the same counts (GFil.g 1, M1Fil.h 1, M2Fil.h 11), and M3Fil.h to M5Fil.h were not repeated.

.. list-table::
   :header-rows: 1

   * - Rule or layer
     - Before
     - After
   * - M1Fil.h, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h
     - 1, 11, 10, 7, 5
     - 0
   * - GFil.g
     - 1
     - 0
   * - all density rules
     - 35
     - 0
   * - GatPoly (%)
     - 8.72
     - 17.22
   * - Activ (%)
     - 37.62
     - 38.22
   * - Metal1 to Metal5 (%)
     - 41.7, 35.8, 42.4, 43.5, 44.1
     - 46.9, 36.6, 52.9, 53.6, 57.9
   * - TopMetal1, TopMetal2 (%)
     - 46.0, 39.2
     - 47.5, 42.0

The deck took 623 s on three threads. Metal5 is at 57.9% against the global maximum of 60% (M5.k), because the open areas of the chip, such as the ring between core and pads, get the bars' 56% on every metal. On the chip only the density deck was run. The main deck's fill tables (activfiller, gatpolyfiller, metalnfiller, topmetal1filler, topmetal2filler), offgrid and angle were not run on the filled chip, and every other table reads no fill layer. They passed on the partition, which uses the same scripts.

Not checked
-----------

The extra rule decks (``sg13g2_maximal.drc``, which hold the fill width and fill-to-fill spacing rules MnFil.a1 and MnFil.b, GFil.a to GFil.c and GFil.j) were not run, for lack of time. LVS and the sign-off command were not run on the filled GDS. The added coupling of the fill to the routed nets was not extracted.
