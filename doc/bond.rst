raintree bond diagram
=====================

The chip goes into a 68-lead ceramic flat pack (CQFP-68) with 17 leads a side. The die sits face up in the centre of the cavity, not rotated, with its west edge towards leads 1 to 17. Lead 1 is at the north end of the west side, and the leads are numbered counterclockwise as seen from the lid, so leads 18 to 34 are on the south side, 35 to 51 on the east side and 52 to 68 on the north side. Each of the 66 pads has one gold wire from its bond pad to the finger of one lead, and two leads are left unbonded.

``scripts/bond_diagram.py`` reads the pad list and its die size, assigns the leads, checks every wire against the package figures below, and writes the lead table and the picture.

.. figure:: pictures/bond_diagram.png
   :width: 100%

   Bond diagram from the pad list of run R15 (``build/raintree/final/6_final.odb``, ``make signoff`` at commit 20b5617, flow of commit 13d15a8, RTL of commit 8bc46f4), 2,570.4 um die. Cavity outline in grey, die and bond pads in blue, fingers in gold, wires that pass every check in green and failing wires in red.

Lead assignment
---------------

The pads are taken in ring order, counterclockwise from the north end of the west edge, and given leads in the same order. The script chooses the lead of the first pad and the two places in the ring where a lead is skipped. It takes the choice with the fewest wires over a limit, and among those the smallest sum of squared wire angles, which spreads the fan-out evenly.

The two spare leads are not bonded (``NC`` in the table). Every pad already has its lead, and a second wire cannot be added to a supply pad because two balls do not fit side by side on a 70 um bond pad. Nothing in the package connects to them, so the board can leave them open or tie them to its ground. In the current assignment they are leads 51 and 52, at the northeast corner, where the north and east edges have the fewest pads (16 each).

.. csv-table::
   :file: bond.csv
   :header-rows: 2

Coordinates are in um from the die centre, with x to the east and y to the north. ``pad_x_um`` and ``pad_y_um`` give the bond pad centre, and ``finger_x_um`` and ``finger_y_um`` give the bond point on the finger. The pad angle is measured from the normal of the die edge, and the finger angle from the finger's axis.

Package figures
---------------

No package drawing is available yet, so every cavity, finger and wire figure is an assumption with a usual value for a ceramic flat pack of this lead count. Replace them in ``scripts/bond_diagram.py`` and regenerate the diagram when the drawing arrives.

.. list-table::
   :header-rows: 1

   * - Figure
     - Assumed value
   * - leads
     - 68, 17 a side, one row of fingers a side, centred on the side and normal to it
   * - cavity (die attach area)
     - 5.08 mm (0.200 in) square, die centred
   * - die edge to cavity wall
     - at least 0.25 mm, for the attach fillet and the pick-up tool
   * - finger tips
     - 0.10 mm back from the shelf edge, which is at the cavity wall
   * - finger pitch, width and length
     - 0.25 mm, 0.125 mm and 0.50 mm
   * - bond point on the finger
     - on its axis, 0.20 mm from the tip
   * - bond point on the die
     - centre of the 70 um bond pad
   * - wire
     - gold, 25 um diameter, ball bond on the die and stitch bond on the finger
   * - longest wire
     - 2.5 mm (100 wire diameters)
   * - largest angle
     - 45 degrees between the wire and the normal of the pad edge, and between the wire and the finger's axis
   * - closest wires
     - 50 um between the centre lines of any two wires in plan view (one wire diameter clear)

Check results
-------------

The check runs on the pad list of run R15, which places every pad as R13 and R14 did and whose ring has 17, 17, 16 and 16 pads on the west, south, east and north edges, and every wire passes. Release 1.1 (run R18) rebuilt the top but kept the pads and the ring: its pad list, written by ``scripts/pad_list.py`` to a scratch file, equals the committed one line for line apart from the source line, so the list and the bond diagram were not regenerated. Release 1.2 (run R20) patched the top by a functional ECO that keeps every port, pin and pad, and the pad list written from its patched database (``make pad-list PAD_RUN='run R20'`` in the release checkout, then reverted there) again equals the committed one line for line apart from the source line, so neither was regenerated.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Worst wire
     - Result
   * - die in the cavity
     - 0.25 mm each side
     - 1,254.8 um each side
     - pass
   * - wire length
     - 2,500 um
     - 2,001 um, lead 1 (``VDD``)
     - pass
   * - angle at the pad
     - 45 degrees
     - 34.0 degrees, lead 1 (``VDD``)
     - pass
   * - angle at the finger
     - 45 degrees
     - 34.0 degrees, lead 1 (``VDD``)
     - pass
   * - wire spacing
     - 50 um
     - 95.6 um, leads 1 and 2 (``VDD``, ``VSS``)
     - pass

The script prints these lines::

    PASS  die: 2,570.4 um in a cavity of 5,080 um, 1,254.8 um each side, minimum 250
    PASS  length: longest 2,001 um on lead 1 (VDD), limit 2,500
    PASS  pad angle: worst 34.0 deg on lead 1 (VDD), limit 45
    PASS  finger angle: worst 34.0 deg on lead 1 (VDD), limit 45
    PASS  spacing: closest 95.6 um between leads 1 and 2 (VDD, VSS), minimum 50

The ring of run R10 failed this check, because its west and south edges had 19 pads each against 17 leads a side, so two pads of each had to go to leads of the next side at 69 to 75 degrees and 38 um from their neighbours. The pad ring of the floorplan (design review F4) moves two supply pairs to the north and east edges. ``tests/cases/bond/current_ring.csv`` keeps the old ring as a failing case.

Regenerating the diagram
------------------------

Regenerate the pad list first (see the raintree pad list), then run::

    make bond-diagram

which is the same as::

    $PYTHON_EXE scripts/bond_diagram.py doc/pads.csv --output doc/bond.csv --picture doc/pictures/bond_diagram.png

The script needs a Python with the KLayout module for the picture (``--picture ''`` skips it). It writes the table and the picture even when a check fails, so that the failing wires can be seen, and then exits with 1. It exits with 2 when the pad list cannot be read, has no die size in its first line, or has more pads than leads, or when the KLayout module is missing. 
``make bond-diagram-test`` runs the script on the pad lists in ``tests/cases/bond``, which ``tests/cases/bond/make_cases.py`` writes from ``flow/raintree/pads.txt``, and expects each exit status and the line that names the fault.

.. list-table::
   :header-rows: 1

   * - Case
     - Pad list
     - Expected
   * - ``balanced.csv``
     - 17, 17, 16 and 16 pads on a 2,545 um die
     - exit 0, closest wires 97.0 um
   * - ``small_die.csv``
     - the same ring on a 1,500 um die
     - exit 1, longest wire 2,714 um
   * - ``large_die.csv``
     - the same ring on a 4,700 um die
     - exit 1, 190 um between die and cavity wall
   * - ``current_ring.csv``
     - the ring of ``flow/raintree/pads.txt`` on a 2,545 um die
     - exit 1, pad angle 73.3 degrees
   * - ``unread.csv``
     - ``balanced.csv`` with a letter O in one coordinate
     - exit 2, the line that cannot be read

What is not checked
-------------------

The check works in plan view on straight wires. It does not check loop height, the clearance of a wire over the die edge and seal ring, wire sag, the wire's current, or the inductance of the supply leads. In plan view the wire to lead 67 passes 1.9 um from the die's northwest corner and the wire to lead 68 passes 77 um from it, and the wires to leads 36 and 35 pass the southeast corner at the same distances. The figures have not been compared with a package drawing, and the database of the smaller die did not exist when this diagram was made.
